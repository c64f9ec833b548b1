# metal-only changes: release 1.1's routed database, rebuilt from its commit, takes the patch of
# each later stepping; the final stage of this build is the changed layout

BASE_COMMIT := 947cdac
BASE_DIR := build/base-1.1
BASE_BUILD := $(BASE_DIR)/build/txd
ECO_PATCH := flow/eco/version_1_2.txt
ECO_LAYERS := M1,M2,M3,M4,M5,V1,V2,V3,V4
SPARES_LIST := $(BASE_BUILD)/place/spares.txt
SPARES_PATCH := $(ECO_PATCH)
VT_STAGE_DIR := $(BASE_BUILD)/eco

.PHONY: base metal-compare

# the base, built by its own flow in a folder of its own from a clean export of its commit, and held
# to the checksums of its release record before anything is changed
$(BASE_DIR)/checked: flow/eco/base_1.1.sha256 FORCE
	@tree=$$(git rev-parse $(BASE_COMMIT)^{tree}) || exit 1; \
	if [ "$$(cat $(BASE_DIR)/tree 2>/dev/null)" != "$$tree" ]; then \
	  rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR) \
	    && echo $$tree > $(BASE_DIR)/tree || exit 1; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_DIR) BUILD=build/txd gds
	cd $(BASE_BUILD) && sha256sum -c $(CURDIR)/flow/eco/base_1.1.sha256
	@if ! cmp -s flow/eco/base_1.1.sha256 $@; then cp flow/eco/base_1.1.sha256 $@; fi

base: $(BASE_DIR)/checked

# the patch on the base's routed database: spare gates and tie cells connected, only the nets
# that it touches routed again
$(BUILD)/final/inputs.sha: $(BASE_DIR)/checked $(BASE_BUILD)/final/txd.odb $(ECO_PATCH) flow/eco_metal.tcl \
  scripts/eco_compare.py $(BACKEND_SCRIPTS) $(wildcard $(FLOW_HOOKS)/eco_metal_*.tcl) FORCE
	$(stamp)

$(BUILD)/final/txd.def: $(BUILD)/final/inputs.sha
	RESULTS=$(BUILD) ECO_BASE=$(BASE_BUILD) ECO_PATCH=$(ECO_PATCH) THREADS=$(BACKEND_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
	  $(PNR_RUN) flow/eco_metal.tcl > $(BUILD)/final/final.log 2>&1 || (tail -20 $(BUILD)/final/final.log; false)
	@grep -E "^(eco|spares):" $(BUILD)/final/final.log
	@grep -E "^final: [0-9]+ cells" $(BUILD)/final/final.log
	python3 scripts/eco_compare.py --base $(BASE_BUILD)/final/txd.def --changed $@ --patch $(ECO_PATCH) \
	  --report $(BUILD)/final/compare.rpt

final: $(BUILD)/final/txd.def

# every base layer of the GDS equal to the base's, and the changed metal and via layers with their area
$(BUILD)/final/layers.rpt: $(BUILD)/final/txd.gds $(BASE_DIR)/checked scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py --base $(BASE_BUILD)/final/txd.gds --changed $< --top txd \
	  --allowed $(ECO_LAYERS) --report $@.new > $(BUILD)/final/layers.log 2>&1 || (cat $(BUILD)/final/layers.log; false)
	mv $@.new $@
	@grep -v "equal, 0.0000" $@

metal-compare: $(BUILD)/final/layers.rpt

# a release of a metal-only change also holds every base layer of its GDS to the base's
release: metal-compare
