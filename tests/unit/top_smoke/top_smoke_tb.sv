`timescale 1ns/1ps

module top_smoke_tb;

  localparam int MAX_RECORDS = 1024;
  localparam int LATENCY_LIMIT = 46;
  localparam logic [1535:0] SENTINEL = '1;

  // clocks, axi_clk rising with every other clk edge
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #1.0 axi_clk = ~axi_clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'b0;
  logic [63:0]  in_data = '0;
  logic [95:0]  in_desc = '0;
  logic         rec_valid;
  logic [31:0]  rec_data;
  logic         rec_first;
  logic [3:0]   rec_ctx;
  logic         ec_valid;
  logic         ec_ready = 1'b1;
  logic [63:0]  ec_data;
  logic [1:0]   ec_type;
  logic [3:0]   ec_ctx;
  logic         ec_first;
  logic         ec_last;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  txd dut (.*);

  // vectors from the reference model
  logic [1535:0] records [MAX_RECORDS];
  logic [31:0]   table_words [96];
  int            record_count;

  function automatic logic [31:0] source_row(logic [1535:0] record, int row);
    return record[96 + 32*row +: 32];
  endfunction

  function automatic logic [31:0] pred_row(logic [1535:0] record, int row);
    return record[224 + 32*row +: 32];
  endfunction

  function automatic logic [1:0] chosen_type(logic [1535:0] record);
    return record[1455 +: 2];
  endfunction

  function automatic logic [31:0] rec_row(logic [1535:0] record, int row);
    case (chosen_type(record))
      2'd0: return record[1120 + 32*row +: 32];
      2'd1: return record[1248 + 32*row +: 32];
      default: return source_row(record, row);
    endcase
  endfunction

  function automatic logic [63:0] level_row(logic [1535:0] record, int row);
    case (chosen_type(record))
      2'd0: return record[352 + 64*row +: 64];
      2'd1: return record[608 + 64*row +: 64];
      default: return record[864 + 64*row +: 64];
    endcase
  endfunction

  // expected blocks, pushed when the last beat is accepted
  typedef struct {
    logic [1535:0] record;
    int            last_cycle;
  } block_t;

  block_t rec_queue [$];
  block_t ec_queue [$];
  int     errors = 0;
  int     rec_blocks = 0;
  int     ec_blocks = 0;
  int     max_latency = 0;
  int     min_latency = 1000;
  int     type_count [4];
  int     in_row = 0;
  block_t filling;
  logic   flush = 1'b0;

  always @(posedge clk) begin
    if (flush) begin
      in_row = 0;
    end else if (in_valid && in_ready) begin
      in_row = in_row + 1;
      if (in_row == 4) begin
        in_row = 0;
        filling.record = current_record;
        filling.last_cycle = cycle;
        rec_queue.push_back(filling);
        ec_queue.push_back(filling);
      end
    end
  end

  // reconstruction port
  int rec_beat = 0;

  always @(posedge clk) begin
    if (flush) begin
      rec_beat = 0;
    end else if (rec_valid) begin
      if (rec_queue.size() == 0) begin
        $error("reconstruction beat with no block");
        errors++;
      end else begin
        block_t block;
        block = rec_queue[0];
        if (rec_data !== rec_row(block.record, rec_beat) || rec_first !== (rec_beat == 0)
            || rec_ctx !== block.record[95:92]) begin
          $error("reconstruction of block %0d row %0d: %h first %b ctx %0d, expected %h",
                 rec_blocks, rec_beat, rec_data, rec_first, rec_ctx, rec_row(block.record, rec_beat));
          errors++;
        end
        rec_beat++;
        if (rec_beat == 4) begin
          int latency;
          latency = cycle - block.last_cycle;
          if (latency > max_latency) max_latency = latency;
          if (latency < min_latency) min_latency = latency;
          if (latency > LATENCY_LIMIT) begin
            $error("block %0d latency %0d cycles", rec_blocks, latency);
            errors++;
          end
          rec_beat = 0;
          rec_blocks++;
          type_count[chosen_type(block.record)]++;
          void'(rec_queue.pop_front());
        end
      end
    end
  end

  // level port
  int          ec_beat = 0;
  logic        ec_held = 1'b0;
  logic [71:0] ec_held_fields;

  always @(posedge clk) begin
    if (flush) begin
      ec_beat = 0;
      ec_held = 1'b0;
    end else begin
      if (ec_held && (!ec_valid || {ec_data, ec_type, ec_ctx, ec_first, ec_last} !== ec_held_fields)) begin
        $error("level beat changed before it transferred");
        errors++;
      end
      ec_held = ec_valid && !ec_ready;
      ec_held_fields = {ec_data, ec_type, ec_ctx, ec_first, ec_last};
      if (ec_valid && ec_ready) begin
        if (ec_queue.size() == 0) begin
          $error("level beat with no block");
          errors++;
        end else begin
          block_t block;
          block = ec_queue[0];
          if (ec_data !== level_row(block.record, ec_beat) || ec_type !== chosen_type(block.record)
              || ec_ctx !== block.record[95:92] || ec_first !== (ec_beat == 0) || ec_last !== (ec_beat == 3)) begin
            $error("levels of block %0d row %0d: %h type %0d, expected %h type %0d",
                   ec_blocks, ec_beat, ec_data, ec_type, level_row(block.record, ec_beat), chosen_type(block.record));
            errors++;
          end
          ec_beat++;
          if (ec_beat == 4) begin
            ec_beat = 0;
            ec_blocks++;
            void'(ec_queue.pop_front());
          end
        end
      end
    end
  end

  // entropy coder
  int ready_percent = 100;

  always @(negedge clk) begin
    ec_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  // register interface
  // Every input is driven on the falling edge. The gated clocks lag their
  // clock by evaluation steps, so an input that changes at the rising edge
  // can be seen late by the flops behind a gate.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge axi_clk);
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    do @(posedge axi_clk); while (!(axi_awready && axi_wready));
    @(negedge axi_clk);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b1;
    do @(posedge axi_clk); while (!axi_bvalid);
    if (axi_bresp != 2'd0) begin
      $error("write of %h answered %0d", address, axi_bresp);
      errors++;
    end
    @(negedge axi_clk);
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    do @(posedge axi_clk); while (!axi_arready);
    @(negedge axi_clk);
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    do @(posedge axi_clk); while (!axi_rvalid);
    data = axi_rdata;
    @(negedge axi_clk);
    axi_rready <= 1'b0;
  endtask

  task automatic load_tables();
    for (int word = 0; word < 24; word++) begin
      axi_write(12'h100 + 12'(4 * word), table_words[word]);
    end
  endtask

  // predictor
  logic [1535:0] current_record;

  // Called and left on a falling edge of clk. A block that follows at once
  // drives its first beat in the same step, so beats can be back to back.
  task automatic send_block(int index, int gap_max);
    current_record = records[index];
    for (int row = 0; row < 4; row++) begin
      in_valid <= 1'b1;
      in_first <= (row == 0);
      in_data <= {pred_row(records[index], row), source_row(records[index], row)};
      in_desc <= records[index][95:0];
      do @(posedge clk); while (!in_ready);
      @(negedge clk);
      in_valid <= 1'b0;
      in_first <= 1'($urandom);
      in_data <= {$urandom, $urandom};
      in_desc <= {$urandom, $urandom, $urandom};
      if (gap_max > 0) begin
        repeat ($urandom_range(0, gap_max)) @(negedge clk);
      end
    end
  endtask

  task automatic wait_empty();
    int timeout;
    timeout = 0;
    while ((rec_queue.size() != 0 || ec_queue.size() != 0) && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout == 20000) begin
      $error("%0d reconstructions and %0d level blocks never came", rec_queue.size(), ec_queue.size());
      errors++;
    end
  endtask

  // every port during a core reset
  int core_reset_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    if (core_reset_cycles > 3 && (rec_valid || ec_valid || in_ready)) begin
      $error("rec_valid %b ec_valid %b in_ready %b during the core reset", rec_valid, ec_valid, in_ready);
      errors++;
    end
  end

  int axi_reset_cycles = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_reset_cycles++;
    end else begin
      axi_reset_cycles = 0;
    end
    if (axi_reset_cycles > 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      $error("register interface active during its reset");
      errors++;
    end
  end

  int next = 0;

  task automatic check_counters(string when);
    logic [31:0] value;
    for (int kind = 0; kind < 3; kind++) begin
      axi_read(12'h010 + 12'(4 * kind), value);
      if (value != 32'(type_count[kind])) begin
        $error("%s: counter of type %0d reads %0d, expected %0d", when, kind, value, type_count[kind]);
        errors++;
      end
    end
  endtask

  initial begin
    string case_name;
    string path;
    int seed;
    logic [31:0] value;

    if (!$value$plusargs("case=%s", case_name)) case_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    path = {"tests/cases/", case_name, ".hex"};
    for (int k = 0; k < MAX_RECORDS; k++) records[k] = SENTINEL;
    $readmemh(path, records);
    $readmemh("tests/cases/tables.hex", table_words);
    record_count = 0;
    while (record_count < MAX_RECORDS && records[record_count] !== SENTINEL) record_count++;
    $display("%0d blocks from %s", record_count, path);

    // both resets, then the tables and RUN
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (10) @(negedge clk);
    load_tables();
    axi_write(12'h004, 32'h0000_000F);
    $display("tables loaded and RUN set at cycle %0d", cycle);

    // back to back, then gaps and idles of every length
    next = 0;
    for (int k = 0; k < 30; k++) begin send_block(next % record_count, 0); next++; end
    wait_empty();
    $display("back to back: %0d blocks, latency %0d to %0d", rec_blocks, min_latency, max_latency);
    for (int k = 0; k < 60; k++) begin
      begin send_block(next % record_count, 2); next++; end
      repeat ($urandom_range(0, 1) ? $urandom_range(0, 20) : $urandom_range(0, 400)) @(negedge clk);
    end
    wait_empty();
    $display("with idles: %0d blocks", rec_blocks);
    check_counters("after idles");

    // entropy coder stalls
    ready_percent = 30;
    for (int k = 0; k < 60; k++) begin send_block(next % record_count, 1); next++; end
    wait_empty();
    ready_percent = 100;
    $display("with stalls: %0d blocks", rec_blocks);

    // register reset alone in mid-traffic: blocks in flight finish, the input stops
    fork
      for (int k = 0; k < 10; k++) begin send_block(next % record_count, 0); next++; end
      begin
        repeat (25) @(negedge clk);
        axi_rst_n <= 1'b0;
        repeat (16) @(negedge clk);
        axi_rst_n <= 1'b1;
        repeat (8) @(negedge clk);
        axi_write(12'h004, 32'h0000_000F);
      end
    join
    wait_empty();
    $display("register reset: %0d blocks", rec_blocks);
    check_counters("after the register reset");

    // core reset alone in mid-traffic: every block in flight is dropped
    fork
      for (int k = 0; k < 10; k++) begin send_block(next % record_count, 0); next++; end
    join_none
    repeat (50) @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    disable fork;
    in_valid <= 1'b0;
    flush <= 1'b1;
    @(negedge clk);
    rec_queue.delete();
    ec_queue.delete();
    type_count = '{default: 0};
    repeat (14) @(negedge clk);
    flush <= 1'b0;
    rst_n <= 1'b1;
    // a first beat already waiting when in_ready first rises
    for (int k = 0; k < 30; k++) begin send_block(next % record_count, 0); next++; end
    wait_empty();
    $display("core reset: %0d blocks", rec_blocks);
    check_counters("after the core reset");

    while (next < record_count) begin send_block(next % record_count, 1); next++; end
    wait_empty();
    check_counters("at the end");

    $display("FIGURE latency_cycles %0d", max_latency);
    $display("%0d reconstructions, %0d level blocks, latency %0d to %0d, types %0d %0d %0d",
             rec_blocks, ec_blocks, min_latency, max_latency, type_count[0], type_count[1], type_count[2]);
    if (errors == 0) begin
      $display("TOP SMOKE PASS");
    end else begin
      $display("TOP SMOKE FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $error("watchdog");
    $finish;
  end

endmodule
