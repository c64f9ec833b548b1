module txd_regs_tb;

  localparam int RANDOM_WRITES = 3000;
  localparam int RANDOM_READS = 3000;
  localparam int RESET_CYCLES = 8;
  localparam logic [31:0] BLOCK_ID = 32'h5458_4441;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        gate_enable;
  logic        gclk;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        run;
  logic [2:0]  type_enable;
  logic        tbl_req;
  logic        tbl_grant = 1'b0;
  logic [2:0]  tbl_wr_arm;
  logic [2:0]  tbl_wr;
  logic [2:0]  tbl_wr_word;
  logic [31:0] tbl_wr_data;
  logic [3:0]  tbl_wr_strb;
  logic [2:0]  tbl_rd_word;
  logic [31:0] tbl_rd_data [3];

  logic        core_rst = 1'b0;
  logic        core_stopped = 1'b0;
  logic [6:0]  core_slots_used = '0;
  logic [31:0] count_in [5] = '{0, 0, 0, 0, 0};
  logic [4:0]  count_clear;
  logic        proto_seen = 1'b0;
  logic        busy;

  logic        lookup_chroma [3];
  logic [3:0]  lookup_index0 [3];
  logic [3:0]  lookup_index1 [3];
  logic [7:0]  lookup_cost0 [3];
  logic [7:0]  lookup_cost1 [3];

  always #5 clk = !clk;

  // the top's gate for the register file
  always_ff @(posedge clk) begin
    gate_enable <= rst || axi_awvalid || axi_wvalid || axi_arvalid || busy;
  end

  txd_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(1'b0),
    .gated_clk(gclk)
  );

  txd_regs dut (
    .clk(clk),
    .gclk(gclk),
    .rst(rst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .run(run),
    .type_enable(type_enable),
    .tbl_req(tbl_req),
    .tbl_grant(tbl_grant),
    .tbl_wr_arm(tbl_wr_arm),
    .tbl_wr(tbl_wr),
    .tbl_wr_word(tbl_wr_word),
    .tbl_wr_data(tbl_wr_data),
    .tbl_wr_strb(tbl_wr_strb),
    .tbl_rd_word(tbl_rd_word),
    .tbl_rd_data_dct(tbl_rd_data[0]),
    .tbl_rd_data_idtx(tbl_rd_data[1]),
    .tbl_rd_data_wht(tbl_rd_data[2]),
    .core_rst(core_rst),
    .core_stopped(core_stopped),
    .core_slots_used(core_slots_used),
    .count_dct(count_in[0]),
    .count_idtx(count_in[1]),
    .count_wht(count_in[2]),
    .count_none(count_in[3]),
    .count_proto(count_in[4]),
    .count_clear(count_clear),
    .proto_seen(proto_seen),
    .busy(busy)
  );

  for (genvar lane = 0; lane < 3; lane++) begin : g_table
    txd_rate_table u_table (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .wr_arm(tbl_wr_arm[lane]),
      .wr(tbl_wr[lane]),
      .wr_word(tbl_wr_word),
      .wr_data(tbl_wr_data),
      .wr_strb(tbl_wr_strb),
      .rd_word(tbl_rd_word),
      .rd_data(tbl_rd_data[lane]),
      .lookup_chroma(lookup_chroma[lane]),
      .lookup_index0(lookup_index0[lane]),
      .lookup_index1(lookup_index1[lane]),
      .lookup_cost0(lookup_cost0[lane]),
      .lookup_cost1(lookup_cost1[lane])
    );
  end

  // reference model, in the state after the last edge
  logic [3:0]  model_ctrl = 4'b1110;
  logic [7:0]  model_entry [3][32];
  bit          entry_known [3][32];
  bit          write_owed = 1'b0;
  bit          read_owed = 1'b0;
  bit          table_pending = 1'b0;
  int          table_lane;
  logic [2:0]  table_word;
  logic [31:0] table_data;
  logic [3:0]  table_strb;
  int          arm_due = -1;
  int          write_due = -1;
  int          response_due = -1;
  logic [4:0]  clear_due = '0;
  logic [4:0]  clear_now = '0;
  logic [1:0]  bresp_due;
  logic [31:0] rdata_due;
  logic [1:0]  rresp_due;
  bit          write_cond_last = 1'b0;
  bit          read_cond_last = 1'b0;
  bit          write_fire_last = 1'b0;
  bit          read_fire_last = 1'b0;
  bit          bvalid_last = 1'b0;
  bit          rvalid_last = 1'b0;
  bit          response_needed = 1'b0;
  bit          read_response_needed = 1'b0;

  int          cycle = 0;
  int          errors = 0;
  int          writes_done = 0;
  int          reads_done = 0;
  int          table_writes = 0;
  int          same_edge = 0;
  int          held_reads = 0;
  int          late_grants = 0;
  int          abandoned = 0;
  int          clear_reads = 0;
  int          flag_reads = 0;
  int          hidden_flag_reads = 0;
  int          queued = 0;
  bit          last_read_cleared = 1'b0;
  int          grant_delay = 0;
  int          grant_wait = 0;
  bit          grant_auto = 1'b1;
  bit          inject_error = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic bit table_address(input logic [11:0] addr, output int lane);
    lane = int'(addr[6:5]);
    return addr[11:7] == 5'b00010 && addr[6:5] != 2'b11;
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    int lane;
    return addr[11:2] <= 10'd8 || table_address(addr, lane);
  endfunction

  // read value from the model at the edge of the handshake
  function automatic logic [31:0] expected_read(input logic [11:0] addr);
    int lane;
    logic [31:0] value;
    logic [31:0] status;
    value = '0;
    if (table_address(addr, lane)) begin
      for (int e = 0; e < 4; e++) begin
        value[8 * e +: 8] = model_entry[lane][4 * int'(addr[4:2]) + e];
      end
      return value;
    end
    status = '0;
    status[0] = core_rst;
    status[1] = table_pending;
    status[2] = core_stopped && !core_rst;
    status[3] = proto_seen && !core_rst;
    status[14:8] = core_rst ? 7'd0 : core_slots_used;
    case (addr[11:2])
      10'd0: value = BLOCK_ID;
      10'd1: value = {28'd0, model_ctrl};
      10'd2: value = status;
      10'd4, 10'd5, 10'd6, 10'd7, 10'd8: begin
        if (!core_rst && !clear_now[addr[4:2] - 3'd4]) begin
          value = count_in[addr[4:2] - 3'd4];
        end
      end
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic bit read_checkable(input logic [11:0] addr);
    int lane;
    if (!table_address(addr, lane)) begin
      return 1'b1;
    end
    for (int e = 0; e < 4; e++) begin
      if (!entry_known[lane][4 * int'(addr[4:2]) + e]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // monitor and model, sampled late in every cycle
  bit          read_check_enable = 1'b0;
  logic [11:0] write_addr_seen;
  logic [11:0] read_addr_seen;

  always @(negedge clk) begin
    bit write_cond;
    bit read_cond;
    bit write_fire;
    bit read_fire;
    bit expect_awready;
    bit expect_arready;
    int lane;
    logic [2:0] expect_arm;
    logic [2:0] expect_wr;

    #2;
    write_cond = axi_awvalid && axi_wvalid && !write_owed && !rst;
    queued += int'(axi_awvalid && axi_wvalid && write_owed && !rst);
    read_cond = axi_arvalid && !read_owed && !rst;
    expect_awready = write_cond && write_cond_last && !write_fire_last;
    expect_arready = read_cond && read_cond_last && !read_fire_last;

    // handshakes
    if (axi_awready !== expect_awready || axi_wready !== expect_awready) begin
      fail($sformatf("awready %b wready %b, expected %b", axi_awready, axi_wready, expect_awready));
    end
    if (axi_arready !== expect_arready) begin
      fail($sformatf("arready %b, expected %b", axi_arready, expect_arready));
    end
    write_fire = axi_awready && axi_awvalid && axi_wvalid;
    read_fire = axi_arready && axi_arvalid;

    // responses
    if (rst) begin
      if (axi_bvalid || axi_rvalid || axi_rdata != 0 || axi_bresp != 0 || axi_rresp != 0 || count_clear != 0 || tbl_wr != 0) begin
        fail("outputs not low during the reset");
      end
    end else begin
      if (axi_bvalid !== (write_owed && (bvalid_last || response_due == cycle))) begin
        fail($sformatf("bvalid %b, expected %b", axi_bvalid, write_owed && (bvalid_last || response_due == cycle)));
      end
      if (axi_bvalid && axi_bresp !== bresp_due) begin
        fail($sformatf("bresp %0d, expected %0d", axi_bresp, bresp_due));
      end
      if (axi_rvalid !== read_owed) begin
        fail($sformatf("rvalid %b, expected %b", axi_rvalid, read_owed));
      end
      if (axi_rvalid && (axi_rresp !== rresp_due || (read_check_enable && axi_rdata !== rdata_due))) begin
        fail($sformatf("read of 0x%03h gave 0x%08h resp %0d, expected 0x%08h resp %0d",
                       read_addr_seen, axi_rdata, axi_rresp, rdata_due, rresp_due));
      end
      if (!axi_rvalid && axi_rdata != 0) begin
        fail("rdata not 0 without rvalid");
      end
      if (count_clear !== clear_due) begin
        fail($sformatf("count_clear %b, expected %b", count_clear, clear_due));
      end
    end

    // held rate-table write
    if (tbl_req !== table_pending) begin
      fail($sformatf("tbl_req %b, expected %b", tbl_req, table_pending));
    end
    expect_arm = (arm_due == cycle) ? 3'(1 << table_lane) : 3'd0;
    expect_wr = (write_due == cycle && !rst) ? 3'(1 << table_lane) : 3'd0;
    if (!rst && tbl_wr_arm !== expect_arm) begin
      fail($sformatf("tbl_wr_arm %b, expected %b", tbl_wr_arm, expect_arm));
    end
    if (tbl_wr !== expect_wr) begin
      fail($sformatf("tbl_wr %b, expected %b", tbl_wr, expect_wr));
    end
    if (tbl_wr != 0 && (tbl_wr_word !== table_word || tbl_wr_data !== table_data || tbl_wr_strb !== table_strb)) begin
      fail("table write bus differs from the held write");
    end
    if (!rst && (run !== model_ctrl[0] || type_enable !== model_ctrl[3:1])) begin
      fail($sformatf("run %b enables %b, expected CTRL %b", run, type_enable, model_ctrl));
    end

    // lookups
    for (int l = 0; l < 3; l++) begin
      int index0;
      int index1;
      index0 = {lookup_chroma[l], lookup_index0[l]};
      index1 = {lookup_chroma[l], lookup_index1[l]};
      if (entry_known[l][index0] && lookup_cost0[l] !== model_entry[l][index0]) begin
        fail($sformatf("table %0d entry %0d looks up %0d, expected %0d", l, index0, lookup_cost0[l], model_entry[l][index0]));
      end
      if (entry_known[l][index1] && lookup_cost1[l] !== model_entry[l][index1]) begin
        fail($sformatf("table %0d entry %0d looks up %0d, expected %0d", l, index1, lookup_cost1[l], model_entry[l][index1]));
      end
    end

    // state after this edge
    write_cond_last = write_cond;
    read_cond_last = read_cond;
    write_fire_last = write_fire;
    read_fire_last = read_fire;
    bvalid_last = axi_bvalid && !axi_bready;
    clear_now = clear_due;
    clear_due = '0;

    if (rst) begin
      write_owed = 1'b0;
      read_owed = 1'b0;
      if (table_pending) begin
        abandoned++;
      end
      table_pending = 1'b0;
      arm_due = -1;
      write_due = -1;
      response_due = -1;
      model_ctrl = 4'b1110;
      write_cond_last = 1'b0;
      read_cond_last = 1'b0;
      bvalid_last = 1'b0;
    end else begin
      if (axi_bvalid && axi_bready) begin
        write_owed = 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        read_owed = 1'b0;
      end

      // read first, so a write at the same edge is not seen
      if (read_fire) begin
        read_owed = 1'b1;
        read_addr_seen = axi_araddr;
        rdata_due = mapped(axi_araddr) ? expected_read(axi_araddr) : 32'd0;
        rresp_due = mapped(axi_araddr) ? 2'd0 : 2'd2;
        read_check_enable = read_checkable(axi_araddr);
        last_read_cleared = axi_araddr[11:2] >= 10'd4 && axi_araddr[11:2] <= 10'd8 && clear_now[axi_araddr[4:2] - 3'd4];
        if (table_pending && table_address(axi_araddr, lane)) begin
          held_reads++;
        end
        if (axi_araddr[11:2] == 10'd2 && proto_seen) begin
          flag_reads += int'(!core_rst);
          hidden_flag_reads += int'(core_rst);
        end
        if (write_fire && axi_awaddr[11:2] == axi_araddr[11:2]) begin
          same_edge++;
        end
      end

      // the granted write is applied at this edge
      if (write_due == cycle) begin
        for (int e = 0; e < 4; e++) begin
          if (table_strb[e]) begin
            model_entry[table_lane][4 * int'(table_word) + e] = table_data[8 * e +: 8];
            entry_known[table_lane][4 * int'(table_word) + e] = 1'b1;
          end
        end
        table_pending = 1'b0;
        response_due = cycle + 1;
        table_writes++;
      end
      if (table_pending && tbl_grant && arm_due < 0 && write_due < 0) begin
        arm_due = cycle + 1;
        write_due = cycle + 2;
      end

      if (write_fire) begin
        write_owed = 1'b1;
        write_addr_seen = axi_awaddr;
        bresp_due = mapped(axi_awaddr) ? 2'd0 : 2'd2;
        if (table_address(axi_awaddr, lane)) begin
          table_pending = 1'b1;
          table_lane = lane;
          table_word = axi_awaddr[4:2];
          table_data = axi_wdata;
          table_strb = axi_wstrb;
          arm_due = -1;
          write_due = -1;
        end else begin
          response_due = cycle + 1;
          if (axi_awaddr[11:2] == 10'd1 && axi_wstrb[0]) begin
            model_ctrl = axi_wdata[3:0];
          end
          if (axi_awaddr[11:2] == 10'd3 && axi_wstrb[0]) begin
            clear_due = axi_wdata[4:0] ^ 5'(inject_error);
          end
        end
      end
      if (arm_due == cycle) begin
        arm_due = -1;
      end
      if (write_due == cycle) begin
        write_due = -1;
      end
    end
  end

  // the core grants a held write after its own delay, at once in a core reset
  always @(negedge clk) begin
    if (core_rst) begin
      tbl_grant = 1'b1;
      grant_wait = 0;
    end else if (tbl_req && grant_auto) begin
      if (grant_wait >= grant_delay) begin
        if (!tbl_grant && grant_delay > 4) begin
          late_grants++;
        end
        tbl_grant = 1'b1;
      end
      grant_wait++;
    end else if (!tbl_req) begin
      tbl_grant = 1'b0;
      grant_wait = 0;
    end
  end

  // core fields and lookups change on their own
  bit          fields_random = 1'b1;

  always @(negedge clk) begin
    if (fields_random && $urandom % 5 == 0) begin
      count_in[$urandom % 5] = $urandom;
    end
    if (fields_random && $urandom % 7 == 0) begin
      core_stopped = 1'($urandom);
      core_slots_used = 7'($urandom % 65);
    end
    if (fields_random && $urandom % 11 == 0) begin
      proto_seen = 1'($urandom);
    end
    for (int l = 0; l < 3; l++) begin
      lookup_chroma[l] = 1'($urandom);
      lookup_index0[l] = 4'($urandom);
      lookup_index1[l] = 4'($urandom);
    end
  end

  // master, each channel split into its request and its response
  task automatic write_request(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int aw_delay, input int w_delay);
    fork
      begin
        repeat (aw_delay) @(negedge clk);
        axi_awvalid = 1'b1;
        axi_awaddr = addr;
      end
      begin
        repeat (w_delay) @(negedge clk);
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strb;
      end
    join
    #1;
    while (!(axi_awready && axi_awvalid && axi_wvalid)) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
  endtask

  task automatic write_response(input int b_delay);
    repeat (b_delay) @(negedge clk);
    axi_bready = 1'b1;
    #1;
    while (!axi_bvalid) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    axi_bready = 1'b0;
    writes_done++;
  endtask

  task automatic read_request(input logic [11:0] addr, input int ar_delay);
    repeat (ar_delay) @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    #1;
    while (!(axi_arready && axi_arvalid)) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
  endtask

  task automatic read_response(input int r_delay);
    repeat (r_delay) @(negedge clk);
    axi_rready = 1'b1;
    #1;
    while (!axi_rvalid) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    axi_rready = 1'b0;
    reads_done++;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, input int b_delay);
    write_request(addr, data, strb, aw_delay, w_delay);
    write_response(b_delay);
  endtask

  task automatic axi_read(input logic [11:0] addr, input int ar_delay, input int r_delay);
    read_request(addr, ar_delay);
    read_response(r_delay);
  endtask

  function automatic logic [11:0] draw_address();
    case ($urandom % 10)
      0, 1, 2: return 12'(pick(0, 8) * 4 + pick(0, 3));
      3, 4, 5, 6: return 12'h100 + 12'(pick(0, 23) * 4 + pick(0, 3));
      7: return 12'(pick(9, 63) * 4 + pick(0, 3));
      8: return 12'h160 + 12'(pick(0, 7) * 4);
      default: return 12'(pick(89, 1023) * 4 + pick(0, 3));
    endcase
  endfunction

  function automatic logic [3:0] draw_strobe();
    return ($urandom % 3 == 0) ? 4'($urandom) : 4'hF;
  endfunction

  // AXI reset while a rate-table write is held, in the given phase
  task automatic reset_held_write(input int phase);
    logic [11:0] addr;
    int lane;
    addr = 12'h100 + 12'(pick(0, 23) * 4);
    void'(table_address(addr, lane));
    grant_auto = 1'b0;
    fork
      axi_write(addr, $urandom, 4'hF, 0, 0, 0);
    join_none
    repeat (4) @(negedge clk);
    if (phase > 0) begin
      tbl_grant = 1'b1;
      repeat (phase) @(negedge clk);
    end
    rst = 1'b1;
    disable fork;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    tbl_grant = 1'b0;
    grant_auto = 1'b1;
    rst = 1'b0;

    // an access in the first cycle after the reset
    axi_read(12'h004, 0, 0);
    axi_read(addr, 0, 0);
  endtask

  // AXI reset in the cycle in which both readies would rise
  task automatic reset_at_handshake();
    fork
      write_request(draw_address(), $urandom, 4'hF, 0, 0);
      read_request(draw_address(), 0);
    join_none
    @(negedge clk);
    rst = 1'b1;
    disable fork;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    axi_read(12'h004, 0, 0);
  endtask

  // AXI reset while both responses wait for their ready
  task automatic reset_with_responses();
    write_request(12'h004, $urandom, 4'hF, 0, 0);
    read_request(draw_address(), 0);
    repeat (pick(0, 2)) @(negedge clk);
    rst = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    axi_write(12'h004, $urandom, 4'hF, 0, 0, 0);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    inject_error = $test$plusargs("inject_error");
    for (int l = 0; l < 3; l++) begin
      for (int e = 0; e < 32; e++) begin
        entry_known[l][e] = 1'b0;
      end
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;

    // reset values, read in the first cycle after the reset
    for (int word = 0; word <= 8; word++) begin
      axi_read(12'(4 * word), 0, 0);
    end

    // every table word, then every register once
    for (int word = 0; word < 24; word++) begin
      grant_delay = pick(0, 3);
      axi_write(12'h100 + 12'(4 * word), $urandom, 4'hF, 0, 0, 0);
    end
    for (int word = 0; word < 24; word++) begin
      axi_read(12'h100 + 12'(4 * word), 0, 0);
    end
    for (int word = 0; word <= 8; word++) begin
      axi_write(12'(4 * word), $urandom, draw_strobe(), pick(0, 2), pick(0, 2), 0);
      axi_read(12'(4 * word), 0, 0);
    end

    // a read at the edge of a write to the same register
    for (int k = 0; k < 200; k++) begin
      logic [11:0] addr;
      addr = ($urandom % 2 == 0) ? 12'h004 : 12'h100 + 12'(pick(0, 23) * 4);
      grant_delay = pick(0, 6);
      repeat (pick(1, 3)) @(negedge clk);
      fork
        axi_write(addr, $urandom, draw_strobe(), 0, 0, pick(0, 2));
        axi_read(addr, 0, pick(0, 2));
      join
    end

    // reads of a table while its write is held
    for (int k = 0; k < 40; k++) begin
      logic [11:0] addr;
      addr = 12'h100 + 12'(pick(0, 23) * 4);
      grant_delay = pick(8, 30);
      fork
        axi_write(addr, $urandom, draw_strobe(), 0, 0, 0);
        begin
          repeat (pick(2, 5)) @(negedge clk);
          axi_read(addr, 0, 0);
          axi_read(12'h008, 0, 0);
        end
      join
    end

    // a second request waits behind a response that is held back
    for (int k = 0; k < 200; k++) begin
      grant_delay = pick(0, 8);
      write_request(draw_address(), $urandom, draw_strobe(), pick(0, 1), pick(0, 1));
      fork
        write_response(pick(2, 6));
        write_request(draw_address(), $urandom, draw_strobe(), pick(0, 2), pick(0, 2));
      join
      write_response(pick(0, 2));
      read_request(draw_address(), pick(0, 1));
      fork
        read_response(pick(2, 6));
        read_request(draw_address(), pick(0, 2));
      join
      read_response(pick(0, 2));
    end

    // a counter read in the cycle of its clear
    for (int k = 0; k < 50; k++) begin
      logic [2:0] counter;
      counter = 3'($urandom % 5);
      fork
        axi_write(12'h00C, 32'(1 << counter), 4'h1, 0, 0, 0);
        axi_read(12'h010 + 12'(4 * counter), 1, 0);
      join
      clear_reads += int'(last_read_cleared);
    end

    // random traffic, both channels at once
    fork
      for (int k = 0; k < RANDOM_WRITES; k++) begin
        grant_delay = ($urandom % 4 == 0) ? pick(5, 40) : pick(0, 4);
        axi_write(draw_address(), $urandom, draw_strobe(), pick(0, 3), pick(0, 3), pick(0, 3));
        repeat (pick(0, 2)) @(negedge clk);
      end
      for (int k = 0; k < RANDOM_READS; k++) begin
        axi_read(draw_address(), pick(0, 3), pick(0, 3));
        repeat (pick(0, 2)) @(negedge clk);
      end
      for (int k = 0; k < 60; k++) begin
        repeat (pick(50, 300)) @(negedge clk);
        core_rst = 1'b1;
        repeat (pick(3, 20)) @(negedge clk);
        core_rst = 1'b0;
      end
    join

    // PROTO_SEEN clear and set, outside and inside a core reset
    fields_random = 1'b0;
    for (int k = 0; k < 4; k++) begin
      proto_seen = k[0];
      core_rst = k[1];
      axi_read(12'h008, 0, 0);
    end
    core_rst = 1'b0;
    fields_random = 1'b1;

    for (int k = 0; k < 10; k++) begin
      reset_at_handshake();
      reset_with_responses();
    end

    // AXI reset in each phase of a held write: waiting, armed, writing
    for (int phase = 0; phase < 3; phase++) begin
      for (int k = 0; k < 5; k++) begin
        reset_held_write(phase);
        for (int word = 0; word < 24; word++) begin
          axi_read(12'h100 + 12'(4 * word), 0, 0);
        end
      end
    end

    repeat (20) @(negedge clk);
    if (busy !== 1'b0 || gate_enable !== 1'b0) begin
      fail("register file still busy when idle");
    end
    if (same_edge == 0 || held_reads == 0 || late_grants == 0 || abandoned != 15 || clear_reads != 50 || queued == 0 ||
        flag_reads == 0 || hidden_flag_reads == 0) begin
      fail($sformatf("cases not reached: same edge %0d, held reads %0d, late grants %0d, abandoned %0d, reads in a clear %0d, queued %0d, STATUS with PROTO_SEEN %0d, and in a core reset %0d",
                     same_edge, held_reads, late_grants, abandoned, clear_reads, queued, flag_reads, hidden_flag_reads));
    end
    $display("regs: %0d writes, %0d reads, %0d table writes, %0d same-edge, %0d reads of held writes, %0d late grants, %0d abandoned, %0d reads in a clear, %0d queued, %0d STATUS reads with PROTO_SEEN and %0d in a core reset, %0d errors",
             writes_done, reads_done, table_writes, same_edge, held_reads, late_grants, abandoned, clear_reads, queued, flag_reads,
             hidden_flag_reads, errors);
    if (errors != 0) begin
      $fatal(1, "regs: FAIL");
    end
    $display("regs: PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "regs: time-out");
  end

endmodule
