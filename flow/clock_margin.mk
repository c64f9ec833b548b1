# largest skew between the clock pins at which every path between clk and axi_clk still passes

CLOCK_MARGIN_LAYOUT ?= $(BUILD)/final
CLOCK_MARGIN_WORK ?= $(BUILD)/clock_margin
CLOCK_MARGIN_SESSIONS := func_ss func_ff shift_ss shift_ff
CLOCK_MARGIN_THREADS := 1

.PHONY: clock-margin

# One timer session a mode and corner, all four at once on one thread each. A session writes its
# results only when every figure was read, and its exit status beside them, which the report checks.
$(CLOCK_MARGIN_WORK)/margin.rpt: $(CLOCK_MARGIN_LAYOUT)/txd.def constraints/txd_func.sdc constraints/txd_shift.sdc \
  scripts/clock_margin.tcl scripts/clock_margin_report.py flow/config.tcl
	@mkdir -p $(@D)
	rm -f $@ $(foreach session,$(CLOCK_MARGIN_SESSIONS),$(@D)/$(session).txt $(@D)/$(session).status)
	for session in $(CLOCK_MARGIN_SESSIONS); do \
	  mode=$${session%_*}; \
	  ( CLOCK_MARGIN_MODE=$$mode CLOCK_MARGIN_CORNER=$${session#*_} CLOCK_MARGIN_LAYOUT=$(CLOCK_MARGIN_LAYOUT) \
	    CLOCK_MARGIN_SDC=constraints/txd_$$mode.sdc CLOCK_MARGIN_LIBS=$(@D)/shift_libs CLOCK_MARGIN_OUT=$(@D)/$$session.txt \
	    sta -no_splash -no_init -threads $(CLOCK_MARGIN_THREADS) -exit scripts/clock_margin.tcl > $(@D)/$$session.log 2>&1; \
	    echo $$? > $(@D)/$$session.status ) & \
	done; wait
	python3 scripts/clock_margin_report.py --work $(@D) --sessions "$(CLOCK_MARGIN_SESSIONS)" \
	  --layout $(CLOCK_MARGIN_LAYOUT) --report $@

clock-margin: $(CLOCK_MARGIN_WORK)/margin.rpt
