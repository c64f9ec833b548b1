module txd_select (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_start,
  input  logic [5:0]   blk_slot,
  input  logic [3:0]   blk_ctx,
  input  logic [23:0]  blk_lambda,
  input  logic [2:0]   blk_eligible,

  input  logic         dct_rate_valid,
  input  logic [12:0]  dct_rate,
  input  logic         dct_dist_valid,
  input  logic [19:0]  dct_dist,
  input  logic         idtx_rate_valid,
  input  logic [12:0]  idtx_rate,
  input  logic         idtx_dist_valid,
  input  logic [19:0]  idtx_dist,
  input  logic         wht_rate_valid,
  input  logic [12:0]  wht_rate,

  output logic         dec_valid,
  output logic [1:0]   dec_type,
  output logic [5:0]   dec_slot,
  output logic [3:0]   dec_ctx,

  input  logic         proto_error,
  input  logic [4:0]   count_clear,
  output logic [31:0]  count_dct,
  output logic [31:0]  count_idtx,
  output logic [31:0]  count_wht,
  output logic [31:0]  count_none,
  output logic [31:0]  count_proto,
  output logic         busy
);
endmodule
