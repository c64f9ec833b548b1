# the flow's DRC deck on the windows that no drc draw of sign-off covered

DRC_DIE ?= 174.906 109.35
DRC_DRAWS ?= $(sort $(wildcard build/signoff/txd_1200 build/signoff/drc30_seed*))
DRC_STANDIN_GDS ?= $(BUILD)/final/txd.gds
DRC_STANDIN_WORK ?= $(BUILD)/drc_standin
DRC_STANDIN_WINDOWS ?= $(DRC_STANDIN_WORK)/undrawn.txt
DRC_DECK := $(KIT_DIR)/drc/asap7.lydrc
DRC_TECH := $(KIT_DIR)/KLayout/asap7.lyt
DRC_MACRO_LEFS := $(filter $(KIT_DIR)/lef/fakeram%,$(GDS_LEFS))

.PHONY: drc-undrawn drc-standin

# windows never drawn, from the window layouts of the draws
$(DRC_STANDIN_WORK)/undrawn.txt: scripts/drc_windows.py FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DRAWS) --die $(DRC_DIE) --undrawn-out $@.new > $(@D)/windows.log \
	  || (cat $(@D)/windows.log; false)
	mv $@.new $@
	@grep -E "drawn" $(@D)/windows.log

drc-undrawn: $(DRC_STANDIN_WORK)/undrawn.txt

# One deck run a window on one thread, as many windows at once as make has threads. The
# report gives the markers by rule beside sign-off's stock markers in the draws and judges none.
$(DRC_STANDIN_WORK)/report.txt: $(DRC_STANDIN_WINDOWS) $(DRC_STANDIN_GDS) scripts/drc_standin.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/drc_standin.py --gds $(DRC_STANDIN_GDS) --die $(DRC_DIE) --windows $(DRC_STANDIN_WINDOWS) \
	  --deck $(DRC_DECK) --tech $(DRC_TECH) --macro-lef $(DRC_MACRO_LEFS) --work $(@D)/windows --jobs $(THREADS) \
	  --threads 1 --draws $(DRC_DRAWS) --report $@.new \
	  > $(@D)/standin.log 2>&1 || (tail -20 $(@D)/standin.log; false)
	mv $@.new $@
	@grep -E "^drc_standin:" $@

drc-standin: $(DRC_STANDIN_WORK)/report.txt

# ACTIVE.LUP.1 alone over the whole layout, without a time-out
LATCHUP_GDS ?= $(BUILD)/final/txd.gds
LATCHUP_DEF ?= $(patsubst %.gds,%.def,$(LATCHUP_GDS))
LATCHUP_REPORTS ?= $(BUILD)/reports
LATCHUP_TAP := $(shell sed -n 's/^set tap_master //p' flow/config.tcl)

# The rule's lines run flat, one process each, 30 to 40 minutes and 2 GB on the whole die. In
# the deck's own deep mode the first line had passed 10 GB after 18 minutes and still grew.
LATCHUP_MODE ?= flat

.PHONY: drc-latchup
drc-latchup:
	@mkdir -p $(LATCHUP_REPORTS)
	$(PYTHON_EXE) scripts/drc_latchup.py --gds $(LATCHUP_GDS) --def $(LATCHUP_DEF) --deck $(DRC_DECK) --lef $(GDS_LEFS) \
	  --tap-cell $(LATCHUP_TAP) --die $(DRC_DIE) --mode $(LATCHUP_MODE) --threads $(THREADS) --work $(BUILD)/drc_latchup \
	  --report $(LATCHUP_REPORTS)/latchup.lyrdb --summary $(LATCHUP_REPORTS)/latchup.txt
