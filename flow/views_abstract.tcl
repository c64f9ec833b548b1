source flow/config.tcl
read_db $::env(RESULTS)/final/txd.odb

# every layer that the block uses is blocked over its whole area, so the top routes nothing across it
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/txd.lef
