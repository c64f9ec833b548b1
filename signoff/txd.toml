include = ["signoff/txd.limits.toml", "signoff/txd_bumps.toml"]
design = "design.json"

# clk and axi_clk come from one divider on the chip, with axi_clk rising on every other
# clk edge, and the constraints time the paths between them at 1 ns
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/txd/synth/txd.v"
def = "build/txd/final/txd.def"
gds = "build/txd/final/txd.gds"

[[mode]]
name = "func"
sdc = ["constraints/txd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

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

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words at word addresses, and the byte-address bits 1:0 are ignored as the register interface specifies"
