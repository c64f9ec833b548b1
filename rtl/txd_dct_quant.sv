module txd_dct_quant (
  input  logic               clk,
  input  logic [29:0]        step,
  input  logic signed [13:0] coef_even,
  input  logic signed [13:0] coef_odd,
  input  logic [15:0]        fq_even,
  input  logic [15:0]        fq_odd,
  input  logic [7:0]         rnd,

  output logic [3:0]         rt_index0,
  output logic [3:0]         rt_index1,
  input  logic [7:0]         rt_cost0,
  input  logic [7:0]         rt_cost1,

  output logic [12:0]        magnitude_even,
  output logic [12:0]        magnitude_odd,
  output logic               negative_even,
  output logic               negative_odd,
  output logic [63:0]        level_row,
  output logic [12:0]        rate
);

  logic signed [13:0] coef [2];
  logic [20:0]        product_high [2];
  logic [12:0]        product_low [2];
  logic               product_negative [2];
  logic [12:0]        magnitude [2];
  logic               negative [2];
  logic [3:0]         index [2];
  logic [7:0]         cost [2];
  logic [7:0]         escape [2];
  logic signed [15:0] level [2];

  assign coef[0] = coef_even;
  assign coef[1] = coef_odd;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        sign;
    logic [12:0] folded;
    logic [15:0] factor;
    logic [20:0] high;
    logic [20:0] low;
    logic [20:0] total;

    // abs(coef) * fq as (coef ^ sign) * fq + sign * fq, in two byte halves of fq
    assign sign = coef[lane][13];
    assign folded = coef[lane][12:0] ^ {13{sign}};
    assign factor = lane == 0 ? fq_even : fq_odd;
    assign high = folded * factor[15:8] + (sign ? 21'(factor[15:8]) : 21'd0);
    assign low = folded * factor[7:0] + (sign ? 21'(factor[7:0]) : 21'd0);

    always_ff @(posedge clk) begin
      product_high[lane] <= high;
      product_low[lane] <= low[20:8];
      product_negative[lane] <= sign;
    end

    // (high * 256 + low + rnd * 256) >> 16, the low byte of low never carries
    assign total = product_high[lane] + 21'(product_low[lane]) + 21'(rnd);

    always_ff @(posedge clk) begin
      magnitude[lane] <= total[20:8];
      negative[lane] <= product_negative[lane];
      index[lane] <= (total[20:12] != 9'd0) ? 4'd15 : total[11:8];
    end

    // rate lookup, costs registered straight from the table
    always_ff @(posedge clk) begin
      cost[lane] <= lane == 0 ? rt_cost0 : rt_cost1;
      escape[lane] <= txd_pkg::escape_cost({2'b00, magnitude[lane]});
    end

    assign level[lane] = negative[lane] ? -signed'(16'(magnitude[lane])) : signed'(16'(magnitude[lane]));
  end

  assign rt_index0 = index[0];
  assign rt_index1 = index[1];

  // rate sum, steps 8 to 15
  always_ff @(posedge clk) begin
    rate <= (step[8] ? 13'd0 : rate) + 13'(cost[0]) + 13'(cost[1]) + 13'(escape[0]) + 13'(escape[1]);
  end

  // level row, columns 0 and 1 in steps 7, 9, 11, 13 and columns 2 and 3 one step later
  always_ff @(posedge clk) begin
    if (step[7] | step[9] | step[11] | step[13]) begin
      level_row[31:0] <= {level[1], level[0]};
    end
    if (step[8] | step[10] | step[12] | step[14]) begin
      level_row[63:32] <= {level[1], level[0]};
    end
  end

  assign magnitude_even = magnitude[0];
  assign magnitude_odd = magnitude[1];
  assign negative_even = negative[0];
  assign negative_odd = negative[1];

endmodule
