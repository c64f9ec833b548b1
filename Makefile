include tools/tools.mk

THREADS := 8
BUILD ?= build/txd
SIGNOFF_CONFIG ?= signoff/txd_1200.toml
BIN_CONFIG ?= signoff/txd.toml

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# the release's final layout: this checkout's own flow, or a metal-only stepping of a base built
# from an earlier commit (LAYOUT_SOURCE=stepping, flow/metal.mk)
LAYOUT_SOURCE ?= stepping

.PHONY: synth unit-sizes floorplan place early check-floorplan equivalence ci-flow FORCE
.DELETE_ON_ERROR:

# a stage runs again only when the content of its inputs changes: each stamp holds the
# hash of the inputs and is rewritten only when that hash differs
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth/inputs.sha: design.json $(RTL) constraints/txd_func.sdc tools/synth.tcl flow/config.tcl FORCE
	$(stamp)

$(BUILD)/synth/txd.v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages
	$(SYNTH_RUN) $(BUILD)/synth $(THREADS) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; false)
	@grep -E "^synth:" $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/txd.v

# cells of each unit synthesized alone, against the plan's estimates
SIZED_UNITS := txd_input txd_dct_lane txd_idtx_lane txd_wht_lane txd_select txd_output txd_regs txd_rate_table

$(BUILD)/unit_sizes/sizes.txt: $(BUILD)/synth/inputs.sha tools/unit_sizes.tcl
	@mkdir -p $(@D)
	for unit in $(SIZED_UNITS); do \
	  $(UNIT_SYNTH_RUN) $(@D) 2 $$unit $(RTL) > $(@D)/$$unit.log 2>&1 || { tail -20 $(@D)/$$unit.log; exit 1; }; \
	  grep "^unit:" $(@D)/$$unit.log || { echo "no cell count for $$unit"; exit 1; }; \
	done > $@.new
	mv $@.new $@
	@cat $@

unit-sizes: $(BUILD)/unit_sizes/sizes.txt

# floorplan, scan flops, pins and power grid
FLOORPLAN_SCRIPTS := flow/config.tcl flow/read_libs.tcl flow/read_design.tcl flow/floorplan.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl flow/rc.tcl flow/hook.tcl constraints/txd_func.sdc

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/txd.v $(FLOORPLAN_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/floorplan/txd.def: $(BUILD)/floorplan/inputs.sha
	RESULTS=$(BUILD) THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/floorplan/floorplan.log; false)
	@grep -E "^(floorplan|scan|power grid):" $(BUILD)/floorplan/floorplan.log

floorplan: $(BUILD)/floorplan/txd.def

# placement, scan chains, electrical repair and detailed placement
PLACE_SCRIPTS := flow/config.tcl flow/read_libs.tcl flow/place.tcl flow/guides.tcl flow/scan_stitch.tcl flow/spares.tcl \
  flow/place_reports.tcl flow/rc.tcl flow/hook.tcl constraints/txd_func.sdc $(wildcard $(FLOW_HOOKS)/place_*.tcl)

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/txd.def $(PLACE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/place/txd.def: $(BUILD)/place/inputs.sha
	RESULTS=$(BUILD) THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(PNR_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	  || (tail -20 $(BUILD)/place/place.log; false)
	@grep -E "^(scan|place):" $(BUILD)/place/place.log

place: $(BUILD)/place/txd.def

# sign-off's early checks on the placed layout
early: $(BUILD)/place/txd.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/txd.def

# floorplan and scan targets; a metal-only stepping gives its base's floorplan and placement
START_DEF ?= $(BUILD)/floorplan/txd.def
CHECK_DEF ?= $(BUILD)/place/txd.def

check-floorplan: $(CHECK_DEF)
	START_DEF=$(START_DEF) CHECK_DEF=$(CHECK_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# equivalence of the placed netlist with the RTL
EQ_DIR := $(BUILD)/equivalence

$(EQ_DIR)/inputs.sha: $(BUILD)/place/txd.def $(BUILD)/synth/txd.v design.json $(RTL) flow/config.tcl $(EQUIV_SCRIPT) FORCE
	$(stamp)

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	rm -f $@
	$(EQUIV_RUN) $(EQ_DIR) $(BUILD) $(THREADS) $(RTL)
	touch $@

equivalence: $(EQ_DIR)/pass

ci-flow: synth floorplan place early check-floorplan equivalence

include flow/backend.mk
ifeq ($(LAYOUT_SOURCE),stepping)
include flow/metal.mk
endif
include flow/stepping.mk
include flow/checks.mk
include flow/bench_checks.mk
include flow/views.mk
include flow/clock_margin.mk
include flow/ir_phases.mk
include flow/fanout_slack.mk
include flow/path_kinds.mk
include flow/drc.mk
include flow/release_faults.mk
include flow/layout_map.mk
include tests/model_check/model_check.mk

# continuous integration: the sign-off command on the sources, the model's self-test,
# the unit benches and the flow through placement with its own checks
.PHONY: ci ci-source model-test unit signoff

ci-source:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff
	signoff run $(BIN_CONFIG) --only lock,design,bench --out $(BUILD)/ci/signoff_bin

model-test:
	python3 model/test_model.py

UNIT_BENCHES := $(sort $(wildcard tests/unit/*/run.sh))

unit:
	@set -e; for bench in $(UNIT_BENCHES); do echo "unit: $$bench"; bash $$bench; done
	@set -e; for unit in input output; do echo "unit: tests/unit/top_smoke/run.sh $$unit"; bash tests/unit/top_smoke/run.sh $$unit; done

# the layout scripts keep to OpenROAD's commands and options, the tool layer's hooks aside
.PHONY: check-commands
check-commands:
	python3 scripts/check_commands.py $(sort $(wildcard flow/*.tcl scripts/*.tcl tests/model_check/*.tcl))

# no committed file names a folder of one machine
.PHONY: check-paths
check-paths:
	python3 scripts/check_paths.py

ci: model-test ci-source check-commands check-paths unit bench-four-state check-unknown-plants check-sram-plants ci-flow

# feed points of the static drop, from the chip's bump array over the final layout
signoff/txd_bumps.toml: $(BUILD)/final/txd.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(BUILD)/final/txd.def --out $@

# the layout to GDS with the router's rule check (for a stepping also its layer comparison, RTL patch
# and proof), then the whole sign-off of the 1,200 MHz grade, the whole sign-off of the 1,000 MHz bin
# on the same layout, and the project's own checks of each with its design file
SIGNOFF_INPUTS := synth gds route-drc signoff/txd_bumps.toml
ifeq ($(LAYOUT_SOURCE),stepping)
SIGNOFF_INPUTS += reference metal-compare spares-used eco-rtl eco-equivalence
endif

signoff: $(SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory $(RELEASE_LAYOUT) signoff-runs

# the runs alone, on the layout and views that are there
SIGNOFF_JOBS := 8

# The sign-off command plants a release-only fault under --release alone, which it does not
# combine with --only, so make release runs the bin's whole sign-off under the release bars. That
# plants the bin's clock gate fault with the bin's own idle check at no extra run.
BIN_RELEASE ?=

.PHONY: signoff-runs
signoff-runs:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) CHECKS_BUILD=$(BUILD)/checks_1000 $(BUILD)/checks_1000/models/asap7_cells.v
	signoff run $(BIN_CONFIG) $(BIN_RELEASE) -j $(SIGNOFF_JOBS)
	$(MAKE) $(RELEASE_LAYOUT) own-checks; grade=$$?; $(MAKE) $(RELEASE_LAYOUT) own-checks-bin && exit $$grade

# checks of the layout that the release rests on, each failing on its own bar: the drop at every
# placement, latch-up, the clock pin margin of the grade and the bin, the clock gate enables and the
# hold at the SRAM pins; release-version and the DRC stand-in follow the sign-off runs, whose report
# and drc draw they read
RELEASE_CHECKS := ir-phases drc-latchup clock-margin clock-margin-bin gate-enables macro-hold

# A sub-make does not take the caller's -o, so each check is told here not to remake the layout: it
# judges the layout that is there, or fails on a missing file.
RELEASE_LAYOUT := $(addprefix -o $(BUILD)/final/txd.,def spef gds v odb) -o $(BUILD)/synth/txd.v \
  $(if $(BASE_DIR),-o $(BASE_DIR)/checked)

# The checks go side by side, each with its own pinned threads; every check runs, and the target
# fails at the end if any failed.
.PHONY: release-checks release-reports
release-checks:
	@$(MAKE) --no-print-directory -k -j $(words $(RELEASE_CHECKS)) -Otarget $(RELEASE_LAYOUT) $(RELEASE_CHECKS) \
	  && echo "release checks passed: $(RELEASE_CHECKS)" || { echo "release checks failed"; exit 1; }

# the release and version byte of the Integration notes against the RTL, the bench runs of both
# design files and the power workload of both configurations; the die of the Floorplan chapter
# against the abstract and the final DEF, and the insertion of the Clock tree chapter against the
# grade's sign-off report and the routing log (a stepping's tree is its base's)
RELEASE_FLOORPLAN ?= doc/floorplan.rst
RELEASE_CLOCK_TREE ?= doc/clock_tree.rst
RELEASE_SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
RELEASE_ROUTE_LOG ?= $(or $(BASE_BUILD),$(BUILD))/route/route.log

.PHONY: release-version
release-version:
	python3 scripts/release_version.py --chapter doc/integration.rst --rtl rtl/txd_regs.sv \
	  --design design.json --design design_1000.json --config $(SIGNOFF_CONFIG) --config $(BIN_CONFIG) \
	  --floorplan $(RELEASE_FLOORPLAN) --lef $(VIEWS)/txd.lef --def $(BUILD)/final/txd.def --gds $(BUILD)/final/txd.gds \
	  --clock-tree $(RELEASE_CLOCK_TREE) --signoff-report $(RELEASE_SIGNOFF_OUT)/report.json --route-log $(RELEASE_ROUTE_LOG)

# the model check, a stepping's plants and fan-out timing, and the slack by kind of path at both periods
release-reports:
	$(MAKE) $(RELEASE_LAYOUT) model-check
	$(if $(filter stepping,$(LAYOUT_SOURCE)),$(MAKE) $(RELEASE_LAYOUT) check-eco-plants check-layout-plants eco-fanout)
	$(MAKE) $(RELEASE_LAYOUT) -j3 path-kinds PATH_KINDS_OUT=$(BUILD)/path_kinds
	$(MAKE) $(RELEASE_LAYOUT) -j3 path-kinds PATH_KINDS_OUT=$(BUILD)/path_kinds_1000 PATH_KINDS_PERIOD=1000

# a release: the layout and its views, then side by side the whole sign-offs with the own checks
# (the bin's under the release bars), the release checks and the reports, then the chapters' figures
# against the grade's report, the DRC stand-in on the windows that sign-off's draw left, and the
# grade's release bars in a run of their own
.PHONY: release
release: $(SIGNOFF_INPUTS) views
	$(MAKE) --no-print-directory -k -j3 $(RELEASE_LAYOUT) signoff-runs release-checks release-reports BIN_RELEASE=--release
	$(MAKE) --no-print-directory $(RELEASE_LAYOUT) release-version
	$(MAKE) --no-print-directory $(RELEASE_LAYOUT) drc-standin
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release
