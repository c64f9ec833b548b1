include = ["signoff/txd.limits.toml", "signoff/txd_bumps.toml"]
design = "design.json"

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
