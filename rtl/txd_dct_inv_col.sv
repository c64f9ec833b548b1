module txd_dct_inv_col (
  input  logic               clk,
  input  logic [29:0]        step,
  input  logic signed [15:0] row_sum,
  input  logic signed [15:0] row_diff,
  input  logic               write_bank,
  input  logic               fold_bank,
  input  logic               read_bank,

  output logic signed [16:0] column_even_a,
  output logic signed [16:0] column_even_b,
  output logic signed [16:0] column_odd_a,
  output logic signed [16:0] column_odd_b,
  output logic               column_subtract
);

  // transpose buffer, one bank per block parity
  // Rows 0 and 2 are replaced by v0 + v2 and v0 - v2 before the column pass.
  logic signed [16:0] even_sum [2][4];
  logic signed [16:0] even_diff [2][4];
  logic signed [15:0] row1 [2][4];
  logic signed [15:0] row3 [2][4];

  // column fold, one column a step in steps 17 to 20, order 0, 1, 3, 2
  logic               fold;
  logic [1:0]         fold_column;
  logic signed [16:0] fold_v0;
  logic signed [16:0] fold_v2;
  logic signed [16:0] fold_sum;
  logic signed [16:0] fold_diff;

  assign fold = step[17] | step[18] | step[19] | step[20];
  assign fold_column = {step[19] | step[20], step[18] | step[19]};
  assign fold_v0 = even_sum[fold_bank][fold_column];
  assign fold_v2 = even_diff[fold_bank][fold_column];
  assign fold_sum = fold_v0 + fold_v2;
  assign fold_diff = fold_v0 - fold_v2;

  // row r reaches columns 0 and 3 in step 12 + 2r and columns 1 and 2 a step later
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar column = 0; column < 4; column++) begin : g_column
      localparam int LATE = (column == 1 || column == 2) ? 1 : 0;

      logic               take;
      logic               folding;
      logic signed [15:0] value;

      assign take = (write_bank == 1'(bank));
      assign folding = fold && fold_bank == 1'(bank) && fold_column == 2'(column);
      assign value = (column < 2) ? row_sum : row_diff;

      always_ff @(posedge clk) begin
        if (take && step[12 + LATE]) begin
          even_sum[bank][column] <= 17'(value);
        end else if (folding) begin
          even_sum[bank][column] <= fold_sum;
        end
        if (take && step[14 + LATE]) begin
          row1[bank][column] <= value;
        end
        if (take && step[16 + LATE]) begin
          even_diff[bank][column] <= 17'(value);
        end else if (folding) begin
          even_diff[bank][column] <= fold_diff;
        end
        if (take && step[18 + LATE]) begin
          row3[bank][column] <= value;
        end
      end
    end
  end

  // column pass, steps 20 to 27: output row r of columns 2h and 2h + 1 in step 20 + 2r + h
  // Rows 0 and 3 take b0 and b3, rows 1 and 2 take b1 and b2. The selects of
  // the next step are registered.
  logic half;
  logic outer;

  always_ff @(posedge clk) begin
    half <= step[20] | step[22] | step[24] | step[26];
    outer <= step[19] | step[20] | step[25] | step[26];
    column_subtract <= step[24] | step[25] | step[26] | step[27];
  end

  logic signed [16:0] column_even [2];
  logic signed [16:0] column_odd [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]         column;
    logic signed [16:0] fold_value;
    logic signed [15:0] v1;
    logic signed [15:0] v3;
    logic signed [16:0] even_result;
    logic signed [16:0] odd_result;

    assign column = {half, 1'(lane)};
    assign fold_value = outer ? even_sum[read_bank][column] : even_diff[read_bank][column];
    assign v1 = row1[read_bank][column];
    assign v3 = row3[read_bank][column];

    txd_dct_scale #(
      .WIDTH(17),
      .SHIFT(12),
      .RESULT_WIDTH(17)
    ) u_even (
      .value(fold_value),
      .result(even_result)
    );

    txd_dct_rotate #(
      .WIDTH(16),
      .SHIFT(12),
      .RESULT_WIDTH(17)
    ) u_odd (
      .major(outer ? v3 : v1),
      .minor(outer ? v1 : v3),
      .negate(~outer),
      .result(odd_result)
    );

    always_ff @(posedge clk) begin
      column_even[lane] <= even_result;
      column_odd[lane] <= odd_result;
    end
  end

  assign column_even_a = column_even[0];
  assign column_even_b = column_even[1];
  assign column_odd_a = column_odd[0];
  assign column_odd_b = column_odd[1];

endmodule
