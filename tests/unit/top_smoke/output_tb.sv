`timescale 1ns/1ps
module output_tb;
  logic clk = 0;
  always #0.5 clk = ~clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst = 1;
  logic dec_valid = 0; logic [1:0] dec_type = 0; logic [5:0] dec_slot = 0; logic [3:0] dec_ctx = 0;
  logic keep_valid = 0, keep_set = 0; logic [1:0] keep_row = 0; logic [31:0] keep_data = 0;
  logic rec_dct_rd, rec_idtx_rd; logic [7:0] rec_rd_addr; logic [31:0] rec_dct_rdata, rec_idtx_rdata;
  logic lvl_dct_busy = 0, lvl_idtx_busy = 0, lvl_wht_busy = 0;
  logic lvl_dct_rd, lvl_idtx_rd, lvl_wht_rd; logic [7:0] lvl_rd_addr;
  logic [63:0] lvl_dct_rdata, lvl_idtx_rdata, lvl_wht_rdata;
  logic rec_valid, rec_first; logic [31:0] rec_data; logic [3:0] rec_ctx;
  logic ec_valid, ec_ready = 1, ec_first, ec_last; logic [63:0] ec_data; logic [1:0] ec_type; logic [3:0] ec_ctx;
  logic slot_release, busy;
  logic [2:0] lvl_used; logic [1:0] rec_used;
  logic gclk, enable_q, select_busy = 0, dct_busy = 0;

  always_ff @(posedge clk) enable_q <= rst | select_busy | dct_busy | busy;
  txd_clock_gate u_gate (.clk(clk), .enable(enable_q), .test_enable(1'b0), .gated_clk(gclk));

  txd_output dut (.clk(gclk), .*);

  // macro contents are a function of slot and row, with a per-block salt
  int salt [64];
  function automatic logic [63:0] level_word(int kind, int slot, int row);
    return {16'(kind), 16'(slot), 16'(row), 16'(salt[slot])};
  endfunction
  function automatic logic [31:0] rec_word(int kind, int slot, int row);
    return {8'(kind), 8'(slot), 8'(row), 8'(salt[slot])};
  endfunction

  int errors = 0;
  always @(posedge clk) begin
    lvl_dct_rdata <= lvl_dct_rd ? level_word(0, lvl_rd_addr[7:2], lvl_rd_addr[1:0]) : 64'hx;
    lvl_idtx_rdata <= lvl_idtx_rd ? level_word(1, lvl_rd_addr[7:2], lvl_rd_addr[1:0]) : 64'hx;
    lvl_wht_rdata <= lvl_wht_rd ? level_word(2, lvl_rd_addr[7:2], lvl_rd_addr[1:0]) : 64'hx;
    rec_dct_rdata <= rec_dct_rd ? rec_word(0, rec_rd_addr[7:2], rec_rd_addr[1:0]) : 32'hx;
    rec_idtx_rdata <= rec_idtx_rd ? rec_word(1, rec_rd_addr[7:2], rec_rd_addr[1:0]) : 32'hx;
    if (!rst && ((lvl_dct_rd && lvl_dct_busy) || (lvl_idtx_rd && lvl_idtx_busy) || (lvl_wht_rd && lvl_wht_busy))) begin
      $error("level read while the lane writes"); errors++;
    end
    if (!rst && (int'(lvl_dct_rd) + int'(lvl_idtx_rd) + int'(lvl_wht_rd) > 1)) begin $error("two level reads"); errors++; end
  end

  // lane write pattern on the level macros
  int write_pattern = 0;
  always @(negedge clk) begin
    case (write_pattern)
      0: {lvl_dct_busy, lvl_idtx_busy, lvl_wht_busy} <= 0;
      1: {lvl_dct_busy, lvl_idtx_busy, lvl_wht_busy} <= {3{cycle % 2 == 1}};
      default: {lvl_dct_busy, lvl_idtx_busy, lvl_wht_busy} <= {1'($urandom_range(0, 3) == 0), 1'($urandom_range(0, 3) == 0), 1'($urandom_range(0, 3) == 0)};
    endcase
  end

  typedef struct { int kind; int slot; int ctx; int dec_cycle; } block_t;
  block_t rec_expect [$];
  block_t ec_expect [$];
  block_t release_expect [$];
  int ec_row = 0;
  int blocks_sent = 0;
  int releases = 0;
  logic [31:0] keep_model [2][4];

  // reconstruction checks
  int rec_row = 0;
  always @(posedge clk) begin
    if (rst) begin rec_expect.delete(); rec_row = 0; end
    else if (rec_valid) begin
      if (rec_expect.size() == 0) begin $error("rec beat with no block"); errors++; end
      else begin
        block_t b;
        logic [31:0] want;
        b = rec_expect[0];
        want = b.kind == 2 ? keep_model[b.slot % 2][rec_row] : rec_word(b.kind, b.slot, rec_row);
        if (cycle != b.dec_cycle + 3 + rec_row) begin $error("rec row %0d in cycle D+%0d", rec_row, cycle - b.dec_cycle); errors++; end
        if (rec_data !== want || rec_first != (rec_row == 0) || rec_ctx != 4'(b.ctx)) begin
          $error("rec beat slot %0d row %0d: %h, expected %h", b.slot, rec_row, rec_data, want); errors++;
        end
        rec_row++;
        if (rec_row == 4) begin rec_row = 0; void'(rec_expect.pop_front()); end
      end
    end
  end

  // level beat checks
  logic held_valid = 0; logic [63:0] held_data; logic [7:0] held_fields;
  int fast_blocks = 0, first_beat_cycle = 0;
  always @(posedge clk) begin
    if (rst) begin ec_expect.delete(); ec_row = 0; held_valid = 0; end
    else begin
      if (held_valid && !(ec_valid && ec_data === held_data && {ec_type, ec_ctx, ec_first, ec_last} == held_fields)) begin
        $error("ec beat changed under back-pressure"); errors++;
      end
      held_valid = ec_valid && !ec_ready;
      held_data = ec_data; held_fields = {ec_type, ec_ctx, ec_first, ec_last};
      if (ec_valid && ec_ready) begin
        if (ec_expect.size() == 0) begin $error("ec beat with no block"); errors++; end
        else begin
          block_t b;
          b = ec_expect[0];
          if (ec_data !== level_word(b.kind, b.slot, ec_row) || ec_type != 2'(b.kind) || ec_ctx != 4'(b.ctx)
              || ec_first != (ec_row == 0) || ec_last != (ec_row == 3)) begin
            $error("ec beat slot %0d row %0d wrong", b.slot, ec_row); errors++;
          end
          if (ec_row == 0) first_beat_cycle = cycle;
          if (ec_row == 3 && cycle - first_beat_cycle == 3) fast_blocks++;
          ec_row++;
          if (ec_row == 4) begin ec_row = 0; release_expect.push_back(ec_expect.pop_front()); end
        end
      end
      if (slot_release) begin
        if (release_expect.size() == 0) begin $error("slot_release with no block"); errors++; end
        else begin void'(release_expect.pop_front()); releases++; end
      end
    end
  end

  // entropy coder readiness
  int ready_percent = 100;
  always @(negedge clk) ec_ready <= $urandom_range(0, 99) < ready_percent;

  // selector and DCT_DCT lane stand-ins
  task automatic decide(int kind, int slot, int ctx);
    // kept rows for this slot's set, a few cycles before the decision
    dct_busy <= 1;
    @(negedge clk);
    salt[slot] = $urandom;
    for (int r = 0; r < 4; r++) begin
      keep_valid <= 1; keep_set <= slot[0]; keep_row <= 2'(r); keep_data <= $urandom;
      @(negedge clk);
    end
    keep_valid <= 0;
    select_busy <= 1;
    dct_busy <= 0;
    @(negedge clk);
    dec_valid <= 1; dec_type <= 2'(kind); dec_slot <= 6'(slot); dec_ctx <= 4'(ctx);
    @(negedge clk);
    dec_valid <= 0;
    select_busy <= 0;
  endtask

  // keep model follows the port
  always @(posedge clk) if (keep_valid) keep_model[keep_set][keep_row] = keep_data;
  always @(posedge clk) if (!rst && dec_valid) begin
    block_t b; b.kind = dec_type; b.slot = dec_slot; b.ctx = dec_ctx; b.dec_cycle = cycle;
    rec_expect.push_back(b); ec_expect.push_back(b); blocks_sent++;
  end

  int next_slot = 0;
  int in_flight = 0;
  task automatic run_blocks(int count, int spacing_min, int spacing_max);
    for (int n = 0; n < count; n++) begin
      int kind = $urandom_range(0, 2);
      // the input holds at most 64 slots
      while (blocks_sent - releases >= 64) @(negedge clk);
      decide(kind, next_slot, $urandom_range(0, 15));
      next_slot = (next_slot + 1) % 64;
      repeat ($urandom_range(spacing_min, spacing_max) - 6) @(negedge clk);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    rst <= 0;
    repeat (3) @(negedge clk);

    // 1: no writes, always ready, one block per 8 cycles
    run_blocks(50, 8, 8);
    repeat (50) @(negedge clk);
    $display("phase 1: %0d blocks, %0d in four cycles", releases, fast_blocks);

    // 2: lane writes every other cycle, peak rate
    write_pattern = 1;
    run_blocks(100, 8, 8);
    repeat (50) @(negedge clk);
    $display("phase 2: %0d blocks, backlog %0d", releases, blocks_sent - releases);

    // 3: random writes and back-pressure, long idles
    write_pattern = 2;
    ready_percent = 40;
    for (int k = 0; k < 10; k++) begin
      run_blocks(30, 8, 20);
      repeat ($urandom_range(0, 200)) @(negedge clk);
    end
    ready_percent = 100;
    repeat (300) @(negedge clk);
    $display("phase 3: %0d blocks", releases);

    // 4: entropy coder stalled until every slot is held
    ready_percent = 0;
    run_blocks(64, 8, 8);
    repeat (100) @(negedge clk);
    ready_percent = 100;
    repeat (400) @(negedge clk);
    $display("phase 4: %0d blocks", releases);

    // 5: resets in mid-traffic
    ready_percent = 60;
    for (int k = 0; k < 10; k++) begin
      fork
        run_blocks(20, 8, 12);
        repeat ($urandom_range(10, 200)) @(negedge clk);
      join_any
      disable fork;
      dec_valid <= 0; keep_valid <= 0; select_busy <= 0; dct_busy <= 0;
      @(negedge clk);
      rst <= 1;
      @(posedge clk);
      #0.1;
      if (rec_valid || ec_valid) begin $error("valid during reset"); errors++; end
      repeat (16) @(negedge clk);
      rst <= 0;
      next_slot = 0; blocks_sent = 0; releases = 0; release_expect.delete();
    end
    ready_percent = 100;
    run_blocks(20, 8, 8);
    repeat (100) @(negedge clk);

    if (rec_expect.size() != 0 || ec_expect.size() != 0 || release_expect.size() != 0) begin
      $error("blocks left over: rec %0d ec %0d release %0d", rec_expect.size(), ec_expect.size(), release_expect.size()); errors++;
    end
    if (busy) begin $error("busy at the end"); errors++; end
    if (errors == 0) $display("OUTPUT PASS"); else $display("OUTPUT FAIL %0d", errors);
    $finish;
  end

  initial begin
    #3000000;
    $error("watchdog");
    $finish;
  end
endmodule
