`timescale 1ns/1ps

module tb_wht_lane;

  localparam int MAX_BLOCKS = 4096;
  localparam int RESET_CYCLES = 10;
  localparam int FIRST_START = 20;
  localparam int LEVEL_LATENCY = 2;
  localparam int RATE_LATENCY = 11;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         rst;
  logic         blk_start;
  logic         blk_start_next;
  logic [143:0] blk_residual;
  logic [5:0]   blk_slot;
  logic         blk_chroma;
  logic         rt_chroma;
  logic [3:0]   rt_index0;
  logic [3:0]   rt_index1;
  logic [7:0]   rt_cost0;
  logic [7:0]   rt_cost1;
  logic         lvl_we;
  logic [7:0]   lvl_addr;
  logic [63:0]  lvl_wdata;
  logic         rate_valid;
  logic [12:0]  rate;
  logic         rate_busy;
  logic         busy;

  // clock gate as the top builds it: enable registered a cycle ahead, then latched
  logic gate_enable = 1'b1;
  logic gate_latch = 1'b1;
  logic lane_clk;

  always @(posedge clk) begin
    gate_enable <= rst | blk_start_next | blk_start | busy;
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign lane_clk = clk & gate_latch;

  txd_wht_lane #(
    .P (2)
  ) dut (
    .clk          (lane_clk),
    .rst          (rst),
    .blk_start    (blk_start),
    .blk_residual (blk_residual),
    .blk_slot     (blk_slot),
    .blk_chroma   (blk_chroma),
    .rt_chroma    (rt_chroma),
    .rt_index0    (rt_index0),
    .rt_index1    (rt_index1),
    .rt_cost0     (rt_cost0),
    .rt_cost1     (rt_cost1),
    .lvl_we       (lvl_we),
    .lvl_addr     (lvl_addr),
    .lvl_wdata    (lvl_wdata),
    .rate_valid   (rate_valid),
    .rate         (rate),
    .rate_busy    (rate_busy),
    .busy         (busy)
  );

  // rate table, read combinationally
  logic [127:0] table_luma;
  logic [127:0] table_chroma;

  assign rt_cost0 = rt_chroma ? table_chroma[8 * rt_index0 +: 8] : table_luma[8 * rt_index0 +: 8];
  assign rt_cost1 = rt_chroma ? table_chroma[8 * rt_index1 +: 8] : table_luma[8 * rt_index1 +: 8];

  // vectors
  int           block_count;
  int           gap [MAX_BLOCKS];
  int           reset_delay [MAX_BLOCKS];
  int           reset_length [MAX_BLOCKS];
  logic [127:0] source [MAX_BLOCKS];
  logic [127:0] pred [MAX_BLOCKS];
  logic         chroma [MAX_BLOCKS];
  logic [255:0] levels [MAX_BLOCKS];
  logic [12:0]  rate_expected [MAX_BLOCKS];
  int           start_cycle [MAX_BLOCKS];
  int           reset_start [MAX_BLOCKS];
  int           reset_end [MAX_BLOCKS];
  bit           block_failed [MAX_BLOCKS];
  bit           block_checked [MAX_BLOCKS];

  // expected outputs, oldest first
  int level_queue [$];
  int rate_queue [$];

  logic [63:0] level_memory [256];

  int errors;
  int cycle;
  int gated;

  function automatic logic [8:0] residual_of(int block, int position);
    return 9'(source[block][8 * position +: 8]) - 9'(pred[block][8 * position +: 8]);
  endfunction

  function automatic logic [5:0] slot_of(int block);
    return 6'((block * 37 + 5) % 64);
  endfunction

  task automatic fail(int block, string message);
    errors++;
    if (block >= 0) begin
      block_failed[block] = 1'b1;
    end
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d block %0d: %s", cycle, block, message);
    end
  endtask

  task automatic load_vectors();
    string vector_file;
    string table_file;
    int handle;
    int fields;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("table=%s", table_file)) begin
      $fatal(1, "no +table");
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", table_file);
    end
    fields = $fscanf(handle, "%h %h", table_luma, table_chroma);
    $fclose(handle);
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", vector_file);
    end
    block_count = 0;
    while (block_count < MAX_BLOCKS) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h",
                       gap[block_count], reset_delay[block_count], reset_length[block_count],
                       source[block_count], pred[block_count], chroma[block_count],
                       levels[block_count], rate_expected[block_count]);
      if (fields != 8) begin
        break;
      end
      block_count++;
    end
    $fclose(handle);
    if (block_count == 0) begin
      $fatal(1, "no blocks in %s", vector_file);
    end
  endtask

  // block starts and reset windows, with no start inside a reset
  task automatic schedule();
    start_cycle[0] = FIRST_START;
    for (int block = 0; block < block_count; block++) begin
      reset_start[block] = -1;
      reset_end[block] = -1;
      if (reset_length[block] != 0) begin
        reset_start[block] = start_cycle[block] + reset_delay[block];
        reset_end[block] = reset_start[block] + reset_length[block] - 1;
      end
      if (block + 1 < block_count) begin
        start_cycle[block + 1] = start_cycle[block] + gap[block];
        if (reset_end[block] >= 0 && start_cycle[block + 1] <= reset_end[block] + 1) begin
          start_cycle[block + 1] = reset_end[block] + 2;
        end
      end
    end
  endtask

  function automatic bit in_reset(int now);
    if (now < RESET_CYCLES) begin
      return 1'b1;
    end
    for (int block = 0; block < block_count; block++) begin
      if (reset_start[block] >= 0 && now >= reset_start[block] && now <= reset_end[block]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // drive one cycle: the block inside its 8-cycle window, random data elsewhere
  int current;

  task automatic drive();
    bit in_window;
    rst = in_reset(cycle);
    while (current + 1 < block_count && start_cycle[current + 1] <= cycle) begin
      current++;
    end
    in_window = current >= 0 && cycle >= start_cycle[current] && cycle < start_cycle[current] + 8;
    blk_start = current >= 0 && cycle == start_cycle[current];
    blk_start_next = current + 1 < block_count && cycle + 1 == start_cycle[current + 1];
    if (in_window) begin
      for (int position = 0; position < 16; position++) begin
        blk_residual[9 * position +: 9] = residual_of(current, position);
      end
      blk_slot = slot_of(current);
      blk_chroma = chroma[current];
    end else begin
      blk_residual = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      blk_slot = 6'($urandom());
      blk_chroma = 1'($urandom());
    end

    if (blk_start && !rst) begin
      for (int row = 0; row < 4; row++) begin
        level_queue.push_back(current * 4 + row);
      end
      rate_queue.push_back(current);
    end
  endtask

  // compare the lane's outputs in this cycle with the expected ones
  task automatic check();
    int entry;
    int block;
    int row;
    logic [7:0] address;

    if (!gate_latch) begin
      gated++;
    end
    if (rst) begin
      level_queue.delete();
      rate_queue.delete();
      return;
    end

    if (lvl_we) begin
      if (level_queue.size() == 0) begin
        fail(-1, "unexpected level write");
      end else begin
        entry = level_queue.pop_front();
        block = entry / 4;
        row = entry % 4;
        address = {slot_of(block), 2'(row)};
        level_memory[lvl_addr] = lvl_wdata;
        if (lvl_addr !== address) begin
          fail(block, $sformatf("level row %0d address %h, expected %h", row, lvl_addr, address));
        end
        if (lvl_wdata !== levels[block][64 * row +: 64]) begin
          fail(block, $sformatf("level row %0d %h, expected %h", row, lvl_wdata, levels[block][64 * row +: 64]));
        end
        if (cycle != start_cycle[block] + LEVEL_LATENCY + 2 * row) begin
          fail(block, $sformatf("level row %0d written %0d cycles after start", row, cycle - start_cycle[block]));
        end
      end
    end

    if (rate_valid) begin
      if (rate_queue.size() == 0) begin
        fail(-1, "unexpected rate_valid");
      end else begin
        block = rate_queue.pop_front();
        block_checked[block] = 1'b1;
        if (rate !== rate_expected[block]) begin
          fail(block, $sformatf("rate %0d, expected %0d", rate, rate_expected[block]));
        end
        if (cycle != start_cycle[block] + RATE_LATENCY) begin
          fail(block, $sformatf("rate_valid %0d cycles after start", cycle - start_cycle[block]));
        end
        for (row = 0; row < 4; row++) begin
          if (level_memory[{slot_of(block), 2'(row)}] !== levels[block][64 * row +: 64]) begin
            fail(block, $sformatf("level macro row %0d not written at rate_valid", row));
          end
        end
      end
    end

    if ((rate_queue.size() != 0 || blk_start) && !rate_busy) begin
      fail(rate_queue.size() != 0 ? rate_queue[0] : current, "rate_busy low with a rate pending");
    end
    if (rate_queue.size() != 0 && start_cycle[rate_queue[0]] < cycle && !busy) begin
      fail(rate_queue[0], "busy low with a block inside");
    end
  endtask

  int passed;
  int failed;
  int dropped;
  int last_cycle;

  initial begin
    load_vectors();
    schedule();
    errors = 0;
    gated = 0;
    current = -1;
    rst = 1'b1;
    blk_start = 1'b0;
    blk_start_next = 1'b0;
    last_cycle = start_cycle[block_count - 1] + 80;
    for (cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge clk);
      drive();
      #0.25;
      check();
    end

    if (level_queue.size() != 0 || rate_queue.size() != 0) begin
      fail(-1, "outputs missing at the end");
    end
    passed = 0;
    failed = 0;
    dropped = 0;
    for (int block = 0; block < block_count; block++) begin
      if (block_failed[block]) begin
        failed++;
      end else if (block_checked[block]) begin
        passed++;
      end else begin
        dropped++;
      end
    end
    if (errors != 0 && failed == 0) begin
      failed = 1;
    end
    $display("%0d blocks dropped by resets in flight, %0d of %0d cycles with the clock gated", dropped, gated, last_cycle);
    $display("wht_lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "wht_lane unit test failed");
    end
    $finish;
  end

endmodule
