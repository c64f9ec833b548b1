# largest skew between the clock pins at which every path between clk and axi_clk still passes

CLOCK_MARGIN_LAYOUT ?= $(BUILD)/final
CLOCK_MARGIN_WORK ?= $(BUILD)/clock_margin
CLOCK_MARGIN_SESSIONS := func_ss func_ff shift_ss shift_ff

.PHONY: clock-margin

# one timer session a mode and corner, on one thread; make -j runs them side by side
$(CLOCK_MARGIN_WORK)/%.txt: $(CLOCK_MARGIN_LAYOUT)/txd.def constraints/txd_func.sdc constraints/txd_shift.sdc \
  scripts/clock_margin.tcl flow/config.tcl
	@mkdir -p $(@D)
	rm -f $@ $(@D)/margin.rpt
	mode=$(firstword $(subst _, ,$*)); \
	CLOCK_MARGIN_MODE=$$mode CLOCK_MARGIN_CORNER=$(lastword $(subst _, ,$*)) CLOCK_MARGIN_LAYOUT=$(CLOCK_MARGIN_LAYOUT) \
	  CLOCK_MARGIN_SDC=constraints/txd_$$mode.sdc CLOCK_MARGIN_LIBS=$(@D)/shift_libs CLOCK_MARGIN_OUT=$@.new \
	  sta -no_splash -no_init -threads 1 -exit scripts/clock_margin.tcl > $(@D)/$*.log 2>&1 \
	  || (grep -v "^Warning" $(@D)/$*.log | tail -5; false)
	mv $@.new $@

$(CLOCK_MARGIN_WORK)/margin.rpt: $(CLOCK_MARGIN_SESSIONS:%=$(CLOCK_MARGIN_WORK)/%.txt) scripts/clock_margin_report.py
	python3 scripts/clock_margin_report.py --layout $(CLOCK_MARGIN_LAYOUT) --report $@ $(filter %.txt,$^)

clock-margin: $(CLOCK_MARGIN_WORK)/margin.rpt
