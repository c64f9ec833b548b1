# largest skew between the clock pins at which every path between clk and axi_clk still passes,
# held to the 10 ps that the constraints allow between the pins

CLOCK_MARGIN_LAYOUT ?= $(BUILD)/final
CLOCK_MARGIN_PERIOD ?= 833
CLOCK_MARGIN_WORK ?= $(BUILD)/clock_margin
CLOCK_MARGIN_SDC_func ?= constraints/txd_func.sdc
CLOCK_MARGIN_SDC_shift ?= constraints/txd_shift.sdc
CLOCK_MARGIN_MIN_PS := 10
CLOCK_MARGIN_SESSIONS := func_ss func_ff shift_ss shift_ff

.PHONY: clock-margin clock-margin-bin

# one timer session a mode and corner, on one thread; make -j runs them side by side
define clock_margin_session
	@mkdir -p $(@D)
	rm -f $@ $(@D)/margin.rpt
	CLOCK_MARGIN_MODE=$(1) CLOCK_MARGIN_CORNER=$(2) CLOCK_MARGIN_LAYOUT=$(CLOCK_MARGIN_LAYOUT) \
	  CLOCK_MARGIN_PERIOD=$(CLOCK_MARGIN_PERIOD) CLOCK_MARGIN_SDC=$(CLOCK_MARGIN_SDC_$(1)) \
	  CLOCK_MARGIN_LIBS=$(@D)/shift_libs CLOCK_MARGIN_OUT=$@.new \
	  sta -no_splash -no_init -threads 1 -exit scripts/clock_margin.tcl > $(@D)/$(1)_$(2).log 2>&1 \
	  || (grep -v "^Warning" $(@D)/$(1)_$(2).log | tail -5; false)
	mv $@.new $@
endef

$(CLOCK_MARGIN_WORK)/func_%.txt: $(CLOCK_MARGIN_LAYOUT)/txd.def $(CLOCK_MARGIN_SDC_func) scripts/clock_margin.tcl flow/config.tcl
	$(call clock_margin_session,func,$*)

$(CLOCK_MARGIN_WORK)/shift_%.txt: $(CLOCK_MARGIN_LAYOUT)/txd.def $(CLOCK_MARGIN_SDC_shift) scripts/clock_margin.tcl flow/config.tcl
	$(call clock_margin_session,shift,$*)

# a margin under the bar fails make and leaves the report as margin.rpt.new
$(CLOCK_MARGIN_WORK)/margin.rpt: $(CLOCK_MARGIN_SESSIONS:%=$(CLOCK_MARGIN_WORK)/%.txt) scripts/clock_margin_report.py
	python3 scripts/clock_margin_report.py --layout $(CLOCK_MARGIN_LAYOUT) --period $(CLOCK_MARGIN_PERIOD) \
	  --min-ps $(CLOCK_MARGIN_MIN_PS) --report $@.new $(filter %.txt,$^)
	mv $@.new $@

clock-margin: $(CLOCK_MARGIN_WORK)/margin.rpt

# the 1,000 MHz bin on the same layout, in a folder of its own
clock-margin-bin:
	$(MAKE) --no-print-directory -o $(CLOCK_MARGIN_LAYOUT)/txd.def clock-margin CLOCK_MARGIN_PERIOD=1000 \
	  CLOCK_MARGIN_WORK=$(CLOCK_MARGIN_WORK)_1000
