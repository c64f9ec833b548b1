module txd_select (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_start,
  input  logic [5:0]   blk_slot,
  input  logic [3:0]   blk_ctx,
  input  logic [23:0]  blk_lambda,
  input  logic [2:0]   blk_eligible,

  input  logic         dct_rate_valid,
  input  logic [12:0]  dct_rate,
  input  logic         dct_dist_valid,
  input  logic [19:0]  dct_dist,
  input  logic         idtx_rate_valid,
  input  logic [12:0]  idtx_rate,
  input  logic         idtx_dist_valid,
  input  logic [19:0]  idtx_dist,
  input  logic         wht_rate_valid,
  input  logic [12:0]  wht_rate,

  output logic         dec_valid,
  output logic [1:0]   dec_type,
  output logic [5:0]   dec_slot,
  output logic [3:0]   dec_ctx,

  input  logic         proto_error,
  input  logic [4:0]   count_clear,
  output logic [31:0]  count_dct,
  output logic [31:0]  count_idtx,
  output logic [31:0]  count_wht,
  output logic [31:0]  count_none,
  output logic [31:0]  count_proto,
  output logic         busy
);

  import txd_pkg::*;

  // a block stays from blk_start to its decision, 34 cycles, so at one block
  // every 8 cycles five are in flight
  localparam int DEPTH = 6;

  // block ring
  logic [5:0]  ring_slot [DEPTH];
  logic [3:0]  ring_ctx [DEPTH];
  logic [2:0]  ring_eligible [DEPTH];
  logic [23:0] ring_word [DEPTH];

  // pointers carry a wrap bit above the index
  logic [3:0]  push_ptr;
  logic [3:0]  issue_ptr;
  logic [3:0]  combine_ptr;
  logic [3:0]  decide_ptr;

  // held lane results
  logic        wht_rate_full;
  logic [12:0] wht_rate_held;
  logic        idtx_rate_full;
  logic [12:0] idtx_rate_held;
  logic        idtx_dist_full;
  logic [19:0] idtx_dist_held;
  logic        dct_rate_full;
  logic [12:0] dct_rate_held;

  // multiplier issue
  logic [1:0]  issue_type;
  logic        issue;
  logic [23:0] issue_lambda;
  logic [12:0] issue_rate;
  logic [19:0] issue_addend;

  // multiplier stages
  logic        partial_valid;
  logic [1:0]  partial_type;
  logic [28:0] partial_low;
  logic [28:0] partial_mid;
  logic [27:0] partial_high;
  logic        product_valid;
  logic [1:0]  product_type;
  logic [37:0] product;

  // best of IDTX and WHT
  logic [2:0]  combine_eligible;
  logic        idtx_better;
  logic        best_valid;
  logic [1:0]  best_type;
  logic [37:0] best_cost;
  logic [38:0] margin;

  // verdict
  logic        verdict_valid;
  logic [3:0]  verdict_ptr;
  logic        verdict_negative;
  logic        verdict_large;
  logic [19:0] verdict_threshold;
  logic        verdict_alt_valid;
  logic [1:0]  verdict_alt_type;
  logic        verdict_dct_eligible;
  logic        verdict_compare;
  logic        verdict_dct_fixed;
  logic        verdict_none;
  logic [1:0]  verdict_type;
  logic [23:0] verdict_word;

  // decision
  logic [23:0] head_word;
  logic [5:0]  head_slot;
  logic [3:0]  head_ctx;
  logic        head_none;
  logic        head_compare;
  logic [1:0]  head_type;
  logic [19:0] head_threshold;
  logic        dct_wins;
  logic        dec_none;

  function automatic logic [3:0] next_ptr(input logic [3:0] ptr);
    if (ptr[2:0] == 3'(DEPTH - 1)) begin
      return {!ptr[3], 3'd0};
    end
    return {ptr[3], ptr[2:0] + 3'd1};
  endfunction

  // ring push
  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr <= '0;
    end else if (blk_start) begin
      push_ptr <= next_ptr(push_ptr);
    end
  end

  // a block's word holds its lambda until its last product has been issued,
  // and its verdict after that, so both never live at once
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_ring
    always_ff @(posedge clk) begin
      if (blk_start && push_ptr[2:0] == 3'(entry)) begin
        ring_slot[entry] <= blk_slot;
        ring_ctx[entry] <= blk_ctx;
        ring_eligible[entry] <= blk_eligible;
        ring_word[entry] <= blk_lambda;
      end else if (verdict_valid && verdict_ptr[2:0] == 3'(entry)) begin
        ring_word[entry] <= verdict_word;
      end
    end
  end

  // ring reads
  always_comb begin
    issue_lambda = '0;
    combine_eligible = '0;
    head_word = '0;
    head_slot = '0;
    head_ctx = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (issue_ptr[2:0] == 3'(entry)) begin
        issue_lambda |= ring_word[entry];
      end
      if (combine_ptr[2:0] == 3'(entry)) begin
        combine_eligible |= ring_eligible[entry];
      end
      if (decide_ptr[2:0] == 3'(entry)) begin
        head_word |= ring_word[entry];
        head_slot |= ring_slot[entry];
        head_ctx |= ring_ctx[entry];
      end
    end
  end

  // lane results wait here for the multiplier
  always_ff @(posedge clk) begin
    if (wht_rate_valid) begin
      wht_rate_held <= wht_rate;
    end
    if (idtx_rate_valid) begin
      idtx_rate_held <= idtx_rate;
    end
    if (idtx_dist_valid) begin
      idtx_dist_held <= idtx_dist;
    end
    if (dct_rate_valid) begin
      dct_rate_held <= dct_rate;
    end
  end

  always_comb begin
    case (issue_type)
      TYPE_WHT: issue = wht_rate_full;
      TYPE_IDTX: issue = idtx_rate_full && idtx_dist_full;
      default: issue = dct_rate_full;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wht_rate_full <= 1'b0;
      idtx_rate_full <= 1'b0;
      idtx_dist_full <= 1'b0;
      dct_rate_full <= 1'b0;
    end else begin
      wht_rate_full <= wht_rate_valid || (wht_rate_full && !(issue && issue_type == TYPE_WHT));
      idtx_rate_full <= idtx_rate_valid || (idtx_rate_full && !(issue && issue_type == TYPE_IDTX));
      idtx_dist_full <= idtx_dist_valid || (idtx_dist_full && !(issue && issue_type == TYPE_IDTX));
      dct_rate_full <= dct_rate_valid || (dct_rate_full && !(issue && issue_type == TYPE_DCT));
    end
  end

  // products issue per block in the order WHT, IDTX, DCT_DCT
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_type <= TYPE_WHT;
      issue_ptr <= '0;
    end else if (issue) begin
      case (issue_type)
        TYPE_WHT: issue_type <= TYPE_IDTX;
        TYPE_IDTX: issue_type <= TYPE_DCT;
        default: begin
          issue_type <= TYPE_WHT;
          issue_ptr <= next_ptr(issue_ptr);
        end
      endcase
    end
  end

  always_comb begin
    case (issue_type)
      TYPE_WHT: issue_rate = wht_rate_held;
      TYPE_IDTX: issue_rate = idtx_rate_held;
      default: issue_rate = dct_rate_held;
    endcase
  end

  assign issue_addend = (issue_type == TYPE_IDTX) ? idtx_dist_held : 20'd0;

  // three partial products, the IDTX distortion added to the lowest
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    partial_type <= issue_type;
    partial_low <= 29'(issue_lambda * issue_rate[3:0]) + 29'(issue_addend);
    partial_mid <= 29'(issue_lambda * issue_rate[8:4]);
    partial_high <= 28'(issue_lambda * issue_rate[12:9]);
  end

  // cost, lambda * rate plus distortion
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_type <= partial_type;
    product <= 38'(partial_low) + {5'd0, partial_mid, 4'd0} + {1'b0, partial_high, 9'd0};
  end

  // running best of the identity and lossless candidates
  assign idtx_better = !best_valid || product <= best_cost;

  always_ff @(posedge clk) begin
    if (product_valid && product_type == TYPE_WHT) begin
      best_valid <= combine_eligible[2];
      best_type <= TYPE_WHT;
      best_cost <= product;
    end else if (product_valid && product_type == TYPE_IDTX && combine_eligible[1] && idtx_better) begin
      best_valid <= 1'b1;
      best_type <= TYPE_IDTX;
      best_cost <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      combine_ptr <= '0;
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= product_valid && product_type == TYPE_DCT;
      if (product_valid && product_type == TYPE_DCT) begin
        combine_ptr <= next_ptr(combine_ptr);
      end
    end
  end

  // largest DCT_DCT distortion with which DCT_DCT still wins
  assign margin = {1'b0, best_cost} - {1'b0, product};

  always_ff @(posedge clk) begin
    verdict_ptr <= combine_ptr;
    verdict_negative <= margin[38];
    verdict_large <= |margin[37:20];
    verdict_threshold <= margin[19:0];
    verdict_alt_valid <= best_valid;
    verdict_alt_type <= best_type;
    verdict_dct_eligible <= combine_eligible[0];
  end

  // verdict word {none, compare, type, threshold}
  assign verdict_compare = verdict_dct_eligible && verdict_alt_valid && !verdict_negative;
  assign verdict_dct_fixed = verdict_dct_eligible && (!verdict_alt_valid || (!verdict_negative && verdict_large));
  assign verdict_none = !verdict_dct_eligible && !verdict_alt_valid;
  assign verdict_type = (verdict_dct_fixed || verdict_none) ? TYPE_DCT : verdict_alt_type;
  assign verdict_word = {verdict_none, verdict_compare, verdict_type, verdict_threshold};

  // decision, in the cycle after the DCT_DCT distortion
  assign head_none = head_word[23];
  assign head_compare = head_word[22];
  assign head_type = head_word[21:20];
  assign head_threshold = head_word[19:0];
  assign dct_wins = head_compare && dct_dist <= head_threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_ptr <= '0;
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= dct_dist_valid;
      if (dct_dist_valid) begin
        decide_ptr <= next_ptr(decide_ptr);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dct_dist_valid) begin
      dec_type <= dct_wins ? TYPE_DCT : head_type;
      dec_slot <= head_slot;
      dec_ctx <= head_ctx;
      dec_none <= head_none;
    end
  end

  // counters, a clear wins over a count
  always_ff @(posedge clk) begin
    if (rst || count_clear[0]) begin
      count_dct <= '0;
    end else if (dec_valid && dec_type == TYPE_DCT) begin
      count_dct <= count_dct + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || count_clear[1]) begin
      count_idtx <= '0;
    end else if (dec_valid && dec_type == TYPE_IDTX) begin
      count_idtx <= count_idtx + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || count_clear[2]) begin
      count_wht <= '0;
    end else if (dec_valid && dec_type == TYPE_WHT) begin
      count_wht <= count_wht + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || count_clear[3]) begin
      count_none <= '0;
    end else if (dec_valid && dec_none) begin
      count_none <= count_none + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || count_clear[4]) begin
      count_proto <= '0;
    end else if (proto_error) begin
      count_proto <= count_proto + 32'd1;
    end
  end

  assign busy = push_ptr != decide_ptr || count_clear != 5'd0;

  // lane order and ring depth
  property ring_room;
    @(posedge clk) disable iff (rst) blk_start |-> push_ptr != {!decide_ptr[3], decide_ptr[2:0]};
  endproperty
  assert property (ring_room);

  property issue_pushed;
    @(posedge clk) disable iff (rst) issue |-> issue_ptr != push_ptr;
  endproperty
  assert property (issue_pushed);

  property wht_held_once;
    @(posedge clk) disable iff (rst) wht_rate_valid && wht_rate_full |-> issue && issue_type == TYPE_WHT;
  endproperty
  assert property (wht_held_once);

  property idtx_rate_held_once;
    @(posedge clk) disable iff (rst) idtx_rate_valid && idtx_rate_full |-> issue && issue_type == TYPE_IDTX;
  endproperty
  assert property (idtx_rate_held_once);

  property idtx_dist_held_once;
    @(posedge clk) disable iff (rst) idtx_dist_valid && idtx_dist_full |-> issue && issue_type == TYPE_IDTX;
  endproperty
  assert property (idtx_dist_held_once);

  property dct_held_once;
    @(posedge clk) disable iff (rst) dct_rate_valid && dct_rate_full |-> issue && issue_type == TYPE_DCT;
  endproperty
  assert property (dct_held_once);

  property verdict_ready;
    @(posedge clk) disable iff (rst)
      dct_dist_valid |-> combine_ptr != decide_ptr && !(verdict_valid && verdict_ptr == decide_ptr);
  endproperty
  assert property (verdict_ready);

endmodule
