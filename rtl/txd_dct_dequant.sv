module txd_dct_dequant (
  input  logic        clk,
  input  logic [12:0] magnitude_even,
  input  logic [12:0] magnitude_odd,
  input  logic        negative_even,
  input  logic        negative_odd,
  input  logic [11:0] q_even,
  input  logic [11:0] q_odd,

  output logic [15:0] deq_even,
  output logic [15:0] deq_odd,
  output logic        deq_negative_even,
  output logic        deq_negative_odd
);

  logic [12:0] magnitude [2];
  logic        negative [2];
  logic [18:0] product_high [2];
  logic [18:0] product_low [2];
  logic        product_negative [2];
  logic [15:0] deq [2];
  logic        deq_negative [2];

  assign magnitude[0] = magnitude_even;
  assign magnitude[1] = magnitude_odd;
  assign negative[0] = negative_even;
  assign negative[1] = negative_odd;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [11:0] quantizer;
    logic [23:0] masked;
    logic        over;

    assign quantizer = lane == 0 ? q_even : q_odd;

    always_ff @(posedge clk) begin
      product_high[lane] <= magnitude[lane] * quantizer[11:6];
      product_low[lane] <= magnitude[lane] * quantizer[5:0];
      product_negative[lane] <= negative[lane];
    end

    // the sum is kept to 24 bits, which is the mask, then clip16 in sign and magnitude
    assign masked = 24'({product_high[lane], 6'd0}) + 24'(product_low[lane]);
    assign over = product_negative[lane] ? (masked[23:16] != 8'd0) | (masked[15] & (masked[14:0] != 15'd0)) : (masked[23:15] != 9'd0);

    always_ff @(posedge clk) begin
      deq[lane] <= over ? {product_negative[lane], {15{~product_negative[lane]}}} : masked[15:0];
      deq_negative[lane] <= product_negative[lane];
    end
  end

  assign deq_even = deq[0];
  assign deq_odd = deq[1];
  assign deq_negative_even = deq_negative[0];
  assign deq_negative_odd = deq_negative[1];

endmodule
