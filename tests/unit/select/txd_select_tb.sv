module txd_select_tb;

  import txd_pkg::*;

  localparam int BLOCKS = 4000;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_AT_BLOCK = 1700;

  // lane timing in cycles after blk_start
  localparam int WHT_RATE_AT = 11;
  localparam int IDTX_RATE_AT = 14;
  localparam int IDTX_ROW_AT = 11;
  localparam int IDTX_DIST_AT = 18;
  localparam int IDTX_DIST_LATEST = 24;
  localparam int DCT_RATE_AT = 16;
  localparam int DCT_ROW_AT = 23;
  localparam int DCT_DIST_AT = 30;
  localparam int DCT_DIST_LATEST = 32;
  localparam int READ_CYCLES = 4;

  typedef struct {
    logic [5:0]  slot;
    logic [3:0]  ctx;
    logic [23:0] lambda;
    logic [2:0]  eligible;
    logic [12:0] dct_rate;
    logic [19:0] dct_dist;
    logic [12:0] idtx_rate;
    logic [19:0] idtx_dist;
    logic [12:0] wht_rate;
  } block_t;

  typedef struct {
    int at;
    int index;
  } event_t;

  // a reconstruction row, in the macro no earlier than cycle ready
  typedef struct {
    int ready;
    int index;
    bit last;
  } row_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        gate_enable;
  logic        select_clk;

  logic        blk_start_next = 1'b0;
  logic        blk_start = 1'b0;
  logic [5:0]  blk_slot = '0;
  logic [3:0]  blk_ctx = '0;
  logic [23:0] blk_lambda = '0;
  logic [2:0]  blk_eligible = '0;
  logic        dct_rate_valid = 1'b0;
  logic [12:0] dct_rate = '0;
  logic        dct_dist_valid = 1'b0;
  logic [19:0] dct_dist = '0;
  logic        idtx_rate_valid = 1'b0;
  logic [12:0] idtx_rate = '0;
  logic        idtx_dist_valid = 1'b0;
  logic [19:0] idtx_dist = '0;
  logic        wht_rate_valid = 1'b0;
  logic [12:0] wht_rate = '0;
  logic        proto_next = 1'b0;
  logic        proto_error = 1'b0;
  logic [4:0]  count_clear = '0;

  logic        dec_valid;
  logic [1:0]  dec_type;
  logic [5:0]  dec_slot;
  logic [3:0]  dec_ctx;
  logic [31:0] count_dct;
  logic [31:0] count_idtx;
  logic [31:0] count_wht;
  logic [31:0] count_none;
  logic [31:0] count_proto;
  logic        busy;

  always #5 clk = !clk;

  // the top's gate for the selector, opened a cycle ahead of its work
  always_ff @(posedge clk) begin
    gate_enable <= rst || busy || blk_start_next || proto_next;
  end

  txd_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(1'b0),
    .gated_clk(select_clk)
  );

  txd_select dut (
    .clk(select_clk),
    .rst(rst),
    .blk_start(blk_start),
    .blk_slot(blk_slot),
    .blk_ctx(blk_ctx),
    .blk_lambda(blk_lambda),
    .blk_eligible(blk_eligible),
    .dct_rate_valid(dct_rate_valid),
    .dct_rate(dct_rate),
    .dct_dist_valid(dct_dist_valid),
    .dct_dist(dct_dist),
    .idtx_rate_valid(idtx_rate_valid),
    .idtx_rate(idtx_rate),
    .idtx_dist_valid(idtx_dist_valid),
    .idtx_dist(idtx_dist),
    .wht_rate_valid(wht_rate_valid),
    .wht_rate(wht_rate),
    .dec_valid(dec_valid),
    .dec_type(dec_type),
    .dec_slot(dec_slot),
    .dec_ctx(dec_ctx),
    .proto_error(proto_error),
    .count_clear(count_clear),
    .count_dct(count_dct),
    .count_idtx(count_idtx),
    .count_wht(count_wht),
    .count_none(count_none),
    .count_proto(count_proto),
    .busy(busy)
  );

  block_t blocks [BLOCKS];
  int     start_at [BLOCKS];
  int     idtx_dist_seen [BLOCKS];

  // lane results, each list in block order
  event_t wht_events [$];
  event_t idtx_rate_events [$];
  event_t idtx_dist_events [$];
  event_t dct_rate_events [$];
  event_t dct_dist_events [$];

  // write buffers of the two reconstruction lanes, which yield to the
  // output's read of the chosen reconstruction
  bit     buffered = 1'b0;
  row_t   idtx_rows [$];
  row_t   dct_rows [$];
  int     idtx_blocked_until = -1;
  int     dct_blocked_until = -1;

  int          cycle = 0;
  int          created = 0;
  int          decided = 0;
  int          errors = 0;
  int          ties = 0;
  int          none_blocks = 0;
  int          next_start = 40;
  int          reset_until = 0;
  int          dropped = 0;
  bit          draining = 1'b0;
  bit          inject_error = 1'b0;
  int          kind_count [3] = '{0, 0, 0};

  // timing reached
  int          spaced_8 = 0;
  int          idtx_overtaken = 0;
  int          idtx_dist_latest = 0;
  int          dct_dist_earliest = 1000;
  int          dct_dist_latest = 0;
  int          closest_dists = 1000;
  int          last_idtx_rate = -1;
  int          buffer_peak = 0;

  // expected decision for the current cycle
  bit          expect_dec = 1'b0;
  logic [1:0]  expect_type;
  logic [5:0]  expect_slot;
  logic [3:0]  expect_ctx;
  bit          expect_none;

  // counter model
  longint unsigned model_count [5] = '{0, 0, 0, 0, 0};
  logic [4:0]  last_clear = '0;
  bit          last_dec = 1'b0;
  logic [1:0]  last_type;
  bit          last_none;
  bit          last_proto = 1'b0;
  bit          last_rst = 1'b1;
  bit          last_gate = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [23:0] draw_lambda();
    case ($urandom % 6)
      0: return 24'd0;
      1: return 24'(pick(1, 255));
      2: return 24'hFF_FFFF;
      3: return 24'(pick(1, 4095));
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic logic [12:0] draw_rate();
    case ($urandom % 5)
      0: return 13'd0;
      1: return 13'h1FFF;
      2: return 13'(pick(0, 300));
      default: return 13'($urandom);
    endcase
  endfunction

  function automatic logic [19:0] draw_dist();
    case ($urandom % 5)
      0: return 20'd0;
      1: return 20'hF_FFFF;
      2: return 20'(pick(0, 5000));
      default: return 20'($urandom);
    endcase
  endfunction

  function automatic longint cost(input logic [19:0] distortion, input logic [23:0] lambda, input logic [12:0] rate);
    return longint'(distortion) + longint'(lambda) * longint'(rate);
  endfunction

  // bring two candidates to equal J, or one apart, where the ranges allow
  function automatic void force_near(inout block_t b);
    longint target;
    longint rest;
    int offset;
    offset = pick(-1, 1);
    case ($urandom % 4)
      0: begin
        b.idtx_rate = b.dct_rate;
        target = longint'(b.dct_dist) + offset;
        if (target >= 0 && target < (1 << 20)) begin
          b.idtx_dist = 20'(target);
        end
      end
      1: begin
        rest = cost(b.dct_dist, b.lambda, b.dct_rate) - longint'(b.lambda) * longint'(b.wht_rate) + offset;
        if (rest >= 0 && rest < (1 << 20)) begin
          b.dct_dist = 20'(longint'(b.lambda) * longint'(b.wht_rate) - longint'(b.lambda) * longint'(b.dct_rate) + offset);
        end else begin
          b.wht_rate = b.dct_rate;
          b.dct_dist = 20'(offset > 0 ? offset : 0);
        end
      end
      2: begin
        b.wht_rate = b.idtx_rate;
        b.idtx_dist = 20'(offset > 0 ? offset : 0);
      end
      default: begin
        b.idtx_rate = b.dct_rate;
        b.idtx_dist = b.dct_dist;
        b.wht_rate = b.dct_rate;
        b.dct_dist = 20'd0;
        b.idtx_dist = 20'd0;
      end
    endcase
  endfunction

  function automatic block_t draw_block(input int index);
    block_t b;
    b.slot = 6'(index);
    b.ctx = 4'($urandom % 12);
    b.lambda = draw_lambda();
    b.eligible = 3'($urandom);
    b.dct_rate = draw_rate();
    b.dct_dist = draw_dist();
    b.idtx_rate = draw_rate();
    b.idtx_dist = draw_dist();
    b.wht_rate = draw_rate();
    if ($urandom % 3 == 0) begin
      force_near(b);
    end
    return b;
  endfunction

  // candidates in the order DCT_DCT, IDTX, WHT; a later one needs a strictly lower J
  function automatic void reference(input block_t b, output logic [1:0] kind, output bit none, output bit tie);
    longint j [3];
    longint best;
    bit found;
    j[0] = cost(b.dct_dist, b.lambda, b.dct_rate);
    j[1] = cost(b.idtx_dist, b.lambda, b.idtx_rate);
    j[2] = cost(20'd0, b.lambda, b.wht_rate);
    found = 1'b0;
    tie = 1'b0;
    kind = TYPE_DCT;
    best = 0;
    for (int k = 0; k < 3; k++) begin
      if (b.eligible[k]) begin
        if (found && j[k] == best) begin
          tie = 1'b1;
        end
        if (!found || j[k] < best || (inject_error && j[k] == best)) begin
          kind = 2'(k);
          best = j[k];
          found = 1'b1;
        end
      end
    end
    none = !found;
  endfunction

  function automatic int block_gap();
    case ($urandom % 40)
      0: return pick(40, 120);
      1, 2, 3: return pick(9, 14);
      default: return 8;
    endcase
  endfunction

  // distortion times across the lanes' range, most often at its far ends
  function automatic int idtx_dist_offset();
    case ($urandom % 4)
      0, 1: return IDTX_DIST_LATEST;
      2: return IDTX_DIST_AT;
      default: return pick(IDTX_DIST_AT, IDTX_DIST_LATEST);
    endcase
  endfunction

  function automatic int dct_dist_offset();
    case ($urandom % 8)
      0, 1, 2, 3: return DCT_DIST_AT;
      4: return pick(DCT_DIST_LATEST + 1, DCT_DIST_LATEST + 2);
      default: return pick(DCT_DIST_AT, DCT_DIST_LATEST);
    endcase
  endfunction

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endfunction

  // the block whose result a lane gives in this cycle, or -1
  function automatic int due(input event_t events [$]);
    if (events.size() == 0 || events[0].at > cycle) begin
      return -1;
    end
    if (events[0].at < cycle) begin
      fail($sformatf("lane result for block %0d passed over", events[0].index));
    end
    return events[0].index;
  endfunction

  // the block whose last row is written in this cycle, -1 for another row and
  // -2 for none; the distortion follows by a cycle, and never before the SSE
  function automatic int row_written(input row_t rows [$], input int blocked_until);
    if (rows.size() == 0 || rows[0].ready > cycle || cycle <= blocked_until) begin
      return -2;
    end
    return rows[0].last ? rows[0].index : -1;
  endfunction

  function automatic event_t dist_after(input int index, input int dist_at);
    int at;
    at = start_at[index] + dist_at;
    return '{at: at > cycle + 1 ? at : cycle + 1, index: index};
  endfunction

  function automatic int buffer_depth(input row_t rows [$]);
    int depth;
    depth = 0;
    foreach (rows[k]) begin
      depth += int'(rows[k].ready <= cycle);
    end
    return depth;
  endfunction

  initial begin
    int seed;
    string lanes;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    inject_error = $test$plusargs("inject_error");
    if ($value$plusargs("lanes=%s", lanes)) begin
      buffered = lanes == "buffered";
    end
  end

  always @(negedge clk) begin
    block_t b;
    logic [1:0] kind;
    bit none;
    bit tie;
    int index;
    int at;
    logic [31:0] seen [5];

    // decision of the cycle
    if (dec_valid !== expect_dec) begin
      fail($sformatf("dec_valid %b, expected %b", dec_valid, expect_dec));
    end else if (expect_dec) begin
      if (dec_type !== expect_type || dec_slot !== expect_slot || dec_ctx !== expect_ctx) begin
        fail($sformatf("decision type %0d slot %0d ctx %0d, expected %0d %0d %0d",
                       dec_type, dec_slot, dec_ctx, expect_type, expect_slot, expect_ctx));
      end
    end

    // counters after the last edge, which the gate may have held back; a
    // reset or a clear then acts at the next edge, and a count must never wait
    if (!last_gate && (last_dec || last_proto)) begin
      fail("count event at an edge that the gate held back");
    end
    for (int k = 0; k < 5; k++) begin
      if (!last_gate) begin
        continue;
      end
      if (last_rst || last_clear[k]) begin
        model_count[k] = 0;
      end else if ((k < 3 && last_dec && last_type == 2'(k)) || (k == 3 && last_dec && last_none) || (k == 4 && last_proto)) begin
        model_count[k] = (model_count[k] + 1) & 64'hFFFF_FFFF;
      end
    end
    seen = '{count_dct, count_idtx, count_wht, count_none, count_proto};
    for (int k = 0; k < 5; k++) begin
      if (seen[k] !== 32'(model_count[k])) begin
        fail($sformatf("counter %0d is %0d, expected %0d", k, seen[k], model_count[k]));
      end
    end
    last_dec = expect_dec;
    last_type = expect_type;
    last_none = expect_none;

    // core reset in mid-traffic discards every block in flight, in the lanes too
    if (created == RESET_AT_BLOCK && reset_until == 0 && cycle == next_start - 3) begin
      reset_until = cycle + RESET_CYCLES;
      wht_events.delete();
      idtx_rate_events.delete();
      idtx_dist_events.delete();
      dct_rate_events.delete();
      dct_dist_events.delete();
      idtx_rows.delete();
      dct_rows.delete();
      idtx_blocked_until = -1;
      dct_blocked_until = -1;
      next_start = reset_until + pick(1, 4);
      dropped = created - decided;
      decided = created;
    end
    rst = cycle < 4 || cycle < reset_until;
    last_rst = rst;

    // write buffers, blocked from the cycle after a decision for four cycles
    if (buffered) begin
      at = buffer_depth(idtx_rows) > buffer_depth(dct_rows) ? buffer_depth(idtx_rows) : buffer_depth(dct_rows);
      buffer_peak = at > buffer_peak ? at : buffer_peak;
      index = row_written(idtx_rows, idtx_blocked_until);
      if (index >= 0) begin
        idtx_dist_events.push_back(dist_after(index, IDTX_DIST_AT));
      end
      if (index != -2) begin
        void'(idtx_rows.pop_front());
      end
      index = row_written(dct_rows, dct_blocked_until);
      if (index >= 0) begin
        dct_dist_events.push_back(dist_after(index, DCT_DIST_AT));
      end
      if (index != -2) begin
        void'(dct_rows.pop_front());
      end
      if (dec_valid && !rst) begin
        if (dec_type == TYPE_IDTX) begin
          idtx_blocked_until = cycle + READ_CYCLES;
        end
        if (dec_type == TYPE_DCT) begin
          dct_blocked_until = cycle + READ_CYCLES;
        end
      end
    end

    // block start
    blk_start = 1'b0;
    if (cycle == next_start && created < BLOCKS) begin
      b = draw_block(created);
      blocks[created] = b;
      start_at[created] = cycle;
      idtx_dist_seen[created] = -1;
      blk_start = 1'b1;
      blk_slot = b.slot;
      blk_ctx = b.ctx;
      blk_lambda = b.lambda;
      blk_eligible = b.eligible;
      if (created != 0 && cycle - start_at[created - 1] == 8) begin
        spaced_8++;
      end
      wht_events.push_back('{at: cycle + WHT_RATE_AT, index: created});
      idtx_rate_events.push_back('{at: cycle + IDTX_RATE_AT, index: created});
      dct_rate_events.push_back('{at: cycle + DCT_RATE_AT, index: created});
      if (buffered) begin
        for (int row = 0; row < 4; row++) begin
          idtx_rows.push_back('{ready: cycle + IDTX_ROW_AT + 2 * row, index: created, last: row == 3});
          dct_rows.push_back('{ready: cycle + DCT_ROW_AT + 2 * row, index: created, last: row == 3});
        end
      end else begin
        at = cycle + idtx_dist_offset();
        if (idtx_dist_events.size() != 0 && at <= idtx_dist_events[$].at) begin
          at = idtx_dist_events[$].at + 1;
        end
        idtx_dist_events.push_back('{at: at, index: created});
        at = cycle + dct_dist_offset();
        if (dct_dist_events.size() != 0 && at <= dct_dist_events[$].at) begin
          at = dct_dist_events[$].at + 1;
        end
        dct_dist_events.push_back('{at: at, index: created});
      end
      created++;
      next_start = cycle + block_gap();
    end else begin
      blk_lambda = 24'($urandom);
      blk_eligible = 3'($urandom);
    end
    blk_start_next = cycle + 1 == next_start && created < BLOCKS;

    // lane results
    index = due(wht_events);
    wht_rate_valid = index >= 0;
    wht_rate = wht_rate_valid ? blocks[index].wht_rate : 13'($urandom);
    if (wht_rate_valid) begin
      void'(wht_events.pop_front());
    end

    index = due(idtx_rate_events);
    idtx_rate_valid = index >= 0;
    idtx_rate = idtx_rate_valid ? blocks[index].idtx_rate : 13'($urandom);
    if (idtx_rate_valid) begin
      void'(idtx_rate_events.pop_front());
      last_idtx_rate = index;
    end

    index = due(idtx_dist_events);
    idtx_dist_valid = index >= 0;
    idtx_dist = idtx_dist_valid ? blocks[index].idtx_dist : 20'($urandom);
    if (idtx_dist_valid) begin
      void'(idtx_dist_events.pop_front());
      idtx_dist_seen[index] = cycle;
      idtx_overtaken += int'(last_idtx_rate > index);
      at = cycle - start_at[index];
      idtx_dist_latest = at > idtx_dist_latest ? at : idtx_dist_latest;
    end

    index = due(dct_rate_events);
    dct_rate_valid = index >= 0;
    dct_rate = dct_rate_valid ? blocks[index].dct_rate : 13'($urandom);
    if (dct_rate_valid) begin
      void'(dct_rate_events.pop_front());
    end

    index = due(dct_dist_events);
    dct_dist_valid = index >= 0;
    dct_dist = dct_dist_valid ? blocks[index].dct_dist : 20'($urandom);
    if (dct_dist_valid) begin
      void'(dct_dist_events.pop_front());
    end

    expect_dec = 1'b0;
    if (dct_dist_valid) begin
      b = blocks[index];
      at = cycle - start_at[index];
      dct_dist_earliest = at < dct_dist_earliest ? at : dct_dist_earliest;
      dct_dist_latest = at > dct_dist_latest ? at : dct_dist_latest;
      at = cycle - idtx_dist_seen[index];
      closest_dists = at < closest_dists ? at : closest_dists;
      reference(b, kind, none, tie);
      expect_dec = 1'b1;
      expect_type = kind;
      expect_slot = b.slot;
      expect_ctx = b.ctx;
      expect_none = none;
      kind_count[kind]++;
      ties += int'(tie);
      none_blocks += int'(none);
      decided++;
    end

    // protocol errors, announced a cycle ahead to the gate
    proto_error = proto_next;
    draining = created == BLOCKS && decided == BLOCKS;
    proto_next = !rst && !draining && $urandom % 53 == 0;
    last_proto = proto_error && !rst;

    // clears last one axi_clk cycle, two clk cycles from an even cycle
    if (cycle % 2 == 0) begin
      count_clear = '0;
      if (!rst && !draining && $urandom % 29 == 0) begin
        count_clear = 5'($urandom);
      end
    end
    last_clear = count_clear;
    last_gate = gate_enable === 1'b1;

    // the ring must drain once blocks stop
    if (draining && dct_dist_events.size() == 0 && dct_rows.size() == 0 && !expect_dec) begin
      if (cycle > next_start + 60) begin
        if (busy !== 1'b0) begin
          fail("busy still high after the last decision");
        end
        // the run must reach the timing that overran the single result registers
        if (idtx_overtaken == 0) begin
          fail("no IDTX distortion arrived after the next block's IDTX rate");
        end
        if (spaced_8 < BLOCKS / 2) begin
          fail($sformatf("only %0d blocks started 8 cycles after the previous one", spaced_8));
        end
        if (buffer_peak > 4) begin
          fail($sformatf("the lane model held %0d rows, more than a write buffer holds", buffer_peak));
        end
        // cycles as the plan counts them, with blk_start in cycle 2
        $display("select: %s lanes, %0d blocks 8 cycles apart, IDTX distortion up to cycle %0d, DCT_DCT distortion in cycles %0d to %0d and at least %0d cycles after the IDTX one, %0d IDTX distortions after the next block's IDTX rate, %0d rows buffered at most",
                 buffered ? "buffered" : "envelope", spaced_8, idtx_dist_latest + 2, dct_dist_earliest + 2, dct_dist_latest + 2,
                 closest_dists, idtx_overtaken, buffer_peak);
        $display("select: %0d decisions, %0d dropped by the reset, %0d ties, %0d without candidate, types %0d %0d %0d, %0d errors",
                 decided - dropped, dropped, ties, none_blocks, kind_count[0], kind_count[1], kind_count[2], errors);
        if (errors != 0) begin
          $fatal(1, "select: FAIL");
        end
        $display("select: PASS");
        $finish;
      end
    end else if (cycle > 200000) begin
      $fatal(1, "select: time-out after %0d of %0d blocks", decided, BLOCKS);
    end
  end

endmodule
