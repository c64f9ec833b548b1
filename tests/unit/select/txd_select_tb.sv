module txd_select_tb;

  import txd_pkg::*;

  localparam int BLOCKS = 4000;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_AT_BLOCK = 1700;

  // lane latencies from blk_start, each lane in block order
  localparam int WHT_RATE_AT = 10;
  localparam int IDTX_RATE_AT = 14;
  localparam int IDTX_DIST_AT = 14;
  localparam int DCT_RATE_AT = 15;
  localparam int DCT_DIST_AT = 33;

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
  int wht_at [int];
  int idtx_rate_at [int];
  int idtx_dist_at [int];
  int dct_rate_at [int];
  int dct_dist_at [int];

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

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    inject_error = $test$plusargs("inject_error");
  end

  always @(negedge clk) begin
    block_t b;
    logic [1:0] kind;
    bit none;
    bit tie;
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

    // counters after the last edge
    for (int k = 0; k < 5; k++) begin
      if (last_rst || last_clear[k]) begin
        model_count[k] = 0;
      end else if ((k < 3 && last_dec && last_type == 2'(k)) || (k == 3 && last_dec && last_none) || (k == 4 && last_proto)) begin
        model_count[k] = (model_count[k] + 1) & 64'hFFFF_FFFF;
      end
    end
    // in the second cycle of a clear the counter may still show its old value,
    // since the gate opens only then, and the register file reads it as 0
    seen = '{count_dct, count_idtx, count_wht, count_none, count_proto};
    for (int k = 0; k < 5; k++) begin
      if (seen[k] !== 32'(model_count[k]) && !(cycle % 2 == 1 && count_clear[k])) begin
        fail($sformatf("counter %0d is %0d, expected %0d", k, seen[k], model_count[k]));
      end
    end
    last_dec = expect_dec;
    last_type = expect_type;
    last_none = expect_none;

    // core reset in mid-traffic discards every block in flight
    if (created == RESET_AT_BLOCK && reset_until == 0 && cycle == next_start - 3) begin
      reset_until = cycle + RESET_CYCLES;
      wht_at.delete();
      idtx_rate_at.delete();
      idtx_dist_at.delete();
      dct_rate_at.delete();
      dct_dist_at.delete();
      next_start = reset_until + pick(1, 4);
      dropped = created - decided;
      decided = created;
    end
    rst = cycle < 4 || cycle < reset_until;
    last_rst = rst;

    // block start
    blk_start = 1'b0;
    if (cycle == next_start && created < BLOCKS) begin
      b = draw_block(created);
      blocks[created] = b;
      blk_start = 1'b1;
      blk_slot = b.slot;
      blk_ctx = b.ctx;
      blk_lambda = b.lambda;
      blk_eligible = b.eligible;
      wht_at[cycle + WHT_RATE_AT + pick(0, 2)] = created;
      idtx_rate_at[cycle + IDTX_RATE_AT + pick(-1, 2)] = created;
      idtx_dist_at[cycle + IDTX_DIST_AT + pick(-2, 3)] = created;
      dct_rate_at[cycle + DCT_RATE_AT + pick(-1, 2)] = created;
      dct_dist_at[cycle + DCT_DIST_AT + pick(0, 1)] = created;
      created++;
      next_start = cycle + block_gap();
    end else begin
      blk_lambda = 24'($urandom);
      blk_eligible = 3'($urandom);
    end
    blk_start_next = cycle + 1 == next_start && created < BLOCKS;

    // lane results
    wht_rate_valid = wht_at.exists(cycle);
    wht_rate = wht_rate_valid ? blocks[wht_at[cycle]].wht_rate : 13'($urandom);
    idtx_rate_valid = idtx_rate_at.exists(cycle);
    idtx_rate = idtx_rate_valid ? blocks[idtx_rate_at[cycle]].idtx_rate : 13'($urandom);
    idtx_dist_valid = idtx_dist_at.exists(cycle);
    idtx_dist = idtx_dist_valid ? blocks[idtx_dist_at[cycle]].idtx_dist : 20'($urandom);
    dct_rate_valid = dct_rate_at.exists(cycle);
    dct_rate = dct_rate_valid ? blocks[dct_rate_at[cycle]].dct_rate : 13'($urandom);
    dct_dist_valid = dct_dist_at.exists(cycle);
    dct_dist = dct_dist_valid ? blocks[dct_dist_at[cycle]].dct_dist : 20'($urandom);

    wht_at.delete(cycle);
    idtx_rate_at.delete(cycle);
    idtx_dist_at.delete(cycle);
    dct_rate_at.delete(cycle);

    expect_dec = 1'b0;
    if (dct_dist_valid) begin
      b = blocks[dct_dist_at[cycle]];
      dct_dist_at.delete(cycle);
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

    // the ring must drain once blocks stop
    if (draining && dct_dist_at.size() == 0 && !expect_dec) begin
      if (cycle > next_start + 60) begin
        if (busy !== 1'b0) begin
          fail("busy still high after the last decision");
        end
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
