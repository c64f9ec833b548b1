module txd_dct_lane #(
  parameter int P = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_start,
  input  logic [143:0] blk_residual,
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

  output logic         inb_rd,
  output logic         inb_rd_set,
  output logic [7:0]   inb_rd_addr,
  input  logic [63:0]  inb0_rdata,
  input  logic [63:0]  inb1_rdata,

  output logic         keep_valid,
  output logic         keep_set,
  output logic [1:0]   keep_row,
  output logic [31:0]  keep_data,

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

  // step n of a block is the cycle n after its blk_start
  logic [29:0] step;

  assign step[0] = blk_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      step[29:1] <= '0;
    end else begin
      step[29:1] <= step[28:0];
    end
  end

  // block fields, each taken on in time for the step that reads it
  // The even lane's factor and step hold the dc value for the first step of
  // their pass and the ac value after it, so no select sits before the products.
  logic [15:0] fq_even;
  logic [15:0] fq_odd;
  logic [7:0]  rnd;
  logic [11:0] q_even;
  logic [11:0] q_odd;
  logic        chroma;
  logic [5:0]  level_slot;
  logic        level_bank;
  logic        write_bank;
  logic [5:0]  middle_slot;
  logic        fold_bank;
  logic [5:0]  read_slot;
  logic        read_bank;
  logic [5:0]  rec_slot;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      fq_even <= blk_dc_fq;
      fq_odd <= blk_ac_fq;
    end
    if (step[5]) begin
      fq_even <= blk_ac_fq;
      rnd <= blk_rnd;
    end
    if (step[6]) begin
      q_even <= blk_dc_q;
      q_odd <= blk_ac_q;
      chroma <= blk_chroma;
    end
    if (step[7]) begin
      q_even <= blk_ac_q;
    end
    if (step[7]) begin
      level_slot <= blk_slot;
    end
    if (step[11]) begin
      write_bank <= level_bank;
    end
    if (step[15]) begin
      middle_slot <= level_slot;
    end
    if (step[16]) begin
      fold_bank <= write_bank;
    end
    if (step[18]) begin
      read_slot <= middle_slot;
    end
    if (step[19]) begin
      read_bank <= fold_bank;
    end
    if (step[21]) begin
      rec_slot <= read_slot;
    end
  end

  // transpose buffer bank, alternating by block
  always_ff @(posedge clk) begin
    if (rst) begin
      level_bank <= 1'b0;
    end else if (step[7]) begin
      level_bank <= ~level_bank;
    end
  end

  // datapath
  logic signed [13:0] coef_even;
  logic signed [13:0] coef_odd;
  logic [12:0]        magnitude_even;
  logic [12:0]        magnitude_odd;
  logic               negative_even;
  logic               negative_odd;
  logic [15:0]        deq_even;
  logic [15:0]        deq_odd;
  logic               deq_negative_even;
  logic               deq_negative_odd;
  logic signed [15:0] row_sum;
  logic signed [15:0] row_diff;
  logic signed [16:0] column_even_a;
  logic signed [16:0] column_even_b;
  logic signed [16:0] column_odd_a;
  logic signed [16:0] column_odd_b;
  logic               column_subtract;
  logic [63:0]        sample_data;
  logic               rec_pending;

  txd_dct_fwd u_fwd (
    .clk(clk),
    .step(step),
    .residual(blk_residual),
    .coef_even(coef_even),
    .coef_odd(coef_odd)
  );

  txd_dct_quant u_quant (
    .clk(clk),
    .step(step),
    .coef_even(coef_even),
    .coef_odd(coef_odd),
    .fq_even(fq_even),
    .fq_odd(fq_odd),
    .rnd(rnd),
    .rt_index0(rt_index0),
    .rt_index1(rt_index1),
    .rt_cost0(rt_cost0),
    .rt_cost1(rt_cost1),
    .magnitude_even(magnitude_even),
    .magnitude_odd(magnitude_odd),
    .negative_even(negative_even),
    .negative_odd(negative_odd),
    .level_row(lvl_wdata),
    .rate(rate)
  );

  txd_dct_dequant u_dequant (
    .clk(clk),
    .magnitude_even(magnitude_even),
    .magnitude_odd(magnitude_odd),
    .negative_even(negative_even),
    .negative_odd(negative_odd),
    .q_even(q_even),
    .q_odd(q_odd),
    .deq_even(deq_even),
    .deq_odd(deq_odd),
    .deq_negative_even(deq_negative_even),
    .deq_negative_odd(deq_negative_odd)
  );

  txd_dct_inv_row u_inv_row (
    .clk(clk),
    .step(step),
    .deq_even(deq_even),
    .deq_odd(deq_odd),
    .deq_negative_even(deq_negative_even),
    .deq_negative_odd(deq_negative_odd),
    .row_sum(row_sum),
    .row_diff(row_diff)
  );

  txd_dct_inv_col u_inv_col (
    .clk(clk),
    .step(step),
    .row_sum(row_sum),
    .row_diff(row_diff),
    .write_bank(write_bank),
    .fold_bank(fold_bank),
    .read_bank(read_bank),
    .column_even_a(column_even_a),
    .column_even_b(column_even_b),
    .column_odd_a(column_odd_a),
    .column_odd_b(column_odd_b),
    .column_subtract(column_subtract)
  );

  txd_dct_recon u_recon (
    .clk(clk),
    .rst(rst),
    .step(step),
    .column_even_a(column_even_a),
    .column_even_b(column_even_b),
    .column_odd_a(column_odd_a),
    .column_odd_b(column_odd_b),
    .column_subtract(column_subtract),
    .slot(rec_slot),
    .sample_valid(keep_valid),
    .sample_data(sample_data),
    .rec_blocked(rec_blocked),
    .rec_we(rec_we),
    .rec_addr(rec_addr),
    .rec_wdata(rec_wdata),
    .dist_valid(dist_valid),
    .distortion(distortion),
    .pending(rec_pending)
  );

  // rate lookup and result
  assign rt_chroma = chroma;
  assign rate_valid = step[16];

  // level rows in steps 9, 11, 13, 15
  assign lvl_we = step[9] | step[11] | step[13] | step[15];
  assign lvl_addr = {level_slot, step[13] | step[15], step[11] | step[15]};

  // input buffer reads in steps 19, 21, 23, 25, data a step later
  assign inb_rd = step[19] | step[21] | step[23] | step[25];
  assign inb_rd_set = read_slot[0];
  assign inb_rd_addr = {1'b0, read_slot[5:1], step[23] | step[25], step[21] | step[25]};

  assign keep_valid = step[20] | step[22] | step[24] | step[26];
  assign keep_set = read_slot[0];
  assign keep_row = {step[24] | step[26], step[22] | step[26]};
  assign sample_data = keep_set ? inb1_rdata : inb0_rdata;
  assign keep_data = sample_data[31:0];

  assign rate_busy = step[16:0] != '0;
  assign busy = (step[29:1] != '0) | rec_pending;

  // blocks start at least 8 cycles apart
  assert property (@(posedge clk) disable iff (rst) blk_start |-> step[7:1] == '0);

endmodule
