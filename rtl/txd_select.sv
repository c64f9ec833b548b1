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
  logic [3:0]  final_ptr;
  logic [3:0]  decide_ptr;

  // held lane results, rates indexed by type
  logic        rate_valid [3];
  logic [12:0] rate_value [3];
  logic        rate_taken [3];
  logic        rate_full [3];
  logic [12:0] rate_held [3];
  logic        dist_full;
  logic [19:0] dist_held;

  // multiplier issue
  logic [1:0]  issue_type;
  logic        issue;
  logic [23:0] issue_lambda;
  logic [12:0] issue_rate;

  // multiplier stages
  logic        operand_valid;
  logic [1:0]  operand_type;
  logic [23:0] operand_lambda;
  logic [12:0] operand_rate;
  logic        partial_valid;
  logic [1:0]  partial_type;
  logic [30:0] partial_low;
  logic [29:0] partial_high;
  logic        product_valid;
  logic [1:0]  product_type;
  logic [36:0] product;

  // differences of the three products
  logic [36:0] wht_product;
  logic [36:0] idtx_product;
  logic [37:0] wht_minus_idtx;
  logic [37:0] wht_minus_dct;
  logic [37:0] idtx_minus_dct;
  logic        pending_push;
  logic        pending_full;
  logic [21:0] pending_gap;
  logic [21:0] pending_wht;
  logic [21:0] pending_idtx;

  // IDTX distortion added
  logic        final_fire;
  logic [2:0]  final_eligible;
  logic [21:0] idtx_total;
  logic        idtx_beats_wht;
  logic        alt_idtx;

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

  // sign, at least 2^20, and the low 20 bits
  function automatic logic [21:0] margin_flags(input logic [37:0] value);
    return {value[37], !value[37] && value[36:20] != '0, value[19:0]};
  endfunction

  // limited to [-2^20, 2^20], where a distortion below 2^20 added to it still
  // gives the right sign and the right side of 2^20
  function automatic logic [21:0] margin_clamp(input logic [37:0] value);
    if (value[37] && value[36:20] != '1) begin
      return 22'h30_0000;
    end
    if (!value[37] && value[36:20] != '0) begin
      return 22'h10_0000;
    end
    return value[21:0];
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
    final_eligible = '0;
    head_word = '0;
    head_slot = '0;
    head_ctx = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (issue_ptr[2:0] == 3'(entry)) begin
        issue_lambda |= ring_word[entry];
      end
      if (final_ptr[2:0] == 3'(entry)) begin
        final_eligible |= ring_eligible[entry];
      end
      if (decide_ptr[2:0] == 3'(entry)) begin
        head_word |= ring_word[entry];
        head_slot |= ring_slot[entry];
        head_ctx |= ring_ctx[entry];
      end
    end
  end

  // a rate waits here for its turn at the multiplier, a cycle or two
  assign rate_valid[TYPE_DCT] = dct_rate_valid;
  assign rate_valid[TYPE_IDTX] = idtx_rate_valid;
  assign rate_valid[TYPE_WHT] = wht_rate_valid;
  assign rate_value[TYPE_DCT] = dct_rate;
  assign rate_value[TYPE_IDTX] = idtx_rate;
  assign rate_value[TYPE_WHT] = wht_rate;

  for (genvar kind = 0; kind < 3; kind++) begin : g_rate
    assign rate_taken[kind] = issue && issue_type == 2'(kind);

    always_ff @(posedge clk) begin
      if (rate_valid[kind]) begin
        rate_held[kind] <= rate_value[kind];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rate_full[kind] <= 1'b0;
      end else begin
        rate_full[kind] <= rate_valid[kind] || (rate_full[kind] && !rate_taken[kind]);
      end
    end

    rate_held_once: assert property (@(posedge clk) disable iff (rst)
      rate_valid[kind] && rate_full[kind] |-> rate_taken[kind]);
  end

  // products issue per block in the order WHT, IDTX, DCT_DCT, each on its rate alone
  always_comb begin
    case (issue_type)
      TYPE_WHT: begin
        issue = rate_full[TYPE_WHT];
        issue_rate = rate_held[TYPE_WHT];
      end
      TYPE_IDTX: begin
        issue = rate_full[TYPE_IDTX];
        issue_rate = rate_held[TYPE_IDTX];
      end
      default: begin
        issue = rate_full[TYPE_DCT];
        issue_rate = rate_held[TYPE_DCT];
      end
    endcase
  end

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

  // operands, registered so that no select reaches the multiplier
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    operand_type <= issue_type;
    operand_lambda <= issue_lambda;
    operand_rate <= issue_rate;
  end

  // two partial products
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_type <= operand_type;
    partial_low <= operand_lambda * operand_rate[6:0];
    partial_high <= operand_lambda * operand_rate[12:7];
  end

  // lambda x rate
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_type <= partial_type;
    product <= 37'(partial_low) + {partial_high, 7'd0};
  end

  // products held until their block's DCT_DCT product
  always_ff @(posedge clk) begin
    if (product_valid && product_type == TYPE_WHT) begin
      wht_product <= product;
    end
    if (product_valid && product_type == TYPE_IDTX) begin
      idtx_product <= product;
    end
  end

  // with DCT_DCT last, a candidate's margin over it is its J minus lambda x R
  // of DCT_DCT, and IDTX beats WHT when its distortion is at most the gap
  assign wht_minus_idtx = {1'b0, wht_product} - {1'b0, idtx_product};
  assign wht_minus_dct = {1'b0, wht_product} - {1'b0, product};
  assign idtx_minus_dct = {1'b0, idtx_product} - {1'b0, product};

  // the differences and the IDTX distortion wait for each other; the next
  // block's differences follow 8 cycles later, in cycle 30
  assign pending_push = product_valid && product_type == TYPE_DCT;

  always_ff @(posedge clk) begin
    if (pending_push) begin
      pending_gap <= margin_flags(wht_minus_idtx);
      pending_wht <= margin_flags(wht_minus_dct);
      pending_idtx <= margin_clamp(idtx_minus_dct);
    end
    if (idtx_dist_valid) begin
      dist_held <= idtx_dist;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_full <= 1'b0;
      dist_full <= 1'b0;
    end else begin
      pending_full <= pending_push || (pending_full && !final_fire);
      dist_full <= idtx_dist_valid || (dist_full && !final_fire);
    end
  end

  // best of IDTX and WHT, and its margin over DCT_DCT
  assign final_fire = pending_full && dist_full;
  assign idtx_total = {2'd0, dist_held} + pending_idtx;
  assign idtx_beats_wht = !pending_gap[21] && (pending_gap[20] || dist_held <= pending_gap[19:0]);
  assign alt_idtx = final_eligible[1] && (!final_eligible[2] || idtx_beats_wht);

  always_ff @(posedge clk) begin
    if (rst) begin
      final_ptr <= '0;
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= final_fire;
      if (final_fire) begin
        final_ptr <= next_ptr(final_ptr);
      end
    end
  end

  always_ff @(posedge clk) begin
    verdict_ptr <= final_ptr;
    if (alt_idtx) begin
      verdict_negative <= idtx_total[21];
      verdict_large <= !idtx_total[21] && idtx_total[20];
      verdict_threshold <= idtx_total[19:0];
    end else begin
      verdict_negative <= pending_wht[21];
      verdict_large <= pending_wht[20];
      verdict_threshold <= pending_wht[19:0];
    end
    verdict_alt_valid <= final_eligible[1] || final_eligible[2];
    verdict_alt_type <= alt_idtx ? TYPE_IDTX : TYPE_WHT;
    verdict_dct_eligible <= final_eligible[0];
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

  // lane order and held results
  ring_room: assert property (@(posedge clk) disable iff (rst)
    blk_start |-> push_ptr != {!decide_ptr[3], decide_ptr[2:0]});

  issue_pushed: assert property (@(posedge clk) disable iff (rst)
    issue |-> issue_ptr != push_ptr);

  pending_held_once: assert property (@(posedge clk) disable iff (rst)
    pending_push && pending_full |-> final_fire);

  dist_held_once: assert property (@(posedge clk) disable iff (rst)
    idtx_dist_valid && dist_full |-> final_fire);

  // the IDTX distortion must arrive at least three cycles before the DCT_DCT one
  verdict_ready: assert property (@(posedge clk) disable iff (rst)
    dct_dist_valid |-> final_ptr != decide_ptr && !(verdict_valid && verdict_ptr == decide_ptr));

endmodule
