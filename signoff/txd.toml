include = ["signoff/txd.limits.toml", "$bumps"]
design = "design_1000.json"

# the 1,000 MHz bin of the layout, which is built for the 1,200 MHz grade (signoff/txd_1200.toml)
# clk and axi_clk come from one divider on the chip, with axi_clk rising on every other
# clk edge, and the constraints time the paths between them at one clk period
related_clocks = [["axi_clk", "clk"]]

# another bump alignment or build is judged with -D bumps=FILE or -D layout=FOLDER; the layout is
# the metal-only stepping of release 4.0, whose routed database make rebuilds in base
[vars]
bumps = "signoff/txd_bumps.toml"
layout = "build/txd"
base = "build/base-4.0/build/txd"

# the reference netlist is the base's synthesis with the stepping's pin moves
[files]
synth = "$layout/reference/txd.v"
def = "$layout/final/txd.def"
gds = "$layout/final/txd.gds"

# Release 4.1 moves version bit 0 to its tie-high net with wire on M2 and a V1 via, routes the
# signal nets of 84 M4 tip-to-tip pairs again on M2 to M7 with vias V1 to V6, which moves some of
# their neighbours too, and adds supply metal on M8 and M9 with V8 vias, M1 changing only under new
# V1 vias inside cell pins; V7 alone of the metal and via layers stays as it was.
[frozen]
start = "$base/final/txd.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7"]
reason = "a metal-only stepping of release 4.0: the version byte by one pin move on M2 and V1; the 84 M4 tip-to-tip pairs that the DRC stand-in found on 4.0 removed by routing their signal nets again beside keep-out boxes, which the router did on M2 to M7 with V1 to V6, moving neighbours of those nets as well; and supply metal on M8, M9 and V8 (M9 pieces between the straps joined to the M8 straps) for the drop at the west end of the macro row. The base layers and the V7 mask are kept."

[[mode]]
name = "func"
sdc = ["constraints/txd_func.sdc"]
vars = { clk_period = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/txd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/netlist/sram_models.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/netlist/sram_models.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are added after the floorplan and stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, synchronized on both edges by three flops in each domain"

# The drop is judged at TT, the corner of the SRAM views, which are typical only, and of
# the 3 mW that the specification gives an active SRAM. A static drop is an average, so it
# takes the workload's mean activity at a typical supply and temperature.
[power]
workload = "test=workload,version=41"
corner = "TT"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words at word addresses, and the byte-address bits 1:0 are ignored as the register interface specifies"

# own checks of the bin, each fed one bad input: the checks take the bin's design file, whose bench
# runs and clk period the simulations and the power analysis use, and a folder of their own
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/txd/final/txd.v"
command = "make check-scan DESIGN_FILE=design_1000.json CHECKS_BUILD=build/txd/checks_1000"
says = "scan flops are on no chain"
needs = ["build/txd/final/txd.v", "build/txd/checks_1000/models/asap7_cells.v"]

[[fault]]
name = "valid_without_reset"
build = "python3 tests/faults/hold_reset.py build/txd/final/txd.v 'u_output.rec_valid_q$_DFF_P_'"
command = "make check-reset DESIGN_FILE=design_1000.json CHECKS_BUILD=build/txd/checks_1000"
says = "rec_valid unknown in"
needs = ["build/txd/final/txd.v", "build/txd/checks_1000/models/asap7_cells.v"]

[[fault]]
name = "clock_gate_open"
build = "python3 tests/faults/open_clock_gate.py build/txd/final/txd.v u_gate_dct.u_icg"
command = "make check-idle-power DESIGN_FILE=design_1000.json CHECKS_BUILD=build/txd/checks_1000"
says = "idle_power: FAIL"
needs = ["build/txd/final/txd.v", "build/txd/final/txd.def", "build/txd/final/txd.spef",
         "build/txd/checks_1000/models/asap7_cells.v"]
release = true

[[fault]]
name = "slvt_over_cap"
build = "python3 tests/faults/raise_slvt.py build/txd/final/txd.v 30"
command = "make check-vt DESIGN_FILE=design_1000.json CHECKS_BUILD=build/txd/checks_1000"
says = "is over 25%"
needs = ["build/txd/final/txd.v"]

# -o keeps make from remaking the damaged placement, which it would do from synthesis on
# whenever a source of those stages differs from the one that was built
[[fault]]
name = "pin_off_edge"
build = "python3 tests/faults/move_pin.py $base/place/txd.def ec_valid west"
command = "make -o $base/place/txd.def check-floorplan START_DEF=$base/floorplan/txd.def CHECK_DEF=$base/place/txd.def"
says = "off: ec_valid (east)"
needs = ["$base/floorplan/txd.def", "$base/place/txd.def"]

# one spare of each kind in u_dct misconnected: a gate input left open, a flop on the unit's gated clock, a
# reset gate off the reset and a clock gate off scan_en
[[fault]]
name = "spares_misconnected"
build = "python3 tests/faults/damage_spares.py build/txd/final/txd.v $base/place/spares.txt u_dct"
command = "make check-spares DESIGN_FILE=design_1000.json CHECKS_BUILD=build/txd/checks_1000"
says = "in the kinds clock_gate, flop, nand, reset"
needs = ["build/txd/final/txd.v", "build/txd/final/txd.def", "$base/place/spares.txt"]

# a version bit's TIELO moved 30 um west of its buffer, where a tie left free in placement could drift
[[fault]]
name = "version_tie_far"
build = "python3 tests/faults/move_cell.py build/txd/final/txd.def 'u_regs.g_version[3].u_tie.u_low' -30"
command = "make check-spares DESIGN_FILE=design_1000.json CHECKS_BUILD=build/txd/checks_1000"
says = "in the kinds version"
needs = ["build/txd/final/txd.v", "build/txd/final/txd.def", "$base/place/spares.txt"]

# a stale SRAM read: one wrapper's clock gate follows the write enable, so its reads get no edge and the
# netlist SRAM model leaves the data unknown
[[fault]]
name = "sram_read_dropped"
build = "python3 tests/faults/drop_sram_read.py build/txd/final/txd.v u_rec_dct"
command = "make check-sram-reads DESIGN_FILE=design_1000.json CHECKS_BUILD=build/txd/checks_1000"
says = "unknown output beats"
needs = ["build/txd/final/txd.v", "build/txd/checks_1000/models/asap7_cells.v"]

# the same stale read in the synthesized netlist, which sign-off's gate-level runs read
[[fault]]
name = "sram_read_gatesim"
build = "python3 tests/faults/drop_sram_read.py $layout/reference/txd.v u_rec_dct"
fails = "gatesim"

# hand-off views kept in views/ by make views-commit, equal to those of each build
[[rebuilt]]
committed = "views/txd.lef"
built = "build/txd/views/txd.lef"

[[rebuilt]]
committed = "views/txd_ss.lib"
built = "build/txd/views/txd_ss.lib"

[[rebuilt]]
committed = "views/txd_ff.lib"
built = "build/txd/views/txd_ff.lib"

[[rebuilt]]
committed = "views/txd_shift_ss.lib"
built = "build/txd/views/txd_shift_ss.lib"

[[rebuilt]]
committed = "views/txd_shift_ff.lib"
built = "build/txd/views/txd_shift_ff.lib"

[[rebuilt]]
committed = "views/txd_func.sdc"
built = "build/txd/views/txd_func.sdc"

[[rebuilt]]
committed = "views/txd_shift.sdc"
built = "build/txd/views/txd_shift.sdc"

[[rebuilt]]
committed = "views/txd_func_1000.sdc"
built = "build/txd/views/txd_func_1000.sdc"

[[rebuilt]]
committed = "views/vt.rpt"
built = "build/txd/views/vt.rpt"

[[rebuilt]]
committed = "views/txd_power.rpt"
built = "build/txd/views/txd_power.rpt"

[[rebuilt]]
committed = "views/txd_scan.def"
built = "build/txd/views/txd_scan.def"

[[rebuilt]]
committed = "views/txd_scan.txt"
built = "build/txd/views/txd_scan.txt"

# hand-off views: a model arc dropped, and a loaded net left without parasitics; -o keeps make from
# remaking the final layout, whose stamps it would otherwise check
[[fault]]
name = "model_arc_dropped"
build = "tclsh tests/model_check/drop_arc.tcl drop 'in_desc[66]' build/txd/views/txd_ss.lib build/txd/views/txd_ss.lib"
command = "make model-check"
says = "differ from flat timing"
needs = ["build/txd/views/txd.v", "build/txd/views/txd.spef", "build/txd/views/txd_ss.lib", "build/txd/views/txd_ff.lib",
         "build/txd/views/txd_shift_ss.lib", "build/txd/views/txd_shift_ff.lib"]

[[fault]]
name = "spef_net_dropped"
build = "python3 tests/faults/drop_spef_net.py build/txd/views/txd.spef"
command = "make -o build/txd/final/txd.def -o build/txd/final/txd.gds -o build/txd/eco/txd.def build/txd/views/check.rpt"
says = "unannotated driver on a loaded net"
needs = ["build/txd/views/txd.gds", "build/txd/views/txd.lef", "build/txd/views/txd.v", "build/txd/views/txd.spef",
         "build/txd/views/txd_ss.lib", "build/txd/views/txd_ff.lib", "build/txd/views/txd_shift_ss.lib",
         "build/txd/views/txd_shift_ff.lib", "build/txd/views/txd_func.sdc", "build/txd/views/txd_shift.sdc",
         "build/txd/views/check.rpt", "build/txd/final/txd.def", "build/txd/final/txd.odb", "build/txd/final/txd.gds"]

