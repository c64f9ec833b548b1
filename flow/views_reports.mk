REPORTS := $(BUILD)/reports
REPORT_THREADS := 2
SIGNOFF_POWER := build/signoff/power
SIGNOFF_REPORT ?= $(SIGNOFF_POWER)/report.json
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: view-reports

# sign-off's power check alone on the final layout, ahead of the whole run, whose rebuilt check
# compares the power report that quotes it
$(SIGNOFF_POWER)/report.json: $(BUILD)/final/txd.def $(BUILD)/final/txd.v $(BUILD)/final/txd.spef $(SIGNOFF_CONFIG) $(BENCH_FILES) tests/cases/workload.hex \
  signoff/txd_bumps.toml
	@mkdir -p $(REPORTS)
	signoff run $(SIGNOFF_CONFIG) --only power --out $(SIGNOFF_POWER) > $(REPORTS)/signoff_power.log 2>&1 \
	  || (tail -20 $(REPORTS)/signoff_power.log; false)

# power at TT of the routed layout in the testbench's idle and workload windows, beside sign-off's figure
# a missing sign-off report is left to the script, which then fails with a message that names it
POWER_REPORT_INPUTS := $(BUILD)/final/txd.v $(BUILD)/final/txd.def $(BUILD)/final/txd.spef $(SIM_MODELS) \
  $(BENCH_FILES) tests/cases/workload.hex tests/cases/tables.hex tests/netlist/power_dump_tb.sv \
  scripts/power_report.py scripts/power_runs.py scripts/power_split.tcl scripts/idle_power.tcl scripts/vt_mix.py \
  flow/config.tcl flow/rc.tcl constraints/txd_func.sdc design.json $(SIGNOFF_CONFIG) signoff/txd_1200.limits.toml \
  $(SIGNOFF_REPORT)

$(VIEWS)/txd_power.rpt: $(POWER_REPORT_INPUTS)
	@mkdir -p $(@D)
	python3 scripts/power_report.py --netlist $(BUILD)/final/txd.v --def $(BUILD)/final/txd.def \
	  --spef $(BUILD)/final/txd.spef $(addprefix --models ,$(SIM_MODELS)) --sim "$(NETLIST_SIM)" --pnr "$(PNR_RUN)" \
	  --threads $(REPORT_THREADS) --work $(REPORTS)/power --signoff-report $(SIGNOFF_REPORT) --signoff-config $(SIGNOFF_CONFIG) --out $@

# scan chains traced in the final netlist, with their lengths confirmed by the scan shift simulation
$(REPORTS)/scan/shift.txt: $(BUILD)/final/txd.v $(SIM_MODELS) tests/netlist/scan_shift_tb.sv scripts/scan_shift.py \
  scripts/vt_mix.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py --netlist $(BUILD)/final/txd.v $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(addprefix --models ,$(SIM_MODELS)) --sim "$(NETLIST_SIM)" --work $(@D) > $@.new || (cat $@.new; false)
	mv $@.new $@

$(VIEWS)/txd_scan.def $(VIEWS)/txd_scan.txt &: $(REPORTS)/scan/shift.txt $(BUILD)/final/txd.v $(BUILD)/final/txd.def \
  scripts/scan_description.py scripts/scan_shift.py scripts/vt_mix.py design.json
	@mkdir -p $(@D)
	python3 scripts/scan_description.py --netlist $(BUILD)/final/txd.v --def $(BUILD)/final/txd.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --shift-report $(REPORTS)/scan/shift.txt \
	  --out-def $(VIEWS)/txd_scan.def --out-text $(VIEWS)/txd_scan.txt

VIEW_REPORTS := $(VIEWS)/txd_power.rpt $(VIEWS)/txd_scan.def $(VIEWS)/txd_scan.txt

view-reports: $(VIEW_REPORTS)
