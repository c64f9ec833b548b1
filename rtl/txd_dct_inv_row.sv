module txd_dct_inv_row (
  input  logic               clk,
  input  logic [29:0]        step,
  input  logic [15:0]        deq_even,
  input  logic [15:0]        deq_odd,
  input  logic               deq_negative_even,
  input  logic               deq_negative_odd,

  output logic signed [15:0] row_sum,
  output logic signed [15:0] row_diff
);

  function automatic logic signed [16:0] signed_value(input logic [15:0] magnitude, input logic negative);
    return signed'(({1'b0, magnitude} ^ {17{negative}}) + 17'(negative));
  endfunction

  function automatic logic signed [15:0] clip16(input logic signed [17:0] value);
    if (value[17:15] != {3{value[17]}}) begin
      return {value[17], {15{~value[17]}}};
    end
    return value[15:0];
  endfunction

  // columns 0 and 1 are held until columns 2 and 3 arrive
  logic signed [15:0] held0;
  logic signed [15:0] held1;

  always_ff @(posedge clk) begin
    held0 <= 16'(signed_value(deq_even, deq_negative_even));
    held1 <= 16'(signed_value(deq_odd, deq_negative_odd));
  end

  // butterfly in steps 10, 12, 14, 16, operands swapped for the second pair
  logic               butterfly;
  logic signed [16:0] even_now;
  logic signed [16:0] even_next;
  logic signed [15:0] odd_major;
  logic signed [15:0] odd_minor;
  logic               odd_negate;

  assign butterfly = step[10] | step[12] | step[14] | step[16];

  // b0 and b3 first, then b1 and b2
  always_ff @(posedge clk) begin
    if (butterfly) begin
      even_now <= held0 + signed_value(deq_even, deq_negative_even);
      even_next <= held0 + signed_value(deq_even, ~deq_negative_even);
      odd_major <= 16'(signed_value(deq_odd, deq_negative_odd));
      odd_minor <= held1;
    end else begin
      even_now <= even_next;
      odd_major <= odd_minor;
      odd_minor <= odd_major;
    end
    odd_negate <= ~butterfly;
  end

  logic signed [16:0] even_result;
  logic signed [16:0] odd_result;
  logic signed [16:0] even_product;
  logic signed [16:0] odd_product;

  txd_dct_scale #(
    .WIDTH(17),
    .SHIFT(12),
    .RESULT_WIDTH(17)
  ) u_even (
    .value(even_now),
    .result(even_result)
  );

  txd_dct_rotate #(
    .WIDTH(16),
    .SHIFT(12),
    .RESULT_WIDTH(17)
  ) u_odd (
    .major(odd_major),
    .minor(odd_minor),
    .negate(odd_negate),
    .result(odd_result)
  );

  always_ff @(posedge clk) begin
    even_product <= even_result;
    odd_product <= odd_result;
  end

  // outputs 0 and 3, then 1 and 2, written to the transpose buffer
  assign row_sum = clip16(18'(even_product) + 18'(odd_product));
  assign row_diff = clip16(18'(even_product) - 18'(odd_product));

endmodule
