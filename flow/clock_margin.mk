# skew between the clock pins at which the first path between clk and axi_clk fails

CLOCK_MARGIN_LAYOUT ?= $(BUILD)/final
CLOCK_MARGIN_WORK ?= $(BUILD)/clock_margin
CLOCK_MARGIN_SDC ?= constraints/txd_func.sdc
CLOCK_MARGIN_CORNERS := ss ff
CLOCK_MARGIN_THREADS := 4

.PHONY: clock-margin

# one session a corner; each writes its results only when every figure was read
$(CLOCK_MARGIN_WORK)/%.txt: $(CLOCK_MARGIN_LAYOUT)/txd.def $(CLOCK_MARGIN_SDC) scripts/clock_margin.tcl flow/config.tcl
	@mkdir -p $(@D)
	rm -f $@
	CLOCK_MARGIN_CORNER=$* CLOCK_MARGIN_LAYOUT=$(CLOCK_MARGIN_LAYOUT) CLOCK_MARGIN_SDC=$(CLOCK_MARGIN_SDC) \
	  CLOCK_MARGIN_OUT=$@ sta -no_splash -no_init -threads $(CLOCK_MARGIN_THREADS) -exit scripts/clock_margin.tcl \
	  > $(@D)/$*.log 2>&1 || (grep -v "^Warning 1212" $(@D)/$*.log | tail -5; false)
	@test -f $@

$(CLOCK_MARGIN_WORK)/margin.rpt: $(CLOCK_MARGIN_CORNERS:%=$(CLOCK_MARGIN_WORK)/%.txt) scripts/clock_margin_report.py
	python3 scripts/clock_margin_report.py --work $(CLOCK_MARGIN_WORK) --corners "$(CLOCK_MARGIN_CORNERS)" \
	  --layout $(CLOCK_MARGIN_LAYOUT) --sdc $(CLOCK_MARGIN_SDC) --report $@

clock-margin: $(CLOCK_MARGIN_WORK)/margin.rpt
