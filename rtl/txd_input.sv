module txd_input #(
  parameter int P = 2
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [63:0]  in_data,
  input  logic [95:0]  in_desc,

  input  logic         run,
  input  logic [2:0]   type_enable,
  input  logic         tbl_req,
  output logic         tbl_grant,
  input  logic [2:0]   rate_busy,

  output logic         blk_start_next,
  output logic         blk_start,
  output logic [143:0] blk_residual,
  output logic [127:0] blk_source,
  output logic [127:0] blk_pred,
  output logic [5:0]   blk_slot,
  output logic [3:0]   blk_ctx,
  output logic         blk_chroma,
  output logic [11:0]  blk_dc_q,
  output logic [11:0]  blk_ac_q,
  output logic [15:0]  blk_dc_fq,
  output logic [15:0]  blk_ac_fq,
  output logic [7:0]   blk_rnd,
  output logic [23:0]  blk_lambda,
  output logic [2:0]   blk_eligible,

  output logic         inb0_ce,
  output logic         inb0_we,
  output logic [7:0]   inb0_addr,
  output logic [63:0]  inb0_wdata,
  output logic         inb1_ce,
  output logic         inb1_we,
  output logic [7:0]   inb1_addr,
  output logic [63:0]  inb1_wdata,
  input  logic         inb_rd,
  input  logic         inb_rd_set,
  input  logic [7:0]   inb_rd_addr,

  input  logic         slot_release,

  output logic [6:0]   slots_used,
  output logic         stopped,
  output logic         proto_error,
  output logic         capture_valid,
  output logic         busy
);
endmodule
