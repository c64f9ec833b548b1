module txd_dct_rotate #(
  parameter int WIDTH = 16,
  parameter int SHIFT = 12,
  parameter int RESULT_WIDTH = 17
) (
  input  logic signed [WIDTH-1:0]        major,
  input  logic signed [WIDTH-1:0]        minor,
  input  logic                           negate,
  output logic signed [RESULT_WIDTH-1:0] result
);

  localparam int FULL = WIDTH + 14;

  logic signed [FULL-1:0] major_operand;
  logic signed [FULL-1:0] minor_operand;
  logic signed [FULL-1:0] major_term;
  logic signed [FULL-1:0] minor_term;
  logic signed [FULL-1:0] offset;
  logic signed [FULL-1:0] total;

  assign major_operand = FULL'(major);

  // -minor is taken as ~minor + 1, so the product gains 3784 in the offset
  assign minor_operand = FULL'(signed'(minor ^ {WIDTH{negate}}));

  // 1567 = 2048 - 512 + 32 - 1
  assign major_term = (major_operand <<< 11) - (major_operand <<< 9) + (major_operand <<< 5) - major_operand;

  // 3784 = 4096 - 256 - 64 + 8
  assign minor_term = (minor_operand <<< 12) - (minor_operand <<< 8) - (minor_operand <<< 6) + (minor_operand <<< 3);

  assign offset = negate ? FULL'(3784 + (1 <<< (SHIFT - 1))) : FULL'(1 <<< (SHIFT - 1));

  assign total = major_term + minor_term + offset;

  assign result = RESULT_WIDTH'(total >>> SHIFT);

endmodule
