# tool commands of the flow; the Makefile and the flow scripts use only these names

# the kit as installed with the layout tool; the flow's scripts read it from the environment
KIT_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export KIT_DIR

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# synthesis: script, output folder, threads, sources
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# one unit synthesized alone without constraints: output folder, threads, module, sources
UNIT_SYNTH_RUN = $(SYNTH) tools/unit_sizes.tcl

# layout: OpenROAD command line and Tcl, steps of its own in the hooks
PNR_RUN = $(PNR) -exit
FLOW_HOOKS := tools/hooks

# first line of every file that the layout tool writes, naming the tool and its version
PNR_STAMP := generated-by: $(PNR)

# equivalence: reference from the RTL, job file and proof, in one script
EQUIV_SCRIPT := tools/equivalence.tcl
EQUIV_RUN = tclsh $(EQUIV_SCRIPT)

# four-state simulation of a netlist with zero cell delays, one thread
NETLIST_SIM = $(SIM) sim -nospecify --threads 1 --build-threads 1

# four-state simulation of the RTL with the testbench
RTL_SIM = $(SIM) sim
