# the flow's DRC deck on the windows that no drc draw of sign-off covered

DRC_DIE ?= 159.84 100.0

# sign-off cuts the die into windows of about 10 um
DRC_GRID ?= 16 10

DRC_DRAWS ?= $(sort $(wildcard build/signoff/txd_1200 build/signoff/drc40_seed*))

# A metal-only stepping keeps its base's draws where the two GDS files are equal. The flow's
# own layout has no earlier GDS.
DRC_EARLIER_GDS ?= $(if $(BASE_BUILD),$(wildcard $(BASE_BUILD)/final/txd.gds))
DRC_STANDIN_GDS ?= $(BUILD)/final/txd.gds
DRC_STANDIN_DEF ?= $(patsubst %.gds,%.def,$(DRC_STANDIN_GDS))
DRC_STANDIN_RULES ?= flow/drc_standin_rules.toml
DRC_STANDIN_WORK ?= $(BUILD)/drc_standin
DRC_STANDIN_WINDOWS ?= $(DRC_STANDIN_WORK)/undrawn.txt
DRC_DECK := $(KIT_DIR)/drc/asap7.lydrc
DRC_TECH := $(KIT_DIR)/KLayout/asap7.lyt
DRC_MACRO_LEFS := $(filter $(KIT_DIR)/lef/fakeram%,$(GDS_LEFS))

.PHONY: drc-undrawn drc-standin drc-standin-drawn drc-standin-fault

# Windows not drawn on this GDS, from the window layouts of the draws. A draw of an earlier
# GDS counts only where that GDS equals this one within a window and its halo.
$(DRC_STANDIN_WORK)/undrawn.txt: scripts/drc_windows.py $(DRC_STANDIN_GDS) FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DRAWS) --die $(DRC_DIE) --grid $(DRC_GRID) --layout $(DRC_STANDIN_GDS) \
	  --earlier $(DRC_EARLIER_GDS) --undrawn-out $@.new --drawn-out $(@D)/drawn.txt > $(@D)/windows.log \
	  || (cat $(@D)/windows.log; false)
	mv $@.new $@
	@grep -E "drawn|differs" $(@D)/windows.log

drc-undrawn: $(DRC_STANDIN_WORK)/undrawn.txt

DRC_STANDIN_RUN = $(PYTHON_EXE) scripts/drc_standin.py --die $(DRC_DIE) --grid $(DRC_GRID) --rules $(DRC_STANDIN_RULES) --deck $(DRC_DECK) \
  --tech $(DRC_TECH) --macro-lef $(DRC_MACRO_LEFS) --lef $(GDS_LEFS) --jobs $(THREADS) --threads 1

# One deck run a window on one thread, as many windows at once as make has threads. Every
# marker must be of a rule in the list, at a place that the list allows for it. The DEF tells
# the power grid's shapes from the routed nets'.
$(DRC_STANDIN_WORK)/report.txt: $(DRC_STANDIN_WORK)/undrawn.txt $(DRC_STANDIN_WINDOWS) $(DRC_STANDIN_GDS) \
  $(DRC_STANDIN_DEF) $(DRC_STANDIN_RULES) scripts/drc_standin.py
	@mkdir -p $(@D)
	rm -f $@
	$(DRC_STANDIN_RUN) --gds $(DRC_STANDIN_GDS) --def $(DRC_STANDIN_DEF) --windows $(DRC_STANDIN_WINDOWS) --work $(@D)/windows \
	  --draws $(DRC_DRAWS) --drawn $(@D)/drawn.txt --report $@.new > $(@D)/standin.log 2>&1 \
	  || ((grep -E "^drc_standin: (refused|rule|window|FAIL)" $@.new || tail -20 $(@D)/standin.log) | head -40; false)
	mv $@.new $@
	@grep -E "^drc_standin:" $@

drc-standin: $(DRC_STANDIN_WORK)/report.txt

# The stand-in beside sign-off in windows that draws of this GDS judged clean: the three pairs of
# SRAMs placed back to back (4,0, 7,3 and 12,0), SRAM pins facing each channel, the east and north
# edges and the middle. Sign-off's draws see a macro as an empty cell, and only the stand-in draws
# its pins and stripes.
DRC_DRAWN_WINDOWS ?= 4,0 7,3 12,0 3,2 5,1 6,2 9,1 10,0 13,1 15,5 9,9 9,6

drc-standin-drawn: $(DRC_STANDIN_WORK)/undrawn.txt $(DRC_STANDIN_GDS) $(DRC_STANDIN_DEF) $(DRC_STANDIN_RULES) \
  scripts/drc_standin.py
	@mkdir -p $(DRC_STANDIN_WORK)/drawn
	echo $(DRC_DRAWN_WINDOWS) > $(DRC_STANDIN_WORK)/drawn/windows.txt
	$(DRC_STANDIN_RUN) --gds $(DRC_STANDIN_GDS) --def $(DRC_STANDIN_DEF) --windows $(DRC_STANDIN_WORK)/drawn/windows.txt \
	  --work $(DRC_STANDIN_WORK)/drawn/windows --draws $(DRC_DRAWS) --drawn $(DRC_STANDIN_WORK)/drawn.txt \
	  --report $(DRC_STANDIN_WORK)/drawn/report.txt > $(DRC_STANDIN_WORK)/drawn/standin.log 2>&1 \
	  || ((grep -E "^drc_standin: (refused|rule|window|FAIL)" $(DRC_STANDIN_WORK)/drawn/report.txt \
	      || tail -20 $(DRC_STANDIN_WORK)/drawn/standin.log) | head -40; false)
	@grep -E "^drc_standin:" $(DRC_STANDIN_WORK)/drawn/report.txt

# Two kinds of plant in undrawn windows. M2 bars closer than M2 spacing allows, one in the channel
# between u_lvl_wht and u_lvl_idtx and one at the east edge, are added to the GDS. An M4 wire of a
# routed net is drawn past an SRAM pin in the DEF, to 12 nm from the macro's supply stripe with its
# marker over the macro, and the DEF is streamed again. The stand-in must refuse an M2 marker in
# each M2 window and, for the routed wire at it, an M4 marker in the pin's window.
DRC_FAULT_WINDOWS ?= 9,0 15,3
DRC_FAULT_PIN_WINDOWS ?=
DRC_FAULT_WORK ?= $(DRC_STANDIN_WORK)/fault

drc-standin-fault: $(DRC_STANDIN_GDS) $(DRC_STANDIN_DEF) tests/faults/drc_spacing.py tests/faults/drc_macro_pin.py \
  scripts/gds_merge.py scripts/drc_standin.py $(DRC_STANDIN_RULES)
	@mkdir -p $(DRC_FAULT_WORK)
	$(PYTHON_EXE) tests/faults/drc_macro_pin.py $(DRC_STANDIN_DEF) $(DRC_FAULT_WORK)/txd.def --lef $(GDS_LEFS) \
	  --die $(DRC_DIE) --grid $(DRC_GRID) $(addprefix --window ,$(DRC_FAULT_PIN_WINDOWS)) --window-out $(DRC_FAULT_WORK)/pin_window.txt \
	  > $(DRC_FAULT_WORK)/plant.log 2>&1 || (tail -5 $(DRC_FAULT_WORK)/plant.log; false)
	@grep "^drc_macro_pin:" $(DRC_FAULT_WORK)/plant.log
	$(PYTHON_EXE) scripts/gds_merge.py $(DRC_FAULT_WORK)/txd.def $(DRC_FAULT_WORK)/pin.gds txd $(DRC_TECH) $(GDS_LEFS) \
	  -- $(GDS_CELLS) > $(DRC_FAULT_WORK)/merge.log 2>&1 || (tail -5 $(DRC_FAULT_WORK)/merge.log; false)
	$(PYTHON_EXE) tests/faults/drc_spacing.py $(DRC_FAULT_WORK)/pin.gds $(DRC_FAULT_WORK)/txd.gds --die $(DRC_DIE) --grid $(DRC_GRID) \
	  $(addprefix --window ,$(DRC_FAULT_WINDOWS))
	echo $(DRC_FAULT_WINDOWS) $$(cat $(DRC_FAULT_WORK)/pin_window.txt) > $(DRC_FAULT_WORK)/windows.txt
	if $(DRC_STANDIN_RUN) --gds $(DRC_FAULT_WORK)/txd.gds --def $(DRC_FAULT_WORK)/txd.def --windows $(DRC_FAULT_WORK)/windows.txt \
	  --work $(DRC_FAULT_WORK)/windows --report $(DRC_FAULT_WORK)/report.txt > $(DRC_FAULT_WORK)/standin.log 2>&1; \
	  then echo "drc-standin-fault: the stand-in passed the planted faults"; false; fi
	@grep -q "^drc_standin: FAIL, [0-9]* markers outside" $(DRC_FAULT_WORK)/report.txt \
	  || (tail -20 $(DRC_FAULT_WORK)/standin.log; echo "drc-standin-fault: the stand-in failed, but not on a marker"; false)
	@for window in $(DRC_FAULT_WINDOWS); do \
	  grep -q "^drc_standin: refused: window $$window M2\." $(DRC_FAULT_WORK)/report.txt \
	  || { echo "drc-standin-fault: no M2 marker refused in window $$window"; exit 1; }; done
	@window=$$(cat $(DRC_FAULT_WORK)/pin_window.txt); \
	  grep -q "^drc_standin: refused: window $$window M4\..*routed wire" $(DRC_FAULT_WORK)/report.txt \
	  || { echo "drc-standin-fault: no M4 marker with a routed wire refused in window $$window"; exit 1; }
	@grep -E "^drc_standin: (refused|FAIL)" $(DRC_FAULT_WORK)/report.txt
	@echo "drc-standin-fault: caught in $(DRC_FAULT_WINDOWS) $$(cat $(DRC_FAULT_WORK)/pin_window.txt)"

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
	  --tap-cell $(LATCHUP_TAP) --die $(DRC_DIE) --grid $(DRC_GRID) --mode $(LATCHUP_MODE) --threads $(THREADS) --work $(BUILD)/drc_latchup \
	  --report $(LATCHUP_REPORTS)/latchup.lyrdb --summary $(LATCHUP_REPORTS)/latchup.txt
