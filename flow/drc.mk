# the flow's DRC deck on every window of sign-off's grid, drawn by a drc draw of sign-off or not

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
DRC_DECK := $(KIT_DIR)/drc/asap7.lydrc
DRC_TECH := $(KIT_DIR)/KLayout/asap7.lyt
DRC_MACRO_LEFS := $(filter $(KIT_DIR)/lef/fakeram%,$(GDS_LEFS))

# Sign-off's draws judge its stock rules by count alone, so the stand-in judges every window by the
# shapes at each marker. DRC_STANDIN_WINDOWS=$(DRC_STANDIN_WORK)/undrawn.txt runs only the windows
# that no draw reached.
DRC_STANDIN_WINDOWS ?= $(DRC_STANDIN_WORK)/all.txt

.PHONY: drc-undrawn drc-standin drc-standin-drawn drc-standin-fault drc-window-lists drc-grid-alone

$(DRC_STANDIN_WORK)/all.txt: scripts/drc_windows.py FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/drc_windows.py --grid $(DRC_GRID) --all-out $@

# every window list of this file on the grid
drc-window-lists:
	@$(PYTHON_EXE) scripts/drc_windows.py --grid $(DRC_GRID) --check "DRC_DRAWN_WINDOWS=$(DRC_DRAWN_WINDOWS)" \
	  --check "DRC_FAULT_WINDOWS=$(DRC_FAULT_WINDOWS)" --check "DRC_FAULT_PIN_WINDOWS=$(DRC_FAULT_PIN_WINDOWS)" \
	  --check "DRC_FAULT_TIP_WINDOWS=$(DRC_FAULT_TIP_WINDOWS)"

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

# A window's deck report is taken again when its clip, the deck and the KLayout version are those of
# the report's run.
DRC_STANDIN_REUSE ?= --reuse

DRC_STANDIN_RUN = $(PYTHON_EXE) scripts/drc_standin.py --die $(DRC_DIE) --grid $(DRC_GRID) --rules $(DRC_STANDIN_RULES) --deck $(DRC_DECK) \
  --tech $(DRC_TECH) --macro-lef $(DRC_MACRO_LEFS) --lef $(GDS_LEFS) --jobs $(THREADS) --threads 1 $(DRC_STANDIN_REUSE)

# One deck run a window on one thread, as many windows at once as make has threads. Every
# marker must be of a rule in the list, and every shape on both sides of it of a kind that the
# list allows for that rule. The DEF names the net, grid or macro of each shape. Each refused
# marker, with its shapes and their owners, goes to refused.txt.
$(DRC_STANDIN_WORK)/report.txt: $(DRC_STANDIN_WORK)/undrawn.txt $(DRC_STANDIN_WINDOWS) $(DRC_STANDIN_GDS) \
  $(DRC_STANDIN_DEF) $(DRC_STANDIN_RULES) scripts/drc_standin.py drc-window-lists
	@mkdir -p $(@D)
	rm -f $@ $(@D)/refused.txt
	$(DRC_STANDIN_RUN) --gds $(DRC_STANDIN_GDS) --def $(DRC_STANDIN_DEF) --windows $(DRC_STANDIN_WINDOWS) --work $(@D)/windows \
	  --draws $(DRC_DRAWS) --drawn $(@D)/drawn.txt --report $@.new --refused-out $(@D)/refused.txt > $(@D)/standin.log 2>&1 \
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
  scripts/drc_standin.py drc-window-lists
	@mkdir -p $(DRC_STANDIN_WORK)/drawn
	echo $(DRC_DRAWN_WINDOWS) > $(DRC_STANDIN_WORK)/drawn/windows.txt
	$(DRC_STANDIN_RUN) --gds $(DRC_STANDIN_GDS) --def $(DRC_STANDIN_DEF) --windows $(DRC_STANDIN_WORK)/drawn/windows.txt \
	  --work $(DRC_STANDIN_WORK)/drawn/windows --draws $(DRC_DRAWS) --drawn $(DRC_STANDIN_WORK)/drawn.txt \
	  --report $(DRC_STANDIN_WORK)/drawn/report.txt > $(DRC_STANDIN_WORK)/drawn/standin.log 2>&1 \
	  || ((grep -E "^drc_standin: (refused|rule|window|FAIL)" $(DRC_STANDIN_WORK)/drawn/report.txt \
	      || tail -20 $(DRC_STANDIN_WORK)/drawn/standin.log) | head -40; false)
	@grep -E "^drc_standin:" $(DRC_STANDIN_WORK)/drawn/report.txt

# Three kinds of plant. M2 bars closer than M2 spacing allows, one in the channel between
# u_lvl_wht and u_lvl_idtx and one at the east edge (both windows undrawn), are added to the GDS.
# In the DEF, an M4 wire of a routed net is drawn past an SRAM pin to 12 nm from the macro's supply
# stripe, with its marker over the macro, and the M4 wire end of one signal net is drawn to 20 nm tip
# to tip from another net's wire end on the adjacent track, in a window that sign-off draws; the
# DEF is then streamed again. The stand-in must refuse an M2 marker in each M2 window, an M4 marker
# at the pin wire's net and the macro, and an M4.S.3 or M4.S.4 marker with both nets of the tip pair.
DRC_FAULT_WINDOWS ?= 9,0 15,3
DRC_FAULT_PIN_WINDOWS ?=
DRC_FAULT_TIP_WINDOWS ?= 9,6 8,6 10,6 7,6
DRC_FAULT_WORK ?= $(DRC_STANDIN_WORK)/fault

drc-standin-fault: $(DRC_STANDIN_WORK)/undrawn.txt $(DRC_STANDIN_GDS) $(DRC_STANDIN_DEF) tests/faults/drc_spacing.py \
  tests/faults/drc_macro_pin.py tests/faults/drc_tip.py scripts/gds_merge.py scripts/drc_standin.py $(DRC_STANDIN_RULES) \
  drc-window-lists
	@mkdir -p $(DRC_FAULT_WORK)
	$(PYTHON_EXE) tests/faults/drc_macro_pin.py $(DRC_STANDIN_DEF) $(DRC_FAULT_WORK)/pin.def --lef $(GDS_LEFS) \
	  --die $(DRC_DIE) --grid $(DRC_GRID) $(addprefix --window ,$(DRC_FAULT_PIN_WINDOWS)) --window-out $(DRC_FAULT_WORK)/pin.txt \
	  > $(DRC_FAULT_WORK)/plant.log 2>&1 || (tail -5 $(DRC_FAULT_WORK)/plant.log; false)
	@grep "^drc_macro_pin:" $(DRC_FAULT_WORK)/plant.log
	$(PYTHON_EXE) tests/faults/drc_tip.py $(DRC_FAULT_WORK)/pin.def $(DRC_FAULT_WORK)/txd.def --lef $(GDS_LEFS) --tech $(DRC_TECH) \
	  --die $(DRC_DIE) --grid $(DRC_GRID) $(addprefix --window ,$(DRC_FAULT_TIP_WINDOWS)) --drawn $(DRC_STANDIN_WORK)/drawn.txt \
	  --plant-out $(DRC_FAULT_WORK)/tip.txt > $(DRC_FAULT_WORK)/tip.log 2>&1 || (grep -v "^Warning" $(DRC_FAULT_WORK)/tip.log | tail -5; false)
	@grep "^drc_tip:" $(DRC_FAULT_WORK)/tip.log
	$(PYTHON_EXE) scripts/gds_merge.py $(DRC_FAULT_WORK)/txd.def $(DRC_FAULT_WORK)/planted.gds txd $(DRC_TECH) $(GDS_LEFS) \
	  -- $(GDS_CELLS) > $(DRC_FAULT_WORK)/merge.log 2>&1 || (tail -5 $(DRC_FAULT_WORK)/merge.log; false)
	$(PYTHON_EXE) tests/faults/drc_spacing.py $(DRC_FAULT_WORK)/planted.gds $(DRC_FAULT_WORK)/txd.gds --die $(DRC_DIE) \
	  --grid $(DRC_GRID) $(addprefix --window ,$(DRC_FAULT_WINDOWS))
	echo $(DRC_FAULT_WINDOWS) $$(cut -d' ' -f1 $(DRC_FAULT_WORK)/pin.txt) $$(cut -d' ' -f1 $(DRC_FAULT_WORK)/tip.txt) \
	  | tr ' ' '\n' | sort -u > $(DRC_FAULT_WORK)/windows.txt
	if $(DRC_STANDIN_RUN) --gds $(DRC_FAULT_WORK)/txd.gds --def $(DRC_FAULT_WORK)/txd.def --windows $(DRC_FAULT_WORK)/windows.txt \
	  --work $(DRC_FAULT_WORK)/windows --drawn $(DRC_STANDIN_WORK)/drawn.txt --report $(DRC_FAULT_WORK)/report.txt \
	  --refused-out $(DRC_FAULT_WORK)/refused.txt > $(DRC_FAULT_WORK)/standin.log 2>&1; \
	  then echo "drc-standin-fault: the stand-in passed the planted faults"; false; fi
	@grep -q "^drc_standin: FAIL, [0-9]* markers outside" $(DRC_FAULT_WORK)/report.txt \
	  || (tail -20 $(DRC_FAULT_WORK)/standin.log; echo "drc-standin-fault: the stand-in failed, but not on a marker"; false)
	@for window in $(DRC_FAULT_WINDOWS); do \
	  grep -E "^window $$window \([a-z ]+\) M2\." $(DRC_FAULT_WORK)/refused.txt \
	  || { echo "drc-standin-fault: no M2 marker refused in window $$window"; exit 1; }; done
	@read window net < $(DRC_FAULT_WORK)/pin.txt; \
	  grep -E "^window $$window \([a-z ]+\) M4\." $(DRC_FAULT_WORK)/refused.txt \
	  | grep -F " $$net wire" | grep -F " macro " \
	  || { echo "drc-standin-fault: no M4 marker refused at net $$net and the macro in window $$window"; exit 1; }
	@read window first second < $(DRC_FAULT_WORK)/tip.txt; \
	  grep -E "^window $$window \([a-z ]+\) M4\.S\.[34] " $(DRC_FAULT_WORK)/refused.txt \
	  | grep -F " $$first " | grep -F " $$second " \
	  || { echo "drc-standin-fault: no tip to tip marker refused with nets $$first and $$second in window $$window"; exit 1; }
	@grep -E "^drc_standin: FAIL" $(DRC_FAULT_WORK)/report.txt
	@echo "drc-standin-fault: caught in $$(tr '\n' ' ' < $(DRC_FAULT_WORK)/windows.txt)"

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

# The deck flat over the whole die on the power grid's own shapes, for the evidence of the list's
# grid entries. M1 and V1 are left out, since the deck's V1 lines do not finish in an hour on the
# rails' million cuts. DRC_GRID_DEF=$(BASE_BUILD)/final/txd.def measures a stepping's base.
DRC_GRID_DEF ?= $(BUILD)/final/txd.def
DRC_GRID_WORK ?= $(BUILD)/drc_grid_alone
DRC_GRID_LAYERS ?= 20/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0 75/0 80/0 85/0 90/0

drc-grid-alone:
	@mkdir -p $(DRC_GRID_WORK)
	$(PYTHON_EXE) scripts/grid_alone.py $(DRC_GRID_DEF) $(DRC_GRID_WORK) --deck $(DRC_DECK) --tech $(DRC_TECH) \
	  --lef $(firstword $(GDS_LEFS)) --layers $(DRC_GRID_LAYERS) > $(DRC_GRID_WORK)/grid_alone.log 2>&1 \
	  || (tail -5 $(DRC_GRID_WORK)/grid_alone.log; false)
	@grep -E "^grid_alone:" $(DRC_GRID_WORK)/grid_alone.log
