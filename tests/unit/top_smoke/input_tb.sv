`timescale 1ns/1ps
module input_tb;
  logic clk = 0;
  always #0.5 clk = ~clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst = 1;
  logic in_valid = 0, in_ready, in_first = 0;
  logic [63:0] in_data = 0;
  logic [95:0] in_desc = 0;
  logic run = 1;
  logic [2:0] type_enable = 3'b111;
  logic tbl_req = 0, tbl_grant;
  logic [2:0] rate_busy;
  logic blk_start_next, blk_start;
  logic [143:0] blk_residual; logic [127:0] blk_source, blk_pred;
  logic [5:0] blk_slot; logic [3:0] blk_ctx; logic blk_chroma;
  logic [11:0] blk_dc_q, blk_ac_q; logic [15:0] blk_dc_fq, blk_ac_fq; logic [7:0] blk_rnd;
  logic [23:0] blk_lambda; logic [2:0] blk_eligible;
  logic inb0_ce, inb0_we, inb1_ce, inb1_we; logic [7:0] inb0_addr, inb1_addr; logic [63:0] inb0_wdata, inb1_wdata;
  logic inb_rd = 0, inb_rd_set = 0; logic [7:0] inb_rd_addr = 0;
  logic slot_release = 0;
  logic [6:0] slots_used; logic stopped, proto_error, capture_valid, busy;
  logic gclk, enable_q;

  always_ff @(posedge clk) enable_q <= rst | (in_valid & in_ready) | capture_valid | busy;
  txd_clock_gate u_gate (.clk(clk), .enable(enable_q), .test_enable(1'b0), .gated_clk(gclk));

  txd_input dut (.*);

  int writes = 0;
  int conflicts = 0;
  function automatic logic pending_write_bank(int bank);
    return dut.write_pending != 0 && dut.write_bank == bank;
  endfunction
  // input buffers, overwriting
  logic [63:0] mem [2][256];
  logic [63:0] inb0_rdata, inb1_rdata;
  always @(posedge clk) begin
    if (inb0_ce) begin if (inb0_we) mem[0][inb0_addr] <= inb0_wdata; inb0_rdata <= mem[0][inb0_addr]; end
    if (inb1_ce) begin if (inb1_we) mem[1][inb1_addr] <= inb1_wdata; inb1_rdata <= mem[1][inb1_addr]; end
    if (inb0_ce && inb0_we && inb_rd && !inb_rd_set) begin $error("write on a buffer being read"); errors++; end
    if ((inb0_ce && inb0_we) || (inb1_ce && inb1_we)) writes++;
    if (inb_rd && ((inb_rd_set == 0 && pending_write_bank(0)) || (inb_rd_set == 1 && pending_write_bank(1)))) conflicts++;
    if (inb1_ce && inb1_we && inb_rd && inb_rd_set) begin $error("write on a buffer being read"); errors++; end
  end

  typedef struct {
    logic [63:0] rows [4];
    logic [95:0] desc;
    logic [2:0] enable;
    int slot;
    int last_cycle;
  } block_t;

  block_t expected [$];
  block_t started [$];
  int errors = 0;
  int proto_expected = 0, proto_seen = 0;
  int blocks_started = 0;
  int model_row = 0;
  int model_slot = 0;
  int model_used = 0;
  block_t filling;
  int last_accept = -100;

  // percentage of beats with a protocol error
  int p_error = 0;

  // --- framing model at every edge
  logic prev_tbl_req = 0, prev_run = 1;
  always @(posedge clk) begin
    if (rst) begin
      model_row = 0; model_slot = 0; model_used = 0; expected.delete(); last_accept = -100;
    end else if (in_valid && in_ready) begin
      if (model_row == 0 && !in_first) begin
        proto_expected++;
      end else begin
        if (model_row == 0) begin
          if (prev_tbl_req) begin $error("first beat accepted while a table write waits"); errors++; end
          if (!prev_run) begin $error("first beat accepted with RUN clear"); errors++; end
          if (model_used - int'(slot_release) >= 64) begin $error("first beat accepted with every slot in use"); errors++; end
          filling.desc = in_desc; filling.enable = type_enable; filling.slot = model_slot;
          model_used++;
          if (in_desc[95:92] > 11) proto_expected++;
        end else if (in_first) proto_expected++;
        filling.rows[model_row] = in_data;
        if (model_row == 3) begin
          if (cycle - last_accept < 8) begin $error("last beats %0d cycles apart", cycle - last_accept); errors++; end
          filling.last_cycle = cycle;
          last_accept = cycle;
          expected.push_back(filling);
          model_slot = (model_slot + 1) % 64;
        end
        model_row = (model_row + 1) % 4;
      end
    end
    if (!rst && slot_release) model_used--;
    prev_tbl_req = tbl_req;
    prev_run = run;
  end

  // --- block start checks
  block_t current;
  int current_start = -100;
  logic [143:0] hold_residual; logic [5:0] hold_slot; logic [23:0] hold_lambda;
  always @(posedge clk) begin
    if (!rst) begin
      if (proto_error) proto_seen++;
      if (blk_start) begin
        if (expected.size() == 0) begin $error("blk_start with no block"); errors++; end
        else begin
          current = expected.pop_front();
          current_start = cycle;
          if (cycle != current.last_cycle + 2) begin $error("blk_start in cycle %0d of the block", cycle - current.last_cycle); errors++; end
          check_block(current);
          started.push_back(current);
          blocks_started++;
          hold_residual = blk_residual; hold_slot = blk_slot; hold_lambda = blk_lambda;
        end
      end else if (cycle - current_start < 8) begin
        if (blk_residual != hold_residual || blk_slot != hold_slot || blk_lambda != hold_lambda) begin
          $error("block bus changed %0d cycles after blk_start", cycle - current_start); errors++;
        end
      end
      if (blk_start_next && !(expected.size() > 0 && expected[0].last_cycle == cycle - 1)) begin
        $error("blk_start_next out of place"); errors++;
      end
    end
  end

  task automatic check_block(block_t b);
    logic [143:0] residual; logic [127:0] source, pred; logic [2:0] eligible;
    for (int r = 0; r < 4; r++) for (int c = 0; c < 4; c++) begin
      residual[36*r + 9*c +: 9] = {1'b0, b.rows[r][8*c +: 8]} - {1'b0, b.rows[r][32 + 8*c +: 8]};
      source[32*r + 8*c +: 8] = b.rows[r][8*c +: 8];
      pred[32*r + 8*c +: 8] = b.rows[r][32 + 8*c +: 8];
    end
    eligible = b.desc[90:88] & b.enable & {b.desc[91], 2'b11};
    if (blk_residual !== residual) begin $error("residual"); errors++; end
    if (blk_source !== source || blk_pred !== pred) begin $error("source or prediction"); errors++; end
    if (blk_slot != 6'(b.slot)) begin $error("slot %0d, expected %0d", blk_slot, b.slot); errors++; end
    if (blk_ctx != b.desc[95:92] || blk_chroma != ((b.desc[95:92] % 3) != 0)) begin $error("context"); errors++; end
    if (blk_dc_q != b.desc[11:0] || blk_ac_q != b.desc[23:12] || blk_dc_fq != b.desc[39:24] || blk_ac_fq != b.desc[55:40]
        || blk_rnd != b.desc[63:56] || blk_lambda != b.desc[87:64]) begin $error("descriptor fields"); errors++; end
    if (blk_eligible != eligible) begin $error("eligible %b, expected %b", blk_eligible, eligible); errors++; end
  endtask

  // --- lane stand-in: rate_busy and input buffer reads
  int lane_start [$];
  int read_offsets [4];
  always @(posedge clk) begin
    if (rst) lane_start.delete();
    else if (blk_start) lane_start.push_back(cycle);
    while (lane_start.size() > 0 && cycle - lane_start[0] > 40) void'(lane_start.pop_front());
  end
  assign rate_busy = {3{lane_busy_now()}};
  function automatic logic lane_busy_now();
    foreach (lane_start[i]) if (cycle - lane_start[i] >= 1 && cycle - lane_start[i] <= 16) return 1;
    return 0;
  endfunction

  // reads scheduled at fixed offsets from blk_start
  typedef struct { int at; int slot; int row; logic [63:0] data; } read_t;
  read_t reads [$];
  read_t pending_check [$];
  always @(negedge clk) begin
    inb_rd <= 0;
    if (reads.size() > 0 && reads[0].at <= cycle) begin
      read_t rd;
      rd = reads.pop_front();
      if (rd.at != cycle) begin $error("read schedule slipped %0d %0d", rd.at, cycle); errors++; end
      inb_rd <= 1; inb_rd_set <= rd.slot[0]; inb_rd_addr <= 8'({rd.slot[5:1], rd.row[1:0]});
      pending_check.push_back(rd);
    end
  end
  always @(posedge clk) begin
    if (rst) begin reads.delete(); end
    else if (blk_start) begin
      for (int r = 0; r < 4; r++) begin
        read_t rd; rd.at = cycle + read_offsets[r]; rd.slot = blk_slot; rd.row = r;
        rd.data = {blk_pred[32*r +: 32], blk_source[32*r +: 32]};
        reads.push_back(rd);
      end
    end
  end
  // read data arrives in the cycle after the read
  logic check_now = 0; read_t check_read;
  always @(posedge clk) begin
    if (check_now) begin
      logic [63:0] got;
      got = check_read.slot[0] ? inb1_rdata : inb0_rdata;
      if (got !== check_read.data) begin $error("input buffer slot %0d row %0d: %h, expected %h", check_read.slot, check_read.row, got, check_read.data); errors++; end
    end
    check_now = 0;
    if (inb_rd && pending_check.size() > 0) begin check_read = pending_check.pop_front(); check_now = 1; end
  end

  // --- output stand-in: slot release in ring order
  int release_at [$];
  int release_stall = 0;
  logic release_hold = 0;
  always @(posedge clk) begin
    if (rst) release_at.delete();
    else if (blk_start) release_at.push_back(cycle + 44 + $urandom_range(0, release_stall));
  end
  int last_release = 0;
  always @(negedge clk) begin
    slot_release <= 0;
    if (!rst && !release_hold && release_at.size() > 0 && release_at[0] <= cycle && cycle > last_release + 3) begin
      void'(release_at.pop_front());
      slot_release <= 1;
      last_release = cycle;
    end
  end
  

  // --- table-write stand-in
  int tbl_rate = 0;
  always @(negedge clk) begin
    if (!tbl_req && !tbl_grant && $urandom_range(0, 999) < tbl_rate) tbl_req <= 1;
    else if (tbl_req && tbl_grant && $urandom_range(0, 3) == 0) tbl_req <= 0;
  end
  always @(posedge clk) begin
    if (!rst && tbl_grant && tbl_req) begin
      if (model_row != 0 || expected.size() != 0 || rate_busy != 0) begin
        $error("table grant with a block ahead of the rate stages"); errors++;
      end
      foreach (lane_start[i]) if (cycle - lane_start[i] <= 2) begin $error("table grant right after blk_start"); errors++; end
    end
  end

  // --- beat source
  task automatic send_beat(logic first, logic [63:0] data, logic [95:0] desc);
    in_valid <= 1; in_first <= first; in_data <= data; in_desc <= desc;
    do @(posedge clk); while (!(in_valid && in_ready));
    @(negedge clk);
    in_valid <= 0; in_first <= $urandom; in_data <= {$urandom, $urandom}; in_desc <= {$urandom, $urandom, $urandom};
  endtask

  task automatic gap(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic send_block(int gap_max);
    logic [95:0] desc = {$urandom, $urandom, $urandom};
    if ($urandom_range(0, 99) >= p_error) desc[95:92] = 4'($urandom_range(0, 11));
    for (int r = 0; r < 4; r++) begin
      logic first = (r == 0);
      if (r > 0 && $urandom_range(0, 99) < p_error) first = 1;
      send_beat(first, {$urandom, $urandom}, desc);
      if (gap_max > 0) gap($urandom_range(0, gap_max));
    end
  endtask

  task automatic stray_beat();
    send_beat(0, {$urandom, $urandom}, {$urandom, $urandom, $urandom});
  endtask

  task automatic reset_for(int n);
    @(negedge clk); rst <= 1; repeat (n) @(negedge clk); rst <= 0;
  endtask

  int max_used = 0, grants = 0, min_interval = 1000, last_start = -1000;
  int interval_hist [int];
  always @(posedge clk) begin
    if (slots_used > max_used) max_used = slots_used;
    if (tbl_grant && tbl_req && !$past(tbl_grant)) grants++;
    if (blk_start) begin
      interval_hist[cycle - last_start]++;
      if (cycle - last_start < min_interval) min_interval = cycle - last_start;
      last_start = cycle;
    end
  end
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    // the DCT_DCT lane reads rows in steps 19, 21, 23 and 25 after blk_start
    read_offsets = '{19, 21, 23, 25};
    repeat (5) @(negedge clk);
    rst <= 0;
    @(negedge clk);

    // 1: back to back, check the 8-cycle interval
    for (int b = 0; b < 20; b++) send_block(0);
    gap(60);
    $display("phase 1 blocks %0d", blocks_started);

    // 2: random gaps and idles of every length
    for (int b = 0; b < 200; b++) begin
      send_block($urandom_range(0, 3));
      if ($urandom_range(0, 9) == 0) gap($urandom_range(0, 300));
      else gap($urandom_range(0, 12));
    end
    gap(100);
    $display("phase 2 blocks %0d", blocks_started);

    // 3: consecutive reads on one buffer, protocol errors, stray beats
    read_offsets = '{22, 23, 24, 25};
    p_error = 10;
    for (int b = 0; b < 200; b++) begin
      if ($urandom_range(0, 9) == 0) stray_beat();
      send_block($urandom_range(0, 2));
      gap($urandom_range(0, 5));
    end
    p_error = 0;
    gap(100);
    read_offsets = '{16, 17, 18, 19};
    for (int b = 0; b < 100; b++) begin send_block(0); if ($urandom_range(0, 3) == 0) gap($urandom_range(0, 20)); end
    gap(100);
    read_offsets = '{32, 33, 34, 35};
    for (int b = 0; b < 100; b++) begin send_block(0); if ($urandom_range(0, 3) == 0) gap($urandom_range(0, 20)); end
    gap(100);
    read_offsets = '{19, 21, 23, 25};
    $display("phase 3 blocks %0d", blocks_started);

    // 4: slots fill while the output stalls
    release_hold = 1;
    fork
      for (int b = 0; b < 70; b++) send_block(0);
      begin wait (slots_used == 64); gap(200); release_hold = 0; end
    join
    release_stall = 0;
    gap(600);
    $display("phase 4 blocks %0d", blocks_started);

    // 5: table writes and RUN
    tbl_rate = 20;
    for (int b = 0; b < 200; b++) begin
      if ($urandom_range(0, 19) == 0) begin run <= 0; gap($urandom_range(1, 40)); run <= 1; end
      type_enable <= $urandom;
      send_block($urandom_range(0, 2));
      gap($urandom_range(0, 6));
    end
    tbl_rate = 0;
    wait (!tbl_req);
    gap(100);
    $display("phase 5 blocks %0d", blocks_started);

    // 6: resets in mid-traffic
    for (int k = 0; k < 20; k++) begin
      fork
        begin for (int b = 0; b < 5; b++) begin send_block($urandom_range(0, 2)); end end
        begin gap($urandom_range(0, 50)); end
      join_any
      disable fork;
      in_valid <= 0;
      reset_for(16);
      gap($urandom_range(0, 3));
    end
    for (int b = 0; b < 20; b++) send_block(1);
    gap(100);
    $display("phase 6 blocks %0d", blocks_started);

    if (expected.size() != 0) begin $error("%0d blocks never started", expected.size()); errors++; end
    if (proto_seen != proto_expected) begin $error("protocol errors %0d, expected %0d", proto_seen, proto_expected); errors++; end
    if (slots_used != 0 || busy) begin $error("not idle at the end: slots %0d busy %0d", slots_used, busy); errors++; end
    $display("blocks %0d, protocol errors %0d, max slots %0d, grants %0d, writes %0d, read conflicts %0d, min interval %0d, interval 8 seen %0d", blocks_started, proto_seen, max_used, grants, writes, conflicts, min_interval, interval_hist[8]);
    if (errors == 0) $display("INPUT PASS"); else $display("INPUT FAIL %0d", errors);
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end
endmodule
