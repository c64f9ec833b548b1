module txd_dct_fwd (
  input  logic               clk,
  input  logic [29:0]        step,
  input  logic [143:0]       residual,
  output logic signed [13:0] coef_even,
  output logic signed [13:0] coef_odd
);

  logic signed [8:0] sample [16];

  for (genvar i = 0; i < 16; i++) begin : g_sample
    assign sample[i] = signed'(residual[9 * i +: 9]);
  end

  // column pass, steps 0 to 7: row r of columns 2h and 2h + 1 in step 2r + h
  // The row and half of the next step are registered, so the selects come from flops.
  logic [1:0]         column_row;
  logic               column_half;
  logic signed [10:0] column_major [2];
  logic signed [9:0]  column_minor [2];
  logic               column_odd;
  logic signed [12:0] column_result [2];

  always_ff @(posedge clk) begin
    column_half <= step[0] | step[2] | step[4] | step[6];
    column_row[0] <= step[1] | step[2] | step[5] | step[6];
    column_row[1] <= step[3] | step[4] | step[5] | step[6];
  end

  always_ff @(posedge clk) begin
    column_odd <= column_row[0];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_column
    logic signed [8:0]  a0;
    logic signed [8:0]  a1;
    logic signed [8:0]  a2;
    logic signed [8:0]  a3;
    logic signed [9:0]  sum_outer;
    logic signed [9:0]  sum_inner;
    logic signed [9:0]  diff_outer;
    logic signed [9:0]  diff_inner;
    logic signed [9:0]  diff_reverse;
    logic signed [10:0] even_value;
    logic signed [9:0]  odd_major;
    logic signed [9:0]  odd_minor;
    logic signed [12:0] even_result;
    logic signed [12:0] odd_result;

    assign a0 = column_half ? sample[2 + lane] : sample[lane];
    assign a1 = column_half ? sample[6 + lane] : sample[4 + lane];
    assign a2 = column_half ? sample[10 + lane] : sample[8 + lane];
    assign a3 = column_half ? sample[14 + lane] : sample[12 + lane];

    assign sum_outer = a0 + a3;
    assign sum_inner = a1 + a2;
    assign diff_outer = a0 - a3;
    assign diff_inner = a1 - a2;
    assign diff_reverse = a2 - a1;

    assign even_value = column_row[1] ? sum_outer - sum_inner : sum_outer + sum_inner;
    assign odd_major = column_row[1] ? diff_outer : diff_inner;
    assign odd_minor = column_row[1] ? diff_reverse : diff_outer;

    always_ff @(posedge clk) begin
      column_major[lane] <= column_row[0] ? 11'(odd_major) : even_value;
      column_minor[lane] <= odd_minor;
    end

    // the residual scale of 4 is folded into the rounding shift
    txd_dct_scale #(
      .WIDTH(11),
      .SHIFT(10),
      .RESULT_WIDTH(13)
    ) u_even (
      .value(column_major[lane]),
      .result(even_result)
    );

    txd_dct_rotate #(
      .WIDTH(10),
      .SHIFT(10),
      .RESULT_WIDTH(13)
    ) u_odd (
      .major(column_major[lane][9:0]),
      .minor(column_minor[lane]),
      .negate(1'b0),
      .result(odd_result)
    );

    always_ff @(posedge clk) begin
      column_result[lane] <= column_odd ? odd_result : even_result;
    end
  end

  // row butterfly, when the second half of a row arrives in steps 3, 5, 7, 9
  // The operands of both products of a row are loaded at once and swapped for the second.
  logic signed [12:0] held [2];
  logic signed [13:0] sum_outer;
  logic signed [13:0] sum_inner;
  logic signed [13:0] diff_outer;
  logic signed [13:0] diff_inner;
  logic               butterfly;
  logic signed [14:0] even_now;
  logic signed [14:0] even_next;
  logic signed [13:0] odd_major;
  logic signed [13:0] odd_minor;
  logic               odd_negate;

  always_ff @(posedge clk) begin
    held[0] <= column_result[0];
    held[1] <= column_result[1];
  end

  assign sum_outer = held[0] + column_result[1];
  assign sum_inner = held[1] + column_result[0];
  assign diff_outer = held[0] - column_result[1];
  assign diff_inner = held[1] - column_result[0];
  assign butterfly = step[3] | step[5] | step[7] | step[9];

  // coef 0 and 1 first, then coef 2 and 3
  always_ff @(posedge clk) begin
    if (butterfly) begin
      even_now <= sum_outer + sum_inner;
      even_next <= sum_outer - sum_inner;
      odd_major <= diff_inner;
      odd_minor <= diff_outer;
    end else begin
      even_now <= even_next;
      odd_major <= odd_minor;
      odd_minor <= odd_major;
    end
    odd_negate <= ~butterfly;
  end

  logic signed [13:0] even_result;
  logic signed [13:0] odd_result;

  txd_dct_scale #(
    .WIDTH(15),
    .SHIFT(12),
    .RESULT_WIDTH(14)
  ) u_row_even (
    .value(even_now),
    .result(even_result)
  );

  txd_dct_rotate #(
    .WIDTH(14),
    .SHIFT(12),
    .RESULT_WIDTH(14)
  ) u_row_odd (
    .major(odd_major),
    .minor(odd_minor),
    .negate(odd_negate),
    .result(odd_result)
  );

  always_ff @(posedge clk) begin
    coef_even <= even_result;
    coef_odd <= odd_result;
  end

endmodule
