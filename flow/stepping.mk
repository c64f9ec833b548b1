# metal-only stepping of this checkout's own routed layout: the base stays as built, the patch moves
# pins on its routed database, and the stepping's RTL is a copy with the RTL patch applied

STEP_BASE ?= $(or $(BASE_BUILD),$(BUILD))
STEP_BUILD ?= build/trial
STEP_PATCH ?= flow/eco/trial_4_0.txt
STEP_RTL_PATCH ?= flow/eco/trial_4_0.patch
STEP_VERSION ?= 0xCF
STEP_CONFIG ?= signoff/txd_trial.toml
STEP_SIGNOFF ?= build/signoff/trial
STEP_THREADS ?= 4

# metal and via layers that the patch may change, and M1 only inside cell pins under a new V1
STEP_LAYERS ?= M2,M3,V1,V2
STEP_PIN_LAYERS ?= M1

STEP_HEX := $(shell printf %02x $(STEP_VERSION))

.PHONY: stepping-patch trial trial-checks trial-final trial-compare trial-layers trial-fanout trial-clock-margin trial-rtl \
  trial-synth trial-floorplan trial-spares route-drc trial-route-drc trial-layout-plants

# the patch, regenerated from a new base on request and committed
stepping-patch:
	python3 scripts/stepping_patch.py --def $(STEP_BASE)/final/txd.def --version $(STEP_VERSION) --out $(STEP_PATCH)

# The base's files are hashed rather than named as prerequisites, so that make never rebuilds the
# base under a stepping.
STEP_BASE_FILES := $(addprefix $(STEP_BASE)/,synth/txd.v final/txd.odb final/txd.def final/txd.gds final/txd.v \
  final/txd.spef floorplan/txd.def place/txd.def place/spares.txt)

$(STEP_BUILD)/base.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STEP_BASE_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the patch on the base's routed database
$(STEP_BUILD)/final/inputs.sha: $(STEP_BUILD)/base.sha $(STEP_PATCH) flow/eco_metal.tcl $(BACKEND_SCRIPTS) \
  $(wildcard $(FLOW_HOOKS)/eco_metal_*.tcl) FORCE
	$(stamp)

$(STEP_BUILD)/final/txd.def: $(STEP_BUILD)/final/inputs.sha
	RESULTS=$(STEP_BUILD) ECO_BASE=$(STEP_BASE) ECO_PATCH=$(STEP_PATCH) THREADS=$(STEP_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
	  $(PNR_RUN) flow/eco_metal.tcl > $(STEP_BUILD)/final/final.log 2>&1 || (tail -20 $(STEP_BUILD)/final/final.log; false)
	@grep -E "^(eco|spares):" $(STEP_BUILD)/final/final.log
	@grep -E "^final: [0-9]+ cells" $(STEP_BUILD)/final/final.log

trial-final: $(STEP_BUILD)/final/txd.def

# nets, layers and vias that changed against the base's DEF, and the route of each moved pin
$(STEP_BUILD)/final/compare.rpt: $(STEP_BUILD)/final/txd.def scripts/eco_compare.py
	python3 scripts/eco_compare.py --base $(STEP_BASE)/final/txd.def --changed $< --patch $(STEP_PATCH) --report $@

trial-compare: $(STEP_BUILD)/final/compare.rpt

# GDS by the same merge as the flow's
$(STEP_BUILD)/final/txd.gds: $(STEP_BUILD)/final/txd.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $< $@ txd $(KIT_DIR)/KLayout/asap7.lyt $(GDS_LEFS) -- $(GDS_CELLS)

# every base layer of the GDS equal to the base's
$(STEP_BUILD)/final/layers.rpt: $(STEP_BUILD)/final/txd.gds $(STEP_BUILD)/base.sha scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py --base $(STEP_BASE)/final/txd.gds --changed $< --top txd \
	  --allowed $(STEP_LAYERS) --pin-layers $(STEP_PIN_LAYERS) --lef $(GDS_LEFS) \
	  --report $@.new > $(STEP_BUILD)/final/layers.log 2>&1 || (cat $(STEP_BUILD)/final/layers.log; false)
	mv $@.new $@
	@grep -v "equal, 0.0000" $@

trial-layers: $(STEP_BUILD)/final/layers.rpt

# The router's rule check, run again over the whole final DEF of a layout. It stands in for the kit's
# deck, which marks no narrow M2 or M3 wire that runs too close along another.
ROUTE_DRC_THREADS := 2

# Each layout has a rule of its own: a pattern rule would take a base's DEF for an intermediate
# file, which make then deletes when it is named with -o.
define route_drc
	DRC_DEF=$< DRC_REPORT=$@.new THREADS=$(ROUTE_DRC_THREADS) $(PNR_RUN) flow/route_drc.tcl > $(@D)/route_drc.log 2>&1 \
	  || (grep "^route_drc:" $(@D)/route_drc.log | head -40; tail -3 $(@D)/route_drc.log; false)
	mv $@.new $@
	@grep "^route_drc:" $(@D)/route_drc.log
endef

$(BUILD)/final/route_drc.rpt: $(BUILD)/final/txd.def flow/route_drc.tcl flow/config.tcl
	$(route_drc)

$(STEP_BUILD)/final/route_drc.rpt: $(STEP_BUILD)/final/txd.def flow/route_drc.tcl flow/config.tcl
	$(route_drc)

route-drc: $(BUILD)/final/route_drc.rpt

trial-route-drc: $(STEP_BUILD)/final/route_drc.rpt

# Two wire faults planted in copies of a stepping's final DEF, each on nets of its patch, and each
# of which must fail its check with its own line: an M1 jog from the V1 at a pin to a V1 of its own
# (the layer comparison), and an M2 wire 10 nm beside an M2 wire (the router's rule check).
define layout_plants
	rm -rf $(PLANT_WORK)
	mkdir -p $(PLANT_WORK)/jog/final $(PLANT_WORK)/close_pair/final
	python3 tests/faults/stepping_wires.py jog --def $(PLANT_FINAL)/txd.def --patch $(PLANT_PATCH) $(if $(PLANT_REROUTE),--reroute $(PLANT_REROUTE)) \
	  --out $(PLANT_WORK)/jog/final/txd.def
	$(PYTHON_EXE) scripts/gds_merge.py $(PLANT_WORK)/jog/final/txd.def $(PLANT_WORK)/jog/final/txd.gds txd \
	  $(KIT_DIR)/KLayout/asap7.lyt $(GDS_LEFS) -- $(GDS_CELLS) > $(PLANT_WORK)/jog/merge.log 2>&1 \
	  || (tail -5 $(PLANT_WORK)/jog/merge.log; false)
	$(call caught,$(PYTHON_EXE) scripts/gds_layers.py --base $(PLANT_BASE)/txd.gds --changed $(PLANT_WORK)/jog/final/txd.gds \
	  --top txd --allowed $(PLANT_LAYERS) --pin-layers $(PLANT_PIN_LAYERS) --lef $(GDS_LEFS) \
	  --report $(PLANT_WORK)/jog/layers.rpt,$(PLANT_WORK)/jog/layers.log,changed outside the cell pins)
	@grep -m1 "outside every cell pin" $(PLANT_WORK)/jog/layers.log || { echo "$@: the via at the jog's end was not found"; exit 1; }
	python3 tests/faults/stepping_wires.py close-pair --def $(PLANT_FINAL)/txd.def --patch $(PLANT_PATCH) $(if $(PLANT_REROUTE),--reroute $(PLANT_REROUTE)) \
	  --out $(PLANT_WORK)/close_pair/final/txd.def
	$(call caught,DRC_DEF=$(PLANT_WORK)/close_pair/final/txd.def DRC_REPORT=$(PLANT_WORK)/close_pair/final/route_drc.rpt \
	  THREADS=$(ROUTE_DRC_THREADS) $(PNR_RUN) flow/route_drc.tcl,$(PLANT_WORK)/close_pair/route_drc.log,^route_drc: Metal Spacing on M2)
endef

trial-layout-plants: PLANT_FINAL = $(STEP_BUILD)/final
trial-layout-plants: PLANT_BASE = $(STEP_BASE)/final
trial-layout-plants: PLANT_PATCH = $(STEP_PATCH)
trial-layout-plants: PLANT_LAYERS = $(STEP_LAYERS)
trial-layout-plants: PLANT_PIN_LAYERS = $(STEP_PIN_LAYERS)
trial-layout-plants: PLANT_WORK = $(STEP_BUILD)/layout_plants
trial-layout-plants: $(STEP_BUILD)/final/txd.def $(STEP_BUILD)/base.sha tests/faults/stepping_wires.py
	$(layout_plants)

# slack of every endpoint in the fan-out of the patch's nets, before and after, both modes at SS and FF
trial-fanout: $(STEP_BUILD)/final/txd.def
	$(MAKE) fanout-slack FANOUT_BASE=$(STEP_BASE)/final FANOUT_CHANGED=$(STEP_BUILD)/final \
	  FANOUT_WORK=$(STEP_BUILD)/fanout_slack FANOUT_PATCH=$(STEP_PATCH)

# Clock pin margin of the stepping and of its base. It rests on the hold margin of the scan inputs,
# which only the flow's repair gives, so a reroute can lose it unseen; -o keeps make from building
# the base again.
trial-clock-margin: $(STEP_BUILD)/final/txd.def
	$(MAKE) -o $(STEP_BASE)/final/txd.def clock-margin CLOCK_MARGIN_LAYOUT=$(STEP_BASE)/final \
	  CLOCK_MARGIN_WORK=$(STEP_BUILD)/clock_margin_base
	$(MAKE) clock-margin CLOCK_MARGIN_LAYOUT=$(STEP_BUILD)/final CLOCK_MARGIN_WORK=$(STEP_BUILD)/clock_margin
	@echo "clock margin of the base:"; sed -n '/^paths /,/^$$/p' $(STEP_BUILD)/clock_margin_base/margin.rpt
	@echo "clock margin of the stepping:"; sed -n '/^paths /,/^$$/p' $(STEP_BUILD)/clock_margin/margin.rpt

# the stepping's RTL and design file: copies with the RTL patch applied, the files of the copy named
$(STEP_BUILD)/src/inputs.sha: design.json $(RTL) $(STEP_RTL_PATCH) FORCE
	$(stamp)

$(STEP_BUILD)/design.json: $(STEP_BUILD)/src/inputs.sha
	rm -rf $(STEP_BUILD)/src/rtl $(STEP_BUILD)/src/design.json
	mkdir -p $(STEP_BUILD)/src/rtl
	cp design.json $(STEP_BUILD)/src/
	cp $(RTL) $(STEP_BUILD)/src/rtl/
	patch -p1 --no-backup-if-mismatch -d $(STEP_BUILD)/src < $(STEP_RTL_PATCH)
	grep -qi "VERSION = 8'h$(STEP_HEX);" $(STEP_BUILD)/src/rtl/txd_regs.sv || \
	  (echo "$(STEP_RTL_PATCH) does not set VERSION to $(STEP_VERSION)"; false)
	sed 's|"rtl/|"$(STEP_BUILD)/src/rtl/|' $(STEP_BUILD)/src/design.json > $@

trial-rtl: $(STEP_BUILD)/design.json

# The reference netlist is the base's synthesis with the same pin moves. A new synthesis of the
# stepping's RTL draws the cells of every unit anew (150 more for 2.0), which a metal-only stepping
# cannot ship; sign-off proves this netlist against the stepping's RTL.
$(STEP_BUILD)/synth/txd.v: $(STEP_BUILD)/base.sha $(STEP_PATCH) scripts/stepping_netlist.py
	@mkdir -p $(@D)
	python3 scripts/stepping_netlist.py --netlist $(STEP_BASE)/synth/txd.v --patch $(STEP_PATCH) --out $@

trial-synth: $(STEP_BUILD)/synth/txd.v

# feed points of the static drop over the base's die
$(STEP_BUILD)/bumps.toml: $(STEP_BUILD)/base.sha scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(STEP_BASE)/final/txd.def --out $@

# The floorplan and scan check reads the base's floorplan and placement, which the stepping ships;
# -o keeps make from placing the base again.
trial-floorplan:
	$(MAKE) -o $(STEP_BASE)/place/txd.def check-floorplan START_DEF=$(STEP_BASE)/floorplan/txd.def \
	  CHECK_DEF=$(STEP_BASE)/place/txd.def

trial-spares: $(STEP_BUILD)/final/txd.def
	$(MAKE) check-spares NETLIST=$(STEP_BUILD)/final/txd.v DEF=$(STEP_BUILD)/final/txd.def \
	  SPARES_LIST=$(STEP_BASE)/place/spares.txt SPARES_PATCH=$(STEP_PATCH)

# every part of the trial but its sign-off
trial-checks: trial-compare trial-layers trial-route-drc trial-layout-plants trial-fanout trial-clock-margin trial-rtl \
  trial-synth trial-floorplan trial-spares $(STEP_BUILD)/bumps.toml
	$(MAKE) CHECKS_BUILD=$(STEP_BUILD)/checks $(STEP_BUILD)/checks/models/asap7_cells.v

# The sign-off takes its options from STEP_SIGNOFF_FLAGS (--record, -j), so that a recorded run is
# the target's own run and not one started again by hand.
STEP_SIGNOFF_FLAGS ?=

trial: trial-checks
	signoff run $(STEP_CONFIG) -D base=$(STEP_BASE) -D step=$(STEP_BUILD) -D version=$(STEP_HEX) -D patch=$(STEP_PATCH) \
	  $(STEP_SIGNOFF_FLAGS) --out $(STEP_SIGNOFF)
