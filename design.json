{
  "top": "txd",
  "files": [
    "rtl/txd_pkg.sv",
    "rtl/txd_reset_sync.sv",
    "rtl/txd_clock_gate.sv",
    "rtl/txd_tie.sv",
    "rtl/txd_sram_256x64.sv",
    "rtl/txd_sram_256x32.sv",
    "rtl/txd_rate_table.sv",
    "rtl/txd_input.sv",
    "rtl/txd_dct_scale.sv",
    "rtl/txd_dct_rotate.sv",
    "rtl/txd_dct_fwd.sv",
    "rtl/txd_dct_quant.sv",
    "rtl/txd_dct_dequant.sv",
    "rtl/txd_dct_inv_row.sv",
    "rtl/txd_dct_inv_col.sv",
    "rtl/txd_dct_recon.sv",
    "rtl/txd_dct_lane.sv",
    "rtl/txd_idtx_lane.sv",
    "rtl/txd_wht_lane.sv",
    "rtl/txd_select.sv",
    "rtl/txd_output.sv",
    "rtl/txd_regs.sv",
    "rtl/txd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "axi_clk", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "txd_tb",
    "files": ["tb/txd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +version=41", "+test=idle +version=41", "+test=burst +version=41", "+test=backpressure +version=41",
                 "+test=core_reset +version=41", "+test=axi_reset +version=41", "+test=resets +version=41", "+test=regs +version=41",
                 "+test=tables +version=41", "+test=types +version=41", "+test=errors +version=41", "+test=random +seed=7 +version=41"]
  },
  "spec": "doc/plan.rst",
  "model": "model/txd_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/txd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
