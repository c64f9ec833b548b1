module txd_output (
  input  logic         clk,
  input  logic         rst,

  input  logic         dec_valid,
  input  logic [1:0]   dec_type,
  input  logic [5:0]   dec_slot,
  input  logic [3:0]   dec_ctx,

  input  logic         keep_valid,
  input  logic         keep_set,
  input  logic [1:0]   keep_row,
  input  logic [31:0]  keep_data,

  output logic         rec_dct_rd,
  output logic         rec_idtx_rd,
  output logic [7:0]   rec_rd_addr,
  input  logic [31:0]  rec_dct_rdata,
  input  logic [31:0]  rec_idtx_rdata,

  input  logic         lvl_dct_busy,
  input  logic         lvl_idtx_busy,
  input  logic         lvl_wht_busy,
  output logic         lvl_dct_rd,
  output logic         lvl_idtx_rd,
  output logic         lvl_wht_rd,
  output logic [7:0]   lvl_rd_addr,
  input  logic [63:0]  lvl_dct_rdata,
  input  logic [63:0]  lvl_idtx_rdata,
  input  logic [63:0]  lvl_wht_rdata,

  output logic         rec_valid,
  output logic [31:0]  rec_data,
  output logic         rec_first,
  output logic [3:0]   rec_ctx,

  output logic         ec_valid,
  input  logic         ec_ready,
  output logic [63:0]  ec_data,
  output logic [1:0]   ec_type,
  output logic [3:0]   ec_ctx,
  output logic         ec_first,
  output logic         ec_last,

  output logic         slot_release,
  output logic         busy
);
endmodule
