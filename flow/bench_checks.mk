# testbench runs on the RTL in the four-state simulator, where an unknown output bit fails the
# scoreboard; PLANT=rec_data, ec_data or axi_rdata runs the workload alone with bit 0 of that output
# forced unknown over one beat, and the target must then fail
BENCH_FOUR_STATE = python3 tb/four_state_runs.py $(addprefix --models ,$(SIM_MODELS)) --sim "$(NETLIST_SIM)" \
  --design $(DESIGN_FILE) --work $(BUILD)/bench_four_state$(if $(PLANT),_$(PLANT)) $(if $(PLANT),--plant $(PLANT))

.PHONY: bench-four-state
bench-four-state: $(CELL_MODELS)
	$(BENCH_FOUR_STATE)

# all three plants, each of which must fail with the scoreboard's line for its output, and the
# workload run without a plant, which must pass, with the bench runs and clk period of the
# configuration's design file; BENCH_COPY= runs a copy of the testbench instead
UNKNOWN_PLANTS_CHECK = python3 tb/four_state_runs.py $(addprefix --models ,$(SIM_MODELS)) --sim "$(NETLIST_SIM)" \
  --design $(DESIGN_FILE) --work $(CHECKS_BUILD)/unknown_plants --plants $(if $(BENCH_COPY),--bench $(BENCH_COPY))

.PHONY: check-unknown-plants
check-unknown-plants: $(CELL_MODELS)
	$(UNKNOWN_PLANTS_CHECK)
