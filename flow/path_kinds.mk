# worst setup and hold slack by kind of path (register, input, output) and by unit, every mode and
# corner, from the layout's netlist and parasitics

PATH_KINDS_LAYOUT ?= $(BUILD)/final
PATH_KINDS_PERIOD ?= 833
PATH_KINDS_OUT ?= $(BUILD)/path_kinds
PATH_KINDS_SESSIONS := func_ss func_tt func_ff shift_ss shift_tt shift_ff

.PHONY: path-kinds

# one timer session a mode and corner, on one thread; make -j runs them side by side
$(PATH_KINDS_OUT)/%.rpt: $(PATH_KINDS_LAYOUT)/txd.v $(PATH_KINDS_LAYOUT)/txd.spef constraints/txd_func.sdc \
  constraints/txd_shift.sdc scripts/path_kinds.tcl flow/config.tcl
	@mkdir -p $(@D)
	rm -f $@
	PATH_KINDS_MODE=$(firstword $(subst _, ,$*)) PATH_KINDS_CORNER=$(lastword $(subst _, ,$*)) \
	  PATH_KINDS_LAYOUT=$(PATH_KINDS_LAYOUT) PATH_KINDS_PERIOD=$(PATH_KINDS_PERIOD) PATH_KINDS_LIBS=$(@D)/shift_libs \
	  PATH_KINDS_OUT=$@ sta -no_splash -no_init -threads 1 -exit scripts/path_kinds.tcl > $(@D)/$*.log 2>&1 \
	  || (grep -v "^Warning" $(@D)/$*.log | tail -5; false)
	test -s $@

# the kind tables of every session, setup then hold
$(PATH_KINDS_OUT)/path_kinds.rpt: $(PATH_KINDS_SESSIONS:%=$(PATH_KINDS_OUT)/%.rpt)
	{ echo "layout $(abspath $(PATH_KINDS_LAYOUT)), clk period $(PATH_KINDS_PERIOD) ps"; \
	  for check in setup hold; do grep -h "^path_kinds: [a-z]* *$$check " $^; done; } > $@.new
	mv $@.new $@
	@cat $@

path-kinds: $(PATH_KINDS_OUT)/path_kinds.rpt
