module txd_wht_lane #(
  parameter int P = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_start,
  input  logic [143:0] blk_residual,
  input  logic [5:0]   blk_slot,
  input  logic         blk_chroma,

  output logic         rt_chroma,
  output logic [3:0]   rt_index0,
  output logic [3:0]   rt_index1,
  input  logic [7:0]   rt_cost0,
  input  logic [7:0]   rt_cost1,

  output logic         lvl_we,
  output logic [7:0]   lvl_addr,
  output logic [63:0]  lvl_wdata,

  output logic         rate_valid,
  output logic [12:0]  rate,
  output logic         rate_busy,
  output logic         busy
);

  // pipeline registers, named by what they hold
  localparam int ROW = 0;
  localparam int LEVEL = 1;
  localparam int COST = 2;
  localparam int STAGES = 3;

  // min(abs(level), 15) without a full negation: a negative level is folded
  // to its complement, one less than its magnitude
  function automatic logic [3:0] table_index(input logic [10:0] level);
    logic [9:0] folded;
    folded = level[9:0] ^ {10{level[10]}};
    if (level[10]) begin
      return folded >= 10'd14 ? 4'd15 : folded[3:0] + 4'd1;
    end
    return folded >= 10'd15 ? 4'd15 : folded[3:0];
  endfunction

  // input pairs
  logic       active;
  logic [2:0] pair_count;
  logic [2:0] pair_now;
  logic       take;

  assign pair_now = active ? pair_count : 3'd0;
  assign take = blk_start | active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pair_count <= 3'd0;
    end else if (blk_start) begin
      active <= 1'b1;
      pair_count <= 3'd1;
    end else if (active) begin
      active <= pair_count != 3'd7;
      pair_count <= pair_count + 3'd1;
    end
  end

  logic       stage_valid [STAGES];
  logic [2:0] stage_pair [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= take;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_pair[0] <= pair_now;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_pair[stage] <= stage_pair[stage - 1];
    end
  end

  // The lifting steps of the 1-D transform reduce to four sums of the inputs,
  // each halved once (the first rounded up), so both passes are two adders
  // deep: out0 = (a+b+c+d+1)>>1, out1 = (a+b-c-d)>>1, out2 = (a-b-c+d)>>1,
  // out3 = (a-b+c-d)>>1.

  // column pass over the whole block, which is held for eight cycles
  logic signed [9:0] intermediate [4][4];

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic signed [8:0]  a;
    logic signed [8:0]  b;
    logic signed [8:0]  c;
    logic signed [8:0]  d;
    logic signed [9:0]  sum_ab;
    logic signed [9:0]  diff_ab;
    logic signed [9:0]  sum_cd;
    logic signed [9:0]  diff_cd;
    logic signed [10:0] out0;
    logic signed [10:0] out1;
    logic signed [10:0] out2;
    logic signed [10:0] out3;

    assign a = blk_residual[9 * column +: 9];
    assign b = blk_residual[9 * (4 + column) +: 9];
    assign c = blk_residual[9 * (8 + column) +: 9];
    assign d = blk_residual[9 * (12 + column) +: 9];

    assign sum_ab = a + b;
    assign diff_ab = a - b;
    assign sum_cd = c + d;
    assign diff_cd = c - d;

    assign out0 = sum_ab + sum_cd + 11'sd1;
    assign out1 = sum_ab - sum_cd;
    assign out2 = diff_ab - diff_cd;
    assign out3 = diff_ab + diff_cd;

    assign intermediate[0][column] = out0[10:1];
    assign intermediate[1][column] = out1[10:1];
    assign intermediate[2][column] = out2[10:1];
    assign intermediate[3][column] = out3[10:1];
  end

  // row pass, on the row taken at each even pair
  logic signed [9:0]  row [4];
  logic signed [10:0] row_sum_ab;
  logic signed [10:0] row_diff_ab;
  logic signed [10:0] row_sum_cd;
  logic signed [10:0] row_diff_cd;
  logic signed [11:0] row_out [4];
  logic [10:0]        level [4];

  always_ff @(posedge clk) begin
    if (take && !pair_now[0]) begin
      for (int column = 0; column < 4; column++) begin
        row[column] <= intermediate[pair_now[2:1]][column];
      end
    end
  end

  assign row_sum_ab = row[0] + row[1];
  assign row_diff_ab = row[0] - row[1];
  assign row_sum_cd = row[2] + row[3];
  assign row_diff_cd = row[2] - row[3];

  assign row_out[0] = row_sum_ab + row_sum_cd + 12'sd1;
  assign row_out[1] = row_sum_ab - row_sum_cd;
  assign row_out[2] = row_diff_ab - row_diff_cd;
  assign row_out[3] = row_diff_ab + row_diff_cd;

  always_ff @(posedge clk) begin
    if (stage_valid[ROW] && !stage_pair[ROW][0]) begin
      for (int column = 0; column < 4; column++) begin
        level[column] <= row_out[column][11:1];
      end
      lvl_addr <= {blk_slot, stage_pair[ROW][2:1]};
    end
  end

  // level macro, one row from each even pair
  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_we <= 1'b0;
    end else begin
      lvl_we <= stage_valid[ROW] && !stage_pair[ROW][0];
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_word
    assign lvl_wdata[16 * column +: 16] = 16'($signed(level[column]));
  end

  // rate, two levels a cycle from the row register
  logic        chroma;
  logic [10:0] pair_level [P];
  logic [9:0]  pair_magnitude [P];
  logic [7:0]  cost [P];
  logic [7:0]  escape [P];
  logic [12:0] rate_sum;

  always_ff @(posedge clk) begin
    if (stage_valid[ROW] && stage_pair[ROW] == 3'd0) begin
      chroma <= blk_chroma;
    end
  end

  assign pair_level[0] = stage_pair[LEVEL][0] ? level[2] : level[0];
  assign pair_level[1] = stage_pair[LEVEL][0] ? level[3] : level[1];

  assign pair_magnitude[0] = pair_level[0][10] ? 10'd0 - pair_level[0][9:0] : pair_level[0][9:0];
  assign pair_magnitude[1] = pair_level[1][10] ? 10'd0 - pair_level[1][9:0] : pair_level[1][9:0];

  assign rt_chroma = chroma;
  assign rt_index0 = table_index(pair_level[0]);
  assign rt_index1 = table_index(pair_level[1]);

  always_ff @(posedge clk) begin
    cost[0] <= rt_cost0;
    cost[1] <= rt_cost1;
    escape[0] <= txd_pkg::escape_cost(15'(pair_magnitude[0]));
    escape[1] <= txd_pkg::escape_cost(15'(pair_magnitude[1]));
  end

  always_ff @(posedge clk) begin
    if (stage_valid[COST]) begin
      rate_sum <= (stage_pair[COST] == 3'd0 ? 13'd0 : rate_sum) + 13'(cost[0]) + 13'(cost[1]) + 13'(escape[0]) + 13'(escape[1]);
    end
  end

  assign rate = rate_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= stage_valid[COST] && stage_pair[COST] == 3'd7;
    end
  end

  // clock request
  assign rate_busy = take || stage_valid[ROW] || stage_valid[LEVEL] || stage_valid[COST] || rate_valid;
  assign busy = rate_busy || lvl_we;

  // interface rules
  lane_width: assert property (@(posedge clk) P == 2);
  blocks_apart: assert property (@(posedge clk) disable iff (rst) blk_start |-> !active);

endmodule
