# release 4.1, a metal-only stepping: release 4.0's routed database, rebuilt from its commit by that
# commit's own flow, takes the patch on its version ties, nets routed again with keep-out boxes and
# supply metal, and the final stage of this build is the changed layout

BASE_COMMIT := 9afd974
BASE_RELEASE := 4.0
BASE_VERSION := 40
ECO_VERSION := 41
BASE_DIR := build/base-4.0
BASE_BUILD := $(BASE_DIR)/build/txd
BASE_SUMS := flow/eco/base_4.0.sha256
ECO_PATCH := flow/eco/release_4_1.txt
ECO_RTL_PATCH := flow/eco/release_4_1.patch
ECO_REROUTE := flow/eco/release_4_1_reroute.txt
ECO_SUPPLY := flow/eco_supply.tcl
ECO_THREADS := 4

# spare flops that the stepping connects, with their RTL registers: none in 4.1
ECO_REGISTERS :=

# metal and via layers that the stepping may change, and M1 only inside cell pins under a new V1
ECO_LAYERS := M2,M3,M4,M5,M6,M7,M8,M9,V1,V2,V3,V4,V5,V6,V8
ECO_PIN_LAYERS := M1

SPARES_LIST := $(BASE_BUILD)/place/spares.txt
SPARES_PATCH := $(ECO_PATCH)
VT_STAGE_DIR := $(BASE_BUILD)/eco

.PHONY: base metal-compare eco-rtl eco-equivalence eco-fanout reference spares-used check-eco-plants check-layout-plants

# the base, built by its own flow in a folder of its own from a clean export of its commit, and held
# to the checksums of its release record before anything is changed
$(BASE_DIR)/checked: $(BASE_SUMS) FORCE
	@tree=$$(git rev-parse $(BASE_COMMIT)^{tree}) || exit 1; \
	if [ "$$(cat $(BASE_DIR)/tree 2>/dev/null)" != "$$tree" ]; then \
	  rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR) \
	    && echo $$tree > $(BASE_DIR)/tree || exit 1; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u LAYOUT_SOURCE -u BUILD $(MAKE) -C $(BASE_DIR) BUILD=build/txd gds
	cd $(BASE_BUILD) && sha256sum -c $(CURDIR)/$(BASE_SUMS)
	@if ! cmp -s $(BASE_SUMS) $@; then cp $(BASE_SUMS) $@; fi

base: $(BASE_DIR)/checked

# The patch on the base's routed database: pins moved, only the nets that it touches and the nets
# listed for a new route routed again, and supply metal added. The stage stops on a cell added,
# removed, moved or resized, a pin off the net that the patch gives it, router markers or antennas.
$(BUILD)/final/inputs.sha: $(BASE_DIR)/checked $(ECO_PATCH) $(ECO_REROUTE) $(ECO_SUPPLY) flow/eco_metal.tcl \
  scripts/eco_compare.py $(BACKEND_SCRIPTS) $(wildcard $(FLOW_HOOKS)/eco_metal_*.tcl) FORCE
	$(stamp)

$(BUILD)/final/txd.def: $(BUILD)/final/inputs.sha
	@mkdir -p $(@D)
	RESULTS=$(BUILD) ECO_BASE=$(BASE_BUILD) ECO_PATCH=$(ECO_PATCH) ECO_REROUTE=$(ECO_REROUTE) ECO_SUPPLY=$(ECO_SUPPLY) \
	  THREADS=$(ECO_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
	  $(PNR_RUN) flow/eco_metal.tcl > $(BUILD)/final/final.log 2>&1 || (tail -20 $(BUILD)/final/final.log; false)
	@grep -E "^(eco|spares|supply):" $(BUILD)/final/final.log
	@grep -E "^final: [0-9]+ cells" $(BUILD)/final/final.log
	python3 scripts/eco_compare.py --base $(BASE_BUILD)/final/txd.def --changed $@ --patch $(ECO_PATCH) \
	  --report $(BUILD)/final/compare.rpt

final: $(BUILD)/final/txd.def

# every base layer of the GDS equal to the base's, and the changed metal and via layers with their area
$(BUILD)/final/layers.rpt: $(BUILD)/final/txd.gds $(BASE_DIR)/checked scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py --base $(BASE_BUILD)/final/txd.gds --changed $< --top txd \
	  --allowed $(ECO_LAYERS) --pin-layers $(ECO_PIN_LAYERS) --lef $(GDS_LEFS) \
	  --report $@.new > $(BUILD)/final/layers.log 2>&1 || (cat $(BUILD)/final/layers.log; false)
	mv $@.new $@
	@grep -v "equal, 0.0000" $@

metal-compare: $(BUILD)/final/layers.rpt

# spare cells that the patch uses and those left, by unit and kind
$(BUILD)/final/spares_used.rpt: $(BASE_DIR)/checked $(ECO_PATCH) scripts/spares_used.py
	@mkdir -p $(@D)
	python3 scripts/spares_used.py --spares $(SPARES_LIST) --patch $(ECO_PATCH) --report $@

spares-used: $(BUILD)/final/spares_used.rpt

# The reference netlist is the base's synthesis with the patch: the spare cells that it connects,
# traced back through the layout's buffers to the nets that synthesis named. A new synthesis of
# the stepping's RTL would draw every unit's cells anew, which a metal-only stepping cannot ship.
$(BUILD)/reference/txd.v: $(BASE_DIR)/checked $(BUILD)/final/txd.def $(ECO_PATCH) scripts/stepping_netlist.py
	@mkdir -p $(@D)
	python3 scripts/stepping_netlist.py --netlist $(BASE_BUILD)/synth/txd.v --final $(BUILD)/final/txd.v \
	  --patch $(ECO_PATCH) --out $@

reference: $(BUILD)/reference/txd.v

# the RTL of this checkout is the base release's with the patch of flow/eco, applied here to a copy
$(BUILD)/eco_rtl/check: $(BASE_DIR)/checked $(ECO_RTL_PATCH) $(RTL)
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(BASE_DIR)/rtl/*.sv $(@D)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(ECO_RTL_PATCH)
	@for file in $(RTL); do cmp $(@D)/$$file $$file || { echo "eco-rtl: $$file differs from release $(BASE_RELEASE)'s with $(ECO_RTL_PATCH)"; exit 1; }; done
	@test "$$(ls $(@D)/rtl | wc -l)" = "$$(ls rtl/*.sv | wc -l)" || { echo "eco-rtl: the file sets differ"; exit 1; }
	echo "eco-rtl: rtl/ equals release $(BASE_RELEASE)'s RTL with $(ECO_RTL_PATCH)" > $@
	@cat $@

eco-rtl: $(BUILD)/eco_rtl/check

# The changed netlist proved against this checkout's RTL. The search follows the stages of a new
# synthesis of that RTL, which names the spare flops that a stepping connects after their RTL
# registers; the proof copy alone takes those names, and is the netlist itself when none is listed.
ECO_EQ_DIR := $(BUILD)/eco_equivalence

$(ECO_EQ_DIR)/inputs.sha: $(BUILD)/final/txd.def $(BUILD)/synth/txd.v $(ECO_REGISTERS) scripts/equivalence_names.py \
  design.json $(RTL) flow/config.tcl $(EQUIV_SCRIPT) FORCE
	$(stamp)

$(ECO_EQ_DIR)/pass: $(ECO_EQ_DIR)/inputs.sha
	rm -f $@
	$(if $(ECO_REGISTERS),python3 scripts/equivalence_names.py --netlist $(BUILD)/final/txd_eq.v --synth $(BUILD)/synth/txd.v \
	  --registers $(ECO_REGISTERS) --out $(ECO_EQ_DIR)/txd_eq.v,cp $(BUILD)/final/txd_eq.v $(ECO_EQ_DIR)/txd_eq.v)
	EQ_NETLIST=$(ECO_EQ_DIR)/txd_eq.v EQ_STAGES=$(BUILD)/synth/stages $(EQUIV_RUN) $(ECO_EQ_DIR)/proof $(BUILD) $(THREADS) $(RTL)
	touch $@

eco-equivalence: $(ECO_EQ_DIR)/pass

# slack of every endpoint in the fan-out of the patch's nets, before and after, both modes at SS and
# FF, with clk at 833 and 1,000 ps
eco-fanout: $(BUILD)/final/txd.def $(BASE_DIR)/checked
	$(MAKE) fanout-slack FANOUT_BASE=$(BASE_BUILD)/final FANOUT_CHANGED=$(BUILD)/final \
	  FANOUT_WORK=$(BUILD)/fanout_slack FANOUT_PATCH=$(ECO_PATCH)
	$(MAKE) fanout-slack FANOUT_BASE=$(BASE_BUILD)/final FANOUT_CHANGED=$(BUILD)/final \
	  FANOUT_WORK=$(BUILD)/fanout_slack_1000 FANOUT_PATCH=$(ECO_PATCH) FANOUT_PERIOD=1000

# the stepping's own checks, each fed one bad input: a stray pin move, a version bit that the RTL
# does not change, and the RTL patch with the old version byte
check-eco-plants: $(BASE_DIR)/checked $(BUILD)/synth/txd.v
	python3 tests/faults/eco_plants.py --base $(BASE_BUILD) --base-tree $(BASE_DIR) --patch $(ECO_PATCH) \
	  --rtl-patch $(ECO_RTL_PATCH) --reroute $(ECO_REROUTE) --version $(ECO_VERSION) --base-version $(BASE_VERSION) \
	  --synth $(BUILD)/synth --pnr "$(PNR_RUN)" \
	  --equivalence "$(EQUIV_RUN)" --hooks $(FLOW_HOOKS) --rtl $(RTL) --work $(BUILD)/eco_plants

# an M1 jog and a close M2 pair on the patch's nets, for the layer comparison and the router's rule check
check-layout-plants: PLANT_FINAL = $(BUILD)/final
check-layout-plants: PLANT_BASE = $(BASE_BUILD)/final
check-layout-plants: PLANT_PATCH = $(ECO_PATCH)
check-layout-plants: PLANT_REROUTE = $(ECO_REROUTE)
check-layout-plants: PLANT_LAYERS = $(ECO_LAYERS)
check-layout-plants: PLANT_PIN_LAYERS = $(ECO_PIN_LAYERS)
check-layout-plants: PLANT_WORK = $(BUILD)/layout_plants
check-layout-plants: $(BUILD)/final/txd.def $(BASE_DIR)/checked tests/faults/stepping_wires.py
	$(layout_plants)
