# worst setup and hold slack of every endpoint in the fan-out of the nets that a metal-only change
# touched, in the base layout and the changed one

FANOUT_BASE ?= $(BASE_BUILD)/final
FANOUT_CHANGED ?= $(BUILD)/final
FANOUT_WORK ?= $(BUILD)/fanout_slack
FANOUT_NETS ?= $(FANOUT_WORK)/nets.txt
FANOUT_PATCH ?= $(ECO_PATCH)
# clk's period in ps for the functional mode, the constraints' own when empty
FANOUT_PERIOD ?=
FANOUT_SESSIONS := func_ss func_ff shift_ss shift_ff
FANOUT_RUN = sta -no_splash -no_init -threads 1 -exit scripts/fanout_slack.tcl

.PHONY: fanout-slack

# nets routed again by the stepping, beside the pin moves of its patch; clock nets of the tree
# (clknet_*) reach clock pins, which the script does not follow, and are left to sign-off's clock
# and timing checks of the whole layout
FANOUT_REROUTE ?= $(ECO_REROUTE)

# every net that the patch names, before or after the change, and every net routed again
$(FANOUT_WORK)/nets.txt: $(FANOUT_PATCH) $(FANOUT_REROUTE)
	@mkdir -p $(@D)
	{ awk '!/^#/ && NF == 4 { print $$3; print $$4 }' $(FANOUT_PATCH); \
	  $(if $(FANOUT_REROUTE),awk '{ sub(/#.*/, "") } NF == 6 && $$1 !~ /^clknet_/ { print $$1 }' $(FANOUT_REROUTE);) } \
	  | grep -v '^-$$' | sort -u > $@.new
	test -s $@.new
	mv $@.new $@

# The endpoint set comes from the changed netlist alone, since nets that the change creates do not
# exist in the base; the base is then timed at the same endpoints.
$(FANOUT_WORK)/endpoints.txt: $(FANOUT_NETS) $(FANOUT_CHANGED)/txd.v scripts/fanout_slack.tcl flow/config.tcl
	@mkdir -p $(@D)
	FANOUT_STEP=endpoints FANOUT_MODE=func FANOUT_CORNER=ss FANOUT_LAYOUT=$(FANOUT_CHANGED) FANOUT_NETS=$(FANOUT_NETS) \
	  FANOUT_OUT=$@ $(FANOUT_RUN) > $(@D)/endpoints.log 2>&1; status=$$?; \
	  grep -E "^fanout_slack:|Error" $(@D)/endpoints.log; test $$status -eq 0 -a -s $@

# one timer session a build, mode and corner
$(FANOUT_WORK)/base_%.txt: $(FANOUT_WORK)/endpoints.txt $(FANOUT_BASE)/txd.v $(FANOUT_BASE)/txd.spef constraints/txd_func.sdc constraints/txd_shift.sdc
	rm -f $@
	FANOUT_STEP=slack FANOUT_MODE=$(firstword $(subst _, ,$*)) FANOUT_CORNER=$(lastword $(subst _, ,$*)) \
	  $(if $(FANOUT_PERIOD),FANOUT_PERIOD=$(FANOUT_PERIOD)) FANOUT_LAYOUT=$(FANOUT_BASE) FANOUT_ENDPOINTS=$< FANOUT_LIBS=$(FANOUT_WORK)/shift_libs FANOUT_OUT=$@ \
	  $(FANOUT_RUN) > $(@:.txt=.log) 2>&1; status=$$?; \
	  grep -E "^fanout_slack:|Error" $(@:.txt=.log); test $$status -eq 0 -a -s $@

$(FANOUT_WORK)/changed_%.txt: $(FANOUT_WORK)/endpoints.txt $(FANOUT_CHANGED)/txd.v $(FANOUT_CHANGED)/txd.spef constraints/txd_func.sdc constraints/txd_shift.sdc
	rm -f $@
	FANOUT_STEP=slack FANOUT_MODE=$(firstword $(subst _, ,$*)) FANOUT_CORNER=$(lastword $(subst _, ,$*)) \
	  $(if $(FANOUT_PERIOD),FANOUT_PERIOD=$(FANOUT_PERIOD)) FANOUT_LAYOUT=$(FANOUT_CHANGED) FANOUT_ENDPOINTS=$< FANOUT_LIBS=$(FANOUT_WORK)/shift_libs FANOUT_OUT=$@ \
	  $(FANOUT_RUN) > $(@:.txt=.log) 2>&1; status=$$?; \
	  grep -E "^fanout_slack:|Error" $(@:.txt=.log); test $$status -eq 0 -a -s $@

$(FANOUT_WORK)/fanout_slack.rpt: $(foreach session,$(FANOUT_SESSIONS),$(FANOUT_WORK)/base_$(session).txt $(FANOUT_WORK)/changed_$(session).txt)
	FANOUT_STEP=compare FANOUT_WORK=$(FANOUT_WORK) FANOUT_SESSIONS="$(FANOUT_SESSIONS)" FANOUT_ENDPOINTS=$(FANOUT_WORK)/endpoints.txt \
	  FANOUT_BASE_SUM=$$(sha256sum $(FANOUT_BASE)/txd.v | cut -c1-12) FANOUT_CHANGED_SUM=$$(sha256sum $(FANOUT_CHANGED)/txd.v | cut -c1-12) \
	  FANOUT_NETS=$(FANOUT_NETS) FANOUT_OUT=$@ tclsh scripts/fanout_slack.tcl

fanout-slack: $(FANOUT_WORK)/fanout_slack.rpt
