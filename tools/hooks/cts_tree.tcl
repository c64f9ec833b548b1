# the tree builder's own slew and skew targets
lappend tree_args -max_slew $clock_max_slew -max_skew $clock_max_skew
