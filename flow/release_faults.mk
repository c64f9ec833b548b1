# the release checks against planted faults: each must fail on its bar and print its line

FAULTS_WORK ?= $(BUILD)/faults

# A planted fault is caught when the check exits non-zero and prints the phrase. Each sub-make is told
# not to remake the layout, which it would otherwise do whenever a source differs from the one built.
define caught
	$(1) > $(2) 2>&1; status=$$?; \
	  line=$$(grep -m1 -e "$(3)" $(2)); \
	  if [ $$status = 0 ] || [ -z "$$line" ]; then tail -20 $(2); echo "$@: NOT CAUGHT, status $$status"; exit 1; fi; \
	  echo "$@: caught, $$line"
endef

.PHONY: fault-clock-margin fault-gate-enables fault-macro-hold fault-latchup fault-release-die fault-release-insertion \
  fault-release-routed release-faults

# in the functional constraints, the clock branch into one axi_clk register of the worst hold path
# between the clocks 35 ps late, as a skew inside the block that the pins' margin must absorb
CLOCK_FAULT_PIN := u_regs.read_data[5]$$_DFFE_PP_/CLK

fault-clock-margin:
	python3 tests/faults/delay_pin.py constraints/txd_func.sdc $(FAULTS_WORK)/clock_margin/txd_func.sdc '$(CLOCK_FAULT_PIN)' 35
	$(call caught,$(MAKE) --no-print-directory -o $(CLOCK_MARGIN_LAYOUT)/txd.def clock-margin CLOCK_MARGIN_WORK=$(FAULTS_WORK)/clock_margin \
	  CLOCK_MARGIN_SDC_func=$(FAULTS_WORK)/clock_margin/txd_func.sdc,$(FAULTS_WORK)/clock_margin.log,^clock-margin: FAIL)

# the enable of the DCT_DCT lane's root gate 600 ps late
fault-gate-enables:
	rm -rf $(FAULTS_WORK)/gate_enables
	python3 tests/faults/delay_pin.py constraints/txd_func.sdc $(FAULTS_WORK)/gate_enables/txd_func.sdc u_gate_dct.u_icg/ENA 600
	$(call caught,$(MAKE) --no-print-directory -o $(DEF) -o $(SPEF) gate-enables GATE_ENABLES_SDC=$(FAULTS_WORK)/gate_enables/txd_func.sdc \
	  GATE_ENABLES_REPORT=$(FAULTS_WORK)/gate_enables/gate_enables.rpt,$(FAULTS_WORK)/gate_enables.log,^gate_enables: FAIL)

# the clock of the first input buffer's macro 60 ps late behind its gate
fault-macro-hold:
	rm -rf $(FAULTS_WORK)/macro_hold
	python3 tests/faults/delay_pin.py constraints/txd_func.sdc $(FAULTS_WORK)/macro_hold/txd_func.sdc u_inbuf0.u_macro/clk 60
	$(call caught,$(MAKE) --no-print-directory -o $(DEF) -o $(SPEF) macro-hold MACRO_HOLD_SDC=$(FAULTS_WORK)/macro_hold/txd_func.sdc \
	  MACRO_HOLD_REPORT=$(FAULTS_WORK)/macro_hold/macro_hold.rpt,$(FAULTS_WORK)/macro_hold.log,^macro_hold: FAIL)

# Four tap cells of one N-well taken out of the GDS. The deck's two lines do not mark such a gap, because
# the well's devices still join a cluster that holds ties, so the run reads the deck reports of the last
# clean run of make drc-latchup and the distance survey of the planted GDS must find it.
LATCHUP_FAULT_BOX := 40 60.5 140 61.0

fault-latchup:
	rm -rf $(FAULTS_WORK)/latchup
	mkdir -p $(FAULTS_WORK)/latchup
	$(PYTHON_EXE) scripts/drc_latchup_plant.py $(LATCHUP_GDS) $(FAULTS_WORK)/latchup/txd.gds --tap-cell $(LATCHUP_TAP) \
	  --box $(LATCHUP_FAULT_BOX)
	cp $(BUILD)/drc_latchup/latchup_nmos.lyrdb $(BUILD)/drc_latchup/latchup_pmos.lyrdb $(FAULTS_WORK)/latchup/
	$(call caught,$(PYTHON_EXE) scripts/drc_latchup.py --gds $(FAULTS_WORK)/latchup/txd.gds --def $(LATCHUP_DEF) \
	  --deck $(DRC_DECK) --lef $(GDS_LEFS) --tap-cell $(LATCHUP_TAP) --die $(DRC_DIE) --grid $(DRC_GRID) --work $(FAULTS_WORK)/latchup \
	  --report $(FAULTS_WORK)/latchup/latchup.lyrdb --summary $(FAULTS_WORK)/latchup/latchup.txt --skip-deck,$(FAULTS_WORK)/latchup.log,^drc_latchup: FAULTS)

# release-version on copies of the chapters that give the figures of layout 4.0-h, the 99.9 um die
# and its insertion of 196.5 ps, as the chapters stood at the release commit of 4.0
STALE_WORK := $(FAULTS_WORK)/release_version

fault-release-die:
	@mkdir -p $(STALE_WORK)
	python3 tests/faults/stale_figure.py $(RELEASE_FLOORPLAN) $(STALE_WORK)/floorplan.rst \
	  '^(die +)\d+\.\d+ x \d+\.\d+ um, [\d,]+ um2' '\g<1>159.840 x 99.900 um, 15,968 um2'
	$(call caught,$(MAKE) --no-print-directory release-version RELEASE_FLOORPLAN=$(STALE_WORK)/floorplan.rst,$(STALE_WORK)/die.log,^release_version: mismatch.* gives a die of 159.840 x 99.900 um)

fault-release-insertion:
	@mkdir -p $(STALE_WORK)
	python3 tests/faults/stale_figure.py $(RELEASE_CLOCK_TREE) $(STALE_WORK)/clock_tree_signoff.rst \
	  '(clock pin, is\s+)\d+\.\d ps on clk' '\g<1>196.5 ps on clk'
	$(call caught,$(MAKE) --no-print-directory release-version RELEASE_CLOCK_TREE=$(STALE_WORK)/clock_tree_signoff.rst,$(STALE_WORK)/insertion.log,^release_version: mismatch.* gives an insertion of 196.5 ps on clk)

fault-release-routed:
	@mkdir -p $(STALE_WORK)
	python3 tests/faults/stale_figure.py $(RELEASE_CLOCK_TREE) $(STALE_WORK)/clock_tree_routed.rst \
	  '(after routing it is\s+)\d+\.\d ps, [\d.]+%' '\g<1>196.5 ps, 23.6%'
	$(call caught,$(MAKE) --no-print-directory release-version RELEASE_CLOCK_TREE=$(STALE_WORK)/clock_tree_routed.rst,$(STALE_WORK)/routed.log,^release_version: mismatch.* gives an insertion of 196.5 ps after routing)

release-faults: fault-clock-margin fault-gate-enables fault-macro-hold fault-latchup fault-release-die fault-release-insertion \
  fault-release-routed
