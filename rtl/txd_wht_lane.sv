module txd_wht_lane #(
  parameter int P = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_start,
  input  logic [143:0] blk_residual,
  input  logic [5:0]   blk_slot,
  input  logic         blk_chroma,

  output logic         rt_chroma,
  output logic [3:0]   rt_index0,
  output logic [3:0]   rt_index1,
  input  logic [7:0]   rt_cost0,
  input  logic [7:0]   rt_cost1,

  output logic         lvl_we,
  output logic [7:0]   lvl_addr,
  output logic [63:0]  lvl_wdata,

  output logic         rate_valid,
  output logic [12:0]  rate,
  output logic         rate_busy,
  output logic         busy
);
endmodule
