include = ["signoff/txd_1200.limits.toml", "$step/bumps.toml"]
name = "txd-trial"
design = "$step/design.json"

# a stepping of the layout of the 1,200 MHz grade
# clk and axi_clk come from one divider on the chip, with axi_clk rising on every other clk edge, and
# the constraints time the paths between them at one clk period
related_clocks = [["axi_clk", "clk"]]

# the base is a routed layout of this checkout and the stepping is built beside it by make trial;
# another pair is judged with -D base=FOLDER -D step=FOLDER, another version byte with -D version=HH
# and its pin moves with -D patch=FILE
[vars]
base = "build/txd"
step = "build/trial"
version = "cf"
patch = "flow/eco/trial_4_0.txt"

# the stepping's reference netlist is the base's synthesis with the patch's pin moves
[files]
synth = "$step/synth/txd.v"
def = "$step/final/txd.def"
gds = "$step/final/txd.gds"

# a trial stepping of the version byte moves one pin a bit onto the other tie net of the bit; the router
# reaches the new pins on M2 and M3 with vias V1 and V2, whose lower shapes lie on M1, so the layers
# named here, which must not change, are those above
[frozen]
start = "$base/final/txd.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the version byte is set by the tie cells of each bit with wire on M2 and M3 and vias V1 and V2 alone; M1 may change only inside cell pins under new V1 vias, which the layer comparison of make trial-layers holds"

[[mode]]
name = "func"
sdc = ["constraints/txd_func.sdc"]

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

# every bench run of the stepping's design file carries its version byte
[power]
workload = "test=workload,version=$version"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words at word addresses, and the byte-address bits 1:0 are ignored as the register interface specifies"

# the trial writes no hand-off views, which are the release's, so it has no rebuilt entries and no
# faults in the views

# own checks, each fed one bad input in the stepping's netlist
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py $step/final/txd.v"
command = "make check-scan NETLIST=$step/final/txd.v CHECKS_BUILD=$step/checks"
says = "scan flops are on no chain"
needs = ["$step/final/txd.v", "$step/checks/models/asap7_cells.v"]

[[fault]]
name = "valid_without_reset"
build = "python3 tests/faults/hold_reset.py $step/final/txd.v 'u_output.rec_valid_q$_DFF_P_'"
command = "make check-reset NETLIST=$step/final/txd.v CHECKS_BUILD=$step/checks"
says = "rec_valid unknown in"
needs = ["$step/final/txd.v", "$step/checks/models/asap7_cells.v"]

[[fault]]
name = "clock_gate_open"
build = "python3 tests/faults/open_clock_gate.py $step/final/txd.v u_gate_dct.u_icg"
command = "make check-idle-power NETLIST=$step/final/txd.v DEF=$step/final/txd.def SPEF=$step/final/txd.spef CHECKS_BUILD=$step/checks"
says = "idle_power: FAIL"
needs = ["$step/final/txd.v", "$step/final/txd.def", "$step/final/txd.spef", "$step/checks/models/asap7_cells.v"]
release = true

[[fault]]
name = "slvt_over_cap"
build = "python3 tests/faults/raise_slvt.py $step/final/txd.v 30"
command = "make check-vt NETLIST=$step/final/txd.v"
says = "is over 25%"
needs = ["$step/final/txd.v"]

# the floorplan and scan check reads the base's floorplan and placement, which the stepping ships;
# -o keeps make from placing the base again
[[fault]]
name = "pin_off_edge"
build = "python3 tests/faults/move_pin.py $base/place/txd.def ec_valid west"
command = "make -o $base/place/txd.def check-floorplan START_DEF=$base/floorplan/txd.def CHECK_DEF=$base/place/txd.def"
says = "off: ec_valid (east)"
needs = ["$base/floorplan/txd.def", "$base/place/txd.def"]

# one spare of each kind misconnected, against the base's spare list with the patch's moved pins
[[fault]]
name = "spares_misconnected"
build = "python3 tests/faults/damage_spares.py $step/final/txd.v $base/place/spares.txt u_dct"
command = "make check-spares NETLIST=$step/final/txd.v DEF=$step/final/txd.def SPARES_LIST=$base/place/spares.txt SPARES_PATCH=$patch"
says = "in the kinds clock_gate, flop, nand, reset"
needs = ["$step/final/txd.v", "$step/final/txd.def", "$base/place/spares.txt"]

# the same stale read in the reference netlist, which sign-off's gate-level runs read
[[fault]]
name = "sram_read_gatesim"
build = "python3 tests/faults/drop_sram_read.py $step/synth/txd.v u_rec_dct"
fails = "gatesim"

# The check gives the testbench no version byte, so it runs tests that never read the ID register
# and between them still see a read expire in every macro.
[[fault]]
name = "sram_read_dropped"
build = "python3 tests/faults/drop_sram_read.py $step/final/txd.v u_rec_dct"
command = "make check-sram-reads NETLIST=$step/final/txd.v CHECKS_BUILD=$step/checks SRAM_READ_RUNS='+test=workload +test=backpressure +test=types'"
says = "unknown output beats"
needs = ["$step/final/txd.v", "$step/checks/models/asap7_cells.v"]
