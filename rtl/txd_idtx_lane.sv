module txd_idtx_lane #(
  parameter int P = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_start,
  input  logic [143:0] blk_residual,
  input  logic [127:0] blk_source,
  input  logic [127:0] blk_pred,
  input  logic [5:0]   blk_slot,
  input  logic         blk_chroma,
  input  logic [11:0]  blk_dc_q,
  input  logic [11:0]  blk_ac_q,
  input  logic [15:0]  blk_dc_fq,
  input  logic [15:0]  blk_ac_fq,
  input  logic [7:0]   blk_rnd,

  output logic         rt_chroma,
  output logic [3:0]   rt_index0,
  output logic [3:0]   rt_index1,
  input  logic [7:0]   rt_cost0,
  input  logic [7:0]   rt_cost1,

  output logic         lvl_we,
  output logic [7:0]   lvl_addr,
  output logic [63:0]  lvl_wdata,

  input  logic         rec_blocked,
  output logic         rec_we,
  output logic [7:0]   rec_addr,
  output logic [31:0]  rec_wdata,

  output logic         rate_valid,
  output logic [12:0]  rate,
  output logic         dist_valid,
  output logic [19:0]  distortion,
  output logic         rate_busy,
  output logic         busy
);
endmodule
