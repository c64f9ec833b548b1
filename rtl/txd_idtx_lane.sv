module txd_idtx_lane #(
  parameter int P = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_start,
  input  logic [143:0] blk_residual,
  input  logic [127:0] blk_source,
  input  logic [127:0] blk_pred,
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

  // pipeline registers, named by what they hold
  localparam int SELECT = 0;
  localparam int FORWARD = 1;
  localparam int COEF = 2;
  localparam int QUANT = 3;
  localparam int LEVEL = 4;
  localparam int DEQUANT = 5;
  localparam int CLAMP = 6;
  localparam int ROW = 7;
  localparam int RECON = 8;
  localparam int ERROR = 9;
  localparam int STAGES = 10;

  // 5793 has six nonzero digits in binary and in canonical signed digits, so
  // the all-positive form is used
  function automatic logic [31:0] times_s2(input logic [31:0] value);
    return (value << 12) + (value << 10) + (value << 9) + (value << 7) + (value << 5) + value;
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

  // block parameters, each loaded as the first pair reaches its user; lane 0
  // takes the dc value for pair 0 and the ac value after it
  logic [15:0] factor [P];
  logic [7:0]  rnd;
  logic [11:0] step [P];
  logic        chroma;
  logic [5:0]  level_slot;
  logic [5:0]  recon_slot;

  always_ff @(posedge clk) begin
    if (stage_valid[FORWARD] && stage_pair[FORWARD] == 3'd0) begin
      factor[0] <= blk_dc_fq;
      factor[1] <= blk_ac_fq;
    end
    if (stage_valid[FORWARD] && stage_pair[FORWARD] == 3'd1) begin
      factor[0] <= factor[1];
    end
    if (stage_valid[COEF] && stage_pair[COEF] == 3'd0) begin
      rnd <= blk_rnd;
    end
    if (stage_valid[QUANT] && stage_pair[QUANT] == 3'd0) begin
      step[0] <= blk_dc_q;
      step[1] <= blk_ac_q;
      chroma <= blk_chroma;
      level_slot <= blk_slot;
    end
    if (stage_valid[QUANT] && stage_pair[QUANT] == 3'd1) begin
      step[0] <= step[1];
    end
    if (stage_valid[ROW] && stage_pair[ROW] == 3'd0) begin
      recon_slot <= level_slot;
    end
  end

  // per-sample chain
  logic [7:0]  residual [P];
  logic [10:0] t_magnitude [P];
  logic [10:0] coef_magnitude [P];
  logic [19:0] quant_low [P];
  logic [19:0] quant_middle [P];
  logic [18:0] quant_high [P];
  logic [10:0] magnitude [P];
  logic [17:0] dequant_low [P];
  logic [16:0] dequant_high [P];
  logic [15:0] deq_magnitude [P];
  logic [16:0] v_signed [P];
  logic [12:0] recon_sum [P];
  logic [7:0]  recon [P];
  logic [7:0]  error_magnitude [P];
  logic [15:0] level [P];
  logic [7:0]  escape [P];
  logic [7:0]  cost [P];
  logic [3:0]  table_index [P];

  for (genvar lane = 0; lane < P; lane++) begin : g_lane
    logic [7:0]  source [RECON + 1];
    logic [7:0]  pred [ROW + 1];
    logic        negative [ROW + 1];
    logic [8:0]  residual_in;
    logic [31:0] t_product;
    logic [31:0] coef_product;
    logic [26:0] quant_sum;
    logic [22:0] dequant_sum;
    logic [31:0] u_product;
    logic [15:0] u_magnitude;
    logic [31:0] v_product;
    logic [28:0] y;
    logic [7:0]  recon_clipped;

    // select
    assign residual_in = blk_residual[9 * (2 * pair_now + lane) +: 9];

    always_ff @(posedge clk) begin
      residual[lane] <= residual_in[7:0] ^ {8{residual_in[8]}};
    end

    // forward identity, in sign and magnitude: a negative residual is held as
    // its complement, one less than its magnitude, and the one is folded into
    // the rounding constant
    assign t_product = times_s2({24'd0, residual[lane]}) + (negative[SELECT] ? 32'd6304 : 32'd512);

    always_ff @(posedge clk) begin
      t_magnitude[lane] <= t_product[20:10];
    end

    assign coef_product = times_s2({21'd0, t_magnitude[lane]}) + (negative[FORWARD] ? 32'd2047 : 32'd2048);

    always_ff @(posedge clk) begin
      coef_magnitude[lane] <= coef_product[22:12];
    end

    // quantize, as three partial products
    always_ff @(posedge clk) begin
      quant_low[lane] <= coef_magnitude[lane][3:0] * factor[lane];
      quant_middle[lane] <= coef_magnitude[lane][7:4] * factor[lane];
      quant_high[lane] <= coef_magnitude[lane][10:8] * factor[lane];
    end

    assign quant_sum = {quant_high[lane], 8'd0} + {3'd0, quant_middle[lane], 4'd0} + 27'(quant_low[lane]) + {11'd0, rnd, 8'd0};

    always_ff @(posedge clk) begin
      magnitude[lane] <= quant_sum[26:16];
    end

    // level, rate lookup and escape term
    assign table_index[lane] = magnitude[lane] > 11'd15 ? 4'd15 : magnitude[lane][3:0];
    assign level[lane] = negative[LEVEL] ? 16'd0 - 16'(magnitude[lane]) : 16'(magnitude[lane]);

    always_ff @(posedge clk) begin
      escape[lane] <= txd_pkg::escape_cost(15'(magnitude[lane]));
    end

    // dequantize; the product stays below 2^23, so the 24-bit mask never acts
    always_ff @(posedge clk) begin
      dequant_low[lane] <= magnitude[lane][5:0] * step[lane];
      dequant_high[lane] <= magnitude[lane][10:6] * step[lane];
    end

    assign dequant_sum = {dequant_high[lane], 6'd0} + 23'(dequant_low[lane]);

    always_ff @(posedge clk) begin
      if (dequant_sum[22:15] != 8'd0) begin
        deq_magnitude[lane] <= negative[DEQUANT] ? 16'd32768 : 16'd32767;
      end else begin
        deq_magnitude[lane] <= 16'(dequant_sum[14:0]);
      end
    end

    // inverse identity, row pass with its clamp; u reaches 32768 exactly when
    // the dequantized magnitude reaches 23169, for either sign, so the clamp is
    // decided from the register and not from the top bit of the sum
    assign u_product = times_s2({16'd0, deq_magnitude[lane]}) + (negative[CLAMP] ? 32'd2047 : 32'd2048);
    assign u_magnitude = u_product[27:12];

    always_ff @(posedge clk) begin
      if (deq_magnitude[lane] >= 16'd23169) begin
        v_signed[lane] <= negative[CLAMP] ? ~17'd32768 : 17'd32767;
      end else begin
        v_signed[lane] <= {1'b0, u_magnitude} ^ {17{negative[CLAMP]}};
      end
    end

    // column pass, both roundings and the prediction in one sum: a negative
    // value is held as its complement, and the missing one enters as 5793
    assign v_product = times_s2({{15{v_signed[lane][16]}}, v_signed[lane]});
    assign y = v_product[28:0] + (negative[ROW] ? 29'd40609 : 29'd34816) + {5'd0, pred[ROW], 16'd0};

    always_ff @(posedge clk) begin
      recon_sum[lane] <= y[28:16];
    end

    // clip and error
    always_comb begin
      if (recon_sum[lane][12]) begin
        recon_clipped = 8'd0;
      end else if (recon_sum[lane][11:8] != 4'd0) begin
        recon_clipped = 8'd255;
      end else begin
        recon_clipped = recon_sum[lane][7:0];
      end
    end

    assign recon[lane] = recon_clipped;

    always_ff @(posedge clk) begin
      if (source[RECON] < recon_clipped) begin
        error_magnitude[lane] <= recon_clipped - source[RECON];
      end else begin
        error_magnitude[lane] <= source[RECON] - recon_clipped;
      end
    end

    // carried samples
    always_ff @(posedge clk) begin
      source[SELECT] <= blk_source[8 * (2 * pair_now + lane) +: 8];
      pred[SELECT] <= blk_pred[8 * (2 * pair_now + lane) +: 8];
      negative[SELECT] <= residual_in[8];
      for (int stage = 1; stage <= RECON; stage++) begin
        source[stage] <= source[stage - 1];
      end
      for (int stage = 1; stage <= ROW; stage++) begin
        pred[stage] <= pred[stage - 1];
        negative[stage] <= negative[stage - 1];
      end
    end
  end

  // rate
  logic [12:0] rate_sum;
  logic        rate_last;

  assign rt_chroma = chroma;
  assign rt_index0 = table_index[0];
  assign rt_index1 = table_index[1];

  always_ff @(posedge clk) begin
    cost[0] <= rt_cost0;
    cost[1] <= rt_cost1;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[DEQUANT]) begin
      rate_sum <= (stage_pair[DEQUANT] == 3'd0 ? 13'd0 : rate_sum) + 13'(cost[0]) + 13'(cost[1]) + 13'(escape[0]) + 13'(escape[1]);
    end
  end

  assign rate_last = stage_valid[DEQUANT] && stage_pair[DEQUANT] == 3'd7;
  assign rate = rate_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= rate_last;
    end
  end

  // level macro, one row from each odd pair
  always_ff @(posedge clk) begin
    if (stage_valid[LEVEL] && !stage_pair[LEVEL][0]) begin
      lvl_wdata[31:0] <= {level[1], level[0]};
    end
    if (stage_valid[LEVEL] && stage_pair[LEVEL][0]) begin
      lvl_wdata[63:32] <= {level[1], level[0]};
      lvl_addr <= {level_slot, stage_pair[LEVEL][2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_we <= 1'b0;
    end else begin
      lvl_we <= stage_valid[LEVEL] && stage_pair[LEVEL][0];
    end
  end

  // reconstruction write buffer
  logic [15:0] recon_first;
  logic [31:0] buffer_data [4];
  logic [7:0]  buffer_addr [4];
  logic        buffer_last [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  buffer_count;
  logic [2:0]  last_count;
  logic [2:0]  last_count_next;
  logic        push;
  logic        push_last;
  logic        pop;

  assign push = stage_valid[RECON] && stage_pair[RECON][0];
  assign push_last = push && stage_pair[RECON][2:1] == 2'd3;
  assign pop = buffer_count != 3'd0 && !rec_blocked;

  always_ff @(posedge clk) begin
    if (stage_valid[RECON] && !stage_pair[RECON][0]) begin
      recon_first <= {recon[1], recon[0]};
    end
    if (push) begin
      buffer_data[write_pointer] <= {recon[1], recon[0], recon_first};
      buffer_addr[write_pointer] <= {recon_slot, stage_pair[RECON][2:1]};
      buffer_last[write_pointer] <= push_last;
    end
  end

  assign last_count_next = last_count + 3'(push_last) - 3'(pop && buffer_last[read_pointer]);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
      last_count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
      last_count <= last_count_next;
    end
  end

  assign rec_we = pop;
  assign rec_addr = buffer_addr[read_pointer];
  assign rec_wdata = buffer_data[read_pointer];

  // distortion, released once the block's last row is in the macro
  logic        error_last;
  logic        dist_wait;
  logic        dist_ready;
  logic [19:0] error_sum;
  logic [19:0] error_total;

  assign error_last = stage_valid[ERROR] && stage_pair[ERROR] == 3'd7;
  assign dist_ready = last_count_next == 3'd0;
  assign error_total = (stage_pair[ERROR] == 3'd0 ? 20'd0 : error_sum) + 20'(error_magnitude[0] * error_magnitude[0]) + 20'(error_magnitude[1] * error_magnitude[1]);

  always_ff @(posedge clk) begin
    if (stage_valid[ERROR]) begin
      error_sum <= error_total;
    end
    if (error_last) begin
      distortion <= error_total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dist_wait <= 1'b0;
      dist_valid <= 1'b0;
    end else begin
      dist_wait <= (error_last || dist_wait) && !dist_ready;
      dist_valid <= (error_last || dist_wait) && dist_ready;
    end
  end

  // clock request
  assign rate_busy = take || stage_valid[SELECT] || stage_valid[FORWARD] || stage_valid[COEF] || stage_valid[QUANT] || stage_valid[LEVEL] || stage_valid[DEQUANT] || rate_valid;
  assign busy = rate_busy || stage_valid[CLAMP] || stage_valid[ROW] || stage_valid[RECON] || stage_valid[ERROR] || lvl_we || buffer_count != 3'd0 || dist_wait || dist_valid;

  // interface rules
  lane_width: assert property (@(posedge clk) P == 2);
  blocks_apart: assert property (@(posedge clk) disable iff (rst) blk_start |-> !active);
  buffer_room: assert property (@(posedge clk) disable iff (rst) push |-> buffer_count != 3'd4 || pop);
  dist_held: assert property (@(posedge clk) disable iff (rst) error_last |-> !dist_wait);

endmodule
