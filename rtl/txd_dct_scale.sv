module txd_dct_scale #(
  parameter int WIDTH = 16,
  parameter int SHIFT = 12,
  parameter int RESULT_WIDTH = 17
) (
  input  logic signed [WIDTH-1:0]        value,
  output logic signed [RESULT_WIDTH-1:0] result
);

  localparam int FULL = WIDTH + 13;

  logic signed [FULL-1:0] operand;
  logic signed [FULL-1:0] total;

  assign operand = FULL'(value);

  // 2896 = 4096 - 1024 - 256 + 64 + 16
  assign total = (operand <<< 12) - (operand <<< 10) - (operand <<< 8) + (operand <<< 6) + (operand <<< 4) + FULL'(1 <<< (SHIFT - 1));

  assign result = RESULT_WIDTH'(total >>> SHIFT);

endmodule
