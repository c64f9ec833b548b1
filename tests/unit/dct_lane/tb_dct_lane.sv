module tb_dct_lane;

  localparam int RECORD_BITS = 800;
  localparam int MAX_BLOCKS = 8192;
  localparam int FIRST_RESET = 20;
  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 120;
  localparam int ERROR_LIMIT = 20;

  // record fields, as written by gen_vectors.py
  localparam int SRC = 0;
  localparam int PRED = 128;
  localparam int DC_Q = 256;
  localparam int AC_Q = 268;
  localparam int DC_FQ = 280;
  localparam int AC_FQ = 296;
  localparam int RND = 312;
  localparam int CHROMA = 320;
  localparam int READ_AFTER = 321;
  localparam int READ_DELAY = 322;
  localparam int SLOT = 324;
  localparam int START = 330;
  localparam int RESET_AT = 350;
  localparam int LEVELS = 370;
  localparam int REC = 626;
  localparam int RATE = 754;
  localparam int DIST = 767;

  logic [RECORD_BITS-1:0] records [MAX_BLOCKS];
  logic [7:0]             rate_table [32];
  int                     block_count;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane ports
  logic         blk_start = 1'b0;
  logic         blk_start_next = 1'b0;
  logic [143:0] blk_residual;
  logic [5:0]   blk_slot;
  logic         blk_chroma;
  logic [11:0]  blk_dc_q;
  logic [11:0]  blk_ac_q;
  logic [15:0]  blk_dc_fq;
  logic [15:0]  blk_ac_fq;
  logic [7:0]   blk_rnd;
  logic         rt_chroma;
  logic [3:0]   rt_index0;
  logic [3:0]   rt_index1;
  logic [7:0]   rt_cost0;
  logic [7:0]   rt_cost1;
  logic         lvl_we;
  logic [7:0]   lvl_addr;
  logic [63:0]  lvl_wdata;
  logic         inb_rd;
  logic         inb_rd_set;
  logic [7:0]   inb_rd_addr;
  logic [63:0]  inb0_rdata;
  logic [63:0]  inb1_rdata;
  logic         keep_valid;
  logic         keep_set;
  logic [1:0]   keep_row;
  logic [31:0]  keep_data;
  logic         rec_blocked = 1'b0;
  logic         rec_we;
  logic [7:0]   rec_addr;
  logic [31:0]  rec_wdata;
  logic         rate_valid;
  logic [12:0]  rate;
  logic         dist_valid;
  logic [19:0]  distortion;
  logic         rate_busy;
  logic         busy;

  // the lane clock gate, its enable set a cycle ahead as in the top
  logic gate_enable = 1'b1;
  logic gate_open = 1'b1;
  logic lane_clk;
  logic gating = 1'b1;

  always @(posedge clk) begin
    gate_enable <= rst | busy | blk_start | blk_start_next | ~gating;
  end

  always @(negedge clk) begin
    gate_open <= gate_enable;
  end

  assign lane_clk = clk & gate_open;

  txd_dct_lane dut (
    .clk(lane_clk),
    .rst(rst),
    .blk_start(blk_start),
    .blk_residual(blk_residual),
    .blk_slot(blk_slot),
    .blk_chroma(blk_chroma),
    .blk_dc_q(blk_dc_q),
    .blk_ac_q(blk_ac_q),
    .blk_dc_fq(blk_dc_fq),
    .blk_ac_fq(blk_ac_fq),
    .blk_rnd(blk_rnd),
    .rt_chroma(rt_chroma),
    .rt_index0(rt_index0),
    .rt_index1(rt_index1),
    .rt_cost0(rt_cost0),
    .rt_cost1(rt_cost1),
    .lvl_we(lvl_we),
    .lvl_addr(lvl_addr),
    .lvl_wdata(lvl_wdata),
    .inb_rd(inb_rd),
    .inb_rd_set(inb_rd_set),
    .inb_rd_addr(inb_rd_addr),
    .inb0_rdata(inb0_rdata),
    .inb1_rdata(inb1_rdata),
    .keep_valid(keep_valid),
    .keep_set(keep_set),
    .keep_row(keep_row),
    .keep_data(keep_data),
    .rec_blocked(rec_blocked),
    .rec_we(rec_we),
    .rec_addr(rec_addr),
    .rec_wdata(rec_wdata),
    .rate_valid(rate_valid),
    .rate(rate),
    .dist_valid(dist_valid),
    .distortion(distortion),
    .rate_busy(rate_busy),
    .busy(busy)
  );

  // rate table, read combinationally
  assign rt_cost0 = rate_table[{rt_chroma, rt_index0}];
  assign rt_cost1 = rate_table[{rt_chroma, rt_index1}];

  // input buffers, registered read, undefined data after a cycle without a read
  logic [63:0] inbuf [2][128];

  always @(posedge clk) begin
    inb0_rdata <= {$urandom, $urandom};
    inb1_rdata <= {$urandom, $urandom};
    if (inb_rd && !inb_rd_set) begin
      inb0_rdata <= inbuf[0][inb_rd_addr[6:0]];
    end
    if (inb_rd && inb_rd_set) begin
      inb1_rdata <= inbuf[1][inb_rd_addr[6:0]];
    end
  end

  // blocks in the lane
  int inflight [$];
  int rows_written [MAX_BLOCKS];
  int errors = 0;
  int checked_blocks = 0;
  int failed_blocks = 0;
  bit block_failed [MAX_BLOCKS];
  int dist_offset_min = 1000;
  int dist_offset_max = 0;
  int rec_offset_min [4];
  int rec_offset_max [4];
  int blocked_cycles = 0;
  int delayed_writes = 0;
  int gated_cycles = 0;
  int dropped_blocks = 0;

  function automatic int start_of(input int block);
    return int'(records[block][START +: 20]);
  endfunction

  function automatic int reset_of(input int block);
    return int'(records[block][RESET_AT +: 20]);
  endfunction

  function automatic logic [5:0] slot_of(input int block);
    return records[block][SLOT +: 6];
  endfunction

  // a mismatch counts against the oldest block in the lane, or alone when there is none
  task automatic fail(input string message);
    int block;
    block = inflight.size() != 0 ? inflight[0] : -1;
    errors++;
    if (block < 0) begin
      failed_blocks++;
    end else if (!block_failed[block]) begin
      block_failed[block] = 1'b1;
      failed_blocks++;
    end
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH cycle %0d block %0d: %s", cycle, block, message);
    end
  endtask

  // reads of the reconstruction macro by the output, four cycles after a decision
  int burst_start [$];

  function automatic logic in_burst(input int at);
    foreach (burst_start[i]) begin
      if (at >= burst_start[i] && at < burst_start[i] + 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic add_burst(input int first);
    int begin_at;
    begin_at = first;
    foreach (burst_start[i]) begin
      if (begin_at < burst_start[i] + 4) begin
        begin_at = burst_start[i] + 4;
      end
    end
    burst_start.push_back(begin_at);
  endtask

  // stimulus, driven at the falling edge for the cycle that follows
  int next_block = 0;
  int window_block = -1;
  int window_end = -1;
  int reset_until = FIRST_RESET;

  always @(negedge clk) begin
    logic [5:0] slot;
    if (next_block < block_count && reset_of(next_block) == cycle) begin
      reset_until = cycle + RESET_CYCLES;
      dropped_blocks += inflight.size();
      inflight.delete();
      burst_start.delete();
      window_end = -1;
    end
    rst <= cycle < reset_until;

    blk_start <= 1'b0;
    blk_start_next <= 1'b0;
    if (next_block < block_count && start_of(next_block) == cycle + 1) begin
      blk_start_next <= 1'b1;
    end
    if (next_block < block_count && start_of(next_block) == cycle) begin
      blk_start <= 1'b1;
      window_block = next_block;
      window_end = cycle + 7;
      rows_written[next_block] = 0;
      inflight.push_back(next_block);
      slot = slot_of(next_block);
      for (int row = 0; row < 4; row++) begin
        inbuf[slot[0]][{slot[5:1], 2'(row)}] = {records[next_block][PRED + 32 * row +: 32], records[next_block][SRC + 32 * row +: 32]};
      end
      next_block++;
    end

    if (cycle <= window_end) begin
      for (int i = 0; i < 16; i++) begin
        blk_residual[9 * i +: 9] <= 9'({1'b0, records[window_block][SRC + 8 * i +: 8]}) - 9'({1'b0, records[window_block][PRED + 8 * i +: 8]});
      end
      blk_slot <= slot_of(window_block);
      blk_chroma <= records[window_block][CHROMA];
      blk_dc_q <= records[window_block][DC_Q +: 12];
      blk_ac_q <= records[window_block][AC_Q +: 12];
      blk_dc_fq <= records[window_block][DC_FQ +: 16];
      blk_ac_fq <= records[window_block][AC_FQ +: 16];
      blk_rnd <= records[window_block][RND +: 8];
    end else begin
      blk_residual <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      blk_slot <= 6'($urandom);
      blk_chroma <= 1'($urandom);
      blk_dc_q <= 12'($urandom);
      blk_ac_q <= 12'($urandom);
      blk_dc_fq <= 16'($urandom);
      blk_ac_fq <= 16'($urandom);
      blk_rnd <= 8'($urandom);
    end

    rec_blocked <= in_burst(cycle);
  end

  // checks, on the values of the cycle that ends at this edge
  always @(posedge clk) begin
    logic        want_level;
    logic [7:0]  want_level_addr;
    logic [63:0] want_level_data;
    logic        want_rate;
    logic [12:0] want_rate_value;
    logic        want_read;
    logic        want_read_set;
    logic [7:0]  want_read_addr;
    logic        want_keep;
    logic        want_keep_set;
    logic [1:0]  want_keep_row;
    logic [31:0] want_keep_data;
    logic        want_rate_busy;
    logic        want_busy;
    int          offset;
    int          row;
    logic [5:0]  slot;

    if (!gate_open) begin
      gated_cycles++;
    end
    if (!rst) begin
      want_level = 1'b0;
      want_rate = 1'b0;
      want_read = 1'b0;
      want_keep = 1'b0;
      want_rate_busy = 1'b0;
      want_busy = 1'b0;
      want_level_addr = '0;
      want_level_data = '0;
      want_rate_value = '0;
      want_read_set = 1'b0;
      want_read_addr = '0;
      want_keep_set = 1'b0;
      want_keep_row = '0;
      want_keep_data = '0;

      foreach (inflight[i]) begin
        offset = cycle - start_of(inflight[i]);
        slot = slot_of(inflight[i]);
        if (offset >= 9 && offset <= 15 && offset % 2 == 1) begin
          row = (offset - 9) / 2;
          want_level = 1'b1;
          want_level_addr = {slot, 2'(row)};
          want_level_data = records[inflight[i]][LEVELS + 64 * row +: 64];
        end
        if (offset == 16) begin
          want_rate = 1'b1;
          want_rate_value = records[inflight[i]][RATE +: 13];
        end
        if (offset >= 19 && offset <= 25 && offset % 2 == 1) begin
          row = (offset - 19) / 2;
          want_read = 1'b1;
          want_read_set = slot[0];
          want_read_addr = {1'b0, slot[5:1], 2'(row)};
        end
        if (offset >= 20 && offset <= 26 && offset % 2 == 0) begin
          row = (offset - 20) / 2;
          want_keep = 1'b1;
          want_keep_set = slot[0];
          want_keep_row = 2'(row);
          want_keep_data = records[inflight[i]][SRC + 32 * row +: 32];
        end
        if (offset >= 0 && offset <= 16) begin
          want_rate_busy = 1'b1;
        end
        if (offset >= 1) begin
          want_busy = 1'b1;
        end
      end

      if ($isunknown({lvl_we, rate_valid, inb_rd, keep_valid, rec_we, dist_valid, rate_busy, busy})) begin
        fail("unknown control output");
      end

      if (lvl_we !== want_level) begin
        fail($sformatf("lvl_we %b, expected %b", lvl_we, want_level));
      end else if (want_level && (lvl_addr !== want_level_addr || lvl_wdata !== want_level_data)) begin
        fail($sformatf("level write %h:%h, expected %h:%h", lvl_addr, lvl_wdata, want_level_addr, want_level_data));
      end

      if (rate_valid !== want_rate) begin
        fail($sformatf("rate_valid %b, expected %b", rate_valid, want_rate));
      end else if (want_rate && rate !== want_rate_value) begin
        fail($sformatf("rate %0d, expected %0d", rate, want_rate_value));
      end

      if (inb_rd !== want_read) begin
        fail($sformatf("inb_rd %b, expected %b", inb_rd, want_read));
      end else if (want_read && (inb_rd_set !== want_read_set || inb_rd_addr !== want_read_addr)) begin
        fail($sformatf("input buffer read %b:%h, expected %b:%h", inb_rd_set, inb_rd_addr, want_read_set, want_read_addr));
      end

      if (keep_valid !== want_keep) begin
        fail($sformatf("keep_valid %b, expected %b", keep_valid, want_keep));
      end else if (want_keep && (keep_set !== want_keep_set || keep_row !== want_keep_row || keep_data !== want_keep_data)) begin
        fail($sformatf("kept row %b:%0d:%h, expected %b:%0d:%h", keep_set, keep_row, keep_data, want_keep_set, want_keep_row, want_keep_data));
      end

      if (rate_busy !== want_rate_busy) begin
        fail($sformatf("rate_busy %b, expected %b", rate_busy, want_rate_busy));
      end
      if (want_busy && busy !== 1'b1) begin
        fail("busy low with a block in the lane");
      end

      if (rec_blocked) begin
        blocked_cycles++;
      end

      // distortion, only once every row of the block is in the macro
      if (dist_valid) begin
        if (inflight.size() == 0) begin
          fail("dist_valid with no block in the lane");
        end else begin
          int block;
          block = inflight[0];
          offset = cycle - start_of(block);
          if (rows_written[block] != 4) begin
            fail($sformatf("dist_valid for block %0d after %0d rows", block, rows_written[block]));
          end
          if (distortion !== records[block][DIST +: 20]) begin
            fail($sformatf("block %0d distortion %0d, expected %0d", block, distortion, records[block][DIST +: 20]));
          end
          dist_offset_min = offset < dist_offset_min ? offset : dist_offset_min;
          dist_offset_max = offset > dist_offset_max ? offset : dist_offset_max;
          if (records[block][READ_AFTER]) begin
            add_burst(cycle + 1 + int'(records[block][READ_DELAY +: 2]));
          end
          void'(inflight.pop_front());
          checked_blocks++;
        end
      end

      // reconstruction rows, in order
      if (rec_we) begin
        int block;
        block = -1;
        foreach (inflight[i]) begin
          if (block < 0 && rows_written[inflight[i]] < 4) begin
            block = inflight[i];
          end
        end
        if (rec_blocked) begin
          fail("reconstruction write while the macro is read");
        end
        if (block < 0) begin
          fail("reconstruction write with no row due");
        end else begin
          row = rows_written[block];
          offset = cycle - start_of(block);
          if (rec_addr !== {slot_of(block), 2'(row)} || rec_wdata !== records[block][REC + 32 * row +: 32]) begin
            fail($sformatf("block %0d row %0d written %h:%h, expected %h:%h", block, row, rec_addr, rec_wdata, {slot_of(block), 2'(row)}, records[block][REC + 32 * row +: 32]));
          end
          rec_offset_min[row] = offset < rec_offset_min[row] ? offset : rec_offset_min[row];
          rec_offset_max[row] = offset > rec_offset_max[row] ? offset : rec_offset_max[row];
          if (offset > 23 + 2 * row) begin
            delayed_writes++;
          end
          rows_written[block]++;
        end
      end
    end
  end

  initial begin
    string vectors;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    if ($test$plusargs("no_gating")) begin
      gating = 1'b0;
    end
    $readmemh({vectors, "/blocks.hex"}, records);
    $readmemh({vectors, "/table.hex"}, rate_table);
    block_count = 0;
    while (block_count < MAX_BLOCKS && records[block_count][START +: 20] != 0) begin
      block_count++;
    end
    for (int row = 0; row < 4; row++) begin
      rec_offset_min[row] = 1000;
      rec_offset_max[row] = 0;
    end

    wait (next_block == block_count);
    repeat (DRAIN_CYCLES) @(posedge clk);
    #1;
    if (inflight.size() != 0) begin
      fail($sformatf("%0d blocks never gave dist_valid", inflight.size()));
    end
    if (busy !== 1'b0 || rate_busy !== 1'b0) begin
      fail("busy still high with the lane empty");
    end

    // offsets printed as cycles of the plan, where blk_start is cycle 2
    $display("%0d blocks, %0d dropped by resets in flight, %0d cycles with the clock gated, reconstruction macro read in %0d cycles, %0d rows written late",
             block_count, dropped_blocks, gated_cycles, blocked_cycles, delayed_writes);
    $display("rate_valid cycle 18, level writes cycles 11 13 15 17");
    for (int row = 0; row < 4; row++) begin
      $display("reconstruction row %0d written in cycles %0d to %0d", row, rec_offset_min[row] + 2, rec_offset_max[row] + 2);
    end
    $display("dist_valid in cycles %0d to %0d", dist_offset_min + 2, dist_offset_max + 2);
    $display("dct_lane: %0d passed, %0d failed", checked_blocks - failed_blocks, failed_blocks);
    if (errors != 0 || checked_blocks == 0) begin
      $fatal(1, "dct_lane: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
