module txd_regs (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         run,
  output logic [2:0]   type_enable,
  output logic         tbl_req,
  input  logic         tbl_grant,

  output logic [2:0]   tbl_wr_arm,
  output logic [2:0]   tbl_wr,
  output logic [2:0]   tbl_wr_word,
  output logic [31:0]  tbl_wr_data,
  output logic [3:0]   tbl_wr_strb,
  output logic [2:0]   tbl_rd_word,
  input  logic [31:0]  tbl_rd_data_dct,
  input  logic [31:0]  tbl_rd_data_idtx,
  input  logic [31:0]  tbl_rd_data_wht,

  input  logic         core_rst,
  input  logic         core_stopped,
  input  logic [6:0]   core_slots_used,
  input  logic [31:0]  count_dct,
  input  logic [31:0]  count_idtx,
  input  logic [31:0]  count_wht,
  input  logic [31:0]  count_none,
  input  logic [31:0]  count_proto,
  output logic [4:0]   count_clear,
  input  logic         proto_seen,
  output logic         busy
);

  // ID reads BLOCK_ID with the version byte in bits 7:0, the base-layer stepping in its
  // upper half and the metal stepping of that base in its lower half
  localparam logic [23:0] BLOCK_ID = 24'h54_5844;
  localparam logic [7:0] VERSION = 8'h41;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // word addresses, bits 11:2 of the byte address
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_COUNT_CLEAR = 10'h003;
  localparam logic [9:0] WORD_COUNT_DCT = 10'h004;
  localparam logic [9:0] WORD_COUNT_IDTX = 10'h005;
  localparam logic [9:0] WORD_COUNT_WHT = 10'h006;
  localparam logic [9:0] WORD_COUNT_NONE = 10'h007;
  localparam logic [9:0] WORD_COUNT_PROTO = 10'h008;

  // handshake, on the ungated clock
  logic        write_ready;
  logic        read_ready;
  logic        write_response;
  logic        read_response;
  logic        write_fire;
  logic        read_fire;

  // write decode
  logic [9:0]  write_word;
  logic        write_table;
  logic [2:0]  write_table_select;
  logic        write_mapped;

  // read decode
  logic [9:0]  read_word;
  logic        read_table;
  logic        read_mapped;
  logic [31:0] table_read_data;
  logic [31:0] status;
  logic [4:0]  counter_hidden;
  logic [31:0] read_value;
  logic [7:0]  version;

  // registers
  logic [3:0]  ctrl;
  logic [1:0]  write_resp;
  logic [1:0]  read_resp;
  logic [31:0] read_data;

  // held rate-table write
  logic [2:0]  table_select;
  logic        table_request;
  logic [2:0]  table_arm;
  logic [2:0]  table_write;

  assign axi_awready = write_ready && !rst;
  assign axi_wready = write_ready && !rst;
  assign axi_arready = read_ready && !rst;
  assign write_fire = axi_awready && axi_awvalid && axi_wvalid;
  assign read_fire = axi_arready && axi_arvalid;

  // a held rate-table write counts as a waiting response
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= axi_awvalid && axi_wvalid && !write_ready && !write_response && !table_request;
      read_ready <= axi_arvalid && !read_ready && !read_response;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_response <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_response <= (write_fire && !write_table) || table_write != 3'd0 || (write_response && !axi_bready);
      read_response <= read_fire || (read_response && !axi_rready);
    end
  end

  assign axi_bvalid = write_response && !rst;
  assign axi_rvalid = read_response && !rst;
  assign axi_bresp = axi_bvalid ? write_resp : 2'd0;
  assign axi_rresp = axi_rvalid ? read_resp : 2'd0;
  assign axi_rdata = axi_rvalid ? read_data : 32'd0;

  // write decode
  assign write_word = axi_awaddr[11:2];
  assign write_table = write_word[9:5] == 5'b00010 && write_word[4:3] != 2'b11;
  assign write_mapped = write_word <= WORD_COUNT_PROTO || write_table;

  always_comb begin
    case (write_word[4:3])
      2'd0: write_table_select = 3'b001;
      2'd1: write_table_select = 3'b010;
      default: write_table_select = 3'b100;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (write_fire) begin
      write_resp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // CTRL
  always_ff @(posedge gclk) begin
    if (rst) begin
      ctrl <= 4'b1110;
    end else if (write_fire && write_word == WORD_CTRL && axi_wstrb[0]) begin
      ctrl <= axi_wdata[3:0];
    end
  end

  // The core sees the reset value from the edge at which the reset acts,
  // because the gated clock may reset CTRL itself up to two edges later.
  assign run = ctrl[0] && !rst;
  assign type_enable = rst ? 3'b111 : ctrl[3:1];

  // the clear lasts one cycle, which the valid of the handshake keeps clocked
  always_ff @(posedge gclk) begin
    if (rst) begin
      count_clear <= 5'd0;
    end else if (write_fire && write_word == WORD_COUNT_CLEAR && axi_wstrb[0]) begin
      count_clear <= axi_wdata[4:0];
    end else begin
      count_clear <= 5'd0;
    end
  end

  // rate-table write, held until the core grants it
  always_ff @(posedge gclk) begin
    if (write_fire && write_table) begin
      table_select <= write_table_select;
      tbl_wr_word <= write_word[2:0];
      tbl_wr_data <= axi_wdata;
      tbl_wr_strb <= axi_wstrb;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      table_request <= 1'b0;
      table_arm <= 3'd0;
      table_write <= 3'd0;
    end else begin
      if (write_fire && write_table) begin
        table_request <= 1'b1;
      end else if (table_write != 3'd0) begin
        table_request <= 1'b0;
      end
      if (table_request && tbl_grant && table_arm == 3'd0 && table_write == 3'd0) begin
        table_arm <= table_select;
      end else begin
        table_arm <= 3'd0;
      end
      table_write <= table_arm;
    end
  end

  // an AXI reset abandons a write that has not been applied
  assign tbl_req = table_request;
  assign tbl_wr_arm = table_arm;
  assign tbl_wr = rst ? 3'd0 : table_write;

  assign busy = table_request;

  // read decode
  assign read_word = axi_araddr[11:2];
  assign read_table = read_word[9:5] == 5'b00010 && read_word[4:3] != 2'b11;
  assign read_mapped = read_word <= WORD_COUNT_PROTO || read_table;
  assign tbl_rd_word = read_word[2:0];

  always_comb begin
    case (read_word[4:3])
      2'd0: table_read_data = tbl_rd_data_dct;
      2'd1: table_read_data = tbl_rd_data_idtx;
      default: table_read_data = tbl_rd_data_wht;
    endcase
  end

  // core fields read 0 during a core reset, and a counter reads 0 while its
  // clear is applied, because the core clears it at either clk edge of the cycle
  assign counter_hidden = {5{core_rst}} | count_clear;

  always_comb begin
    status = 32'd0;
    status[0] = core_rst;
    status[1] = table_request;
    status[2] = core_stopped && !core_rst;
    status[3] = proto_seen && !core_rst;
    status[14:8] = core_rst ? 7'd0 : core_slots_used;
  end

  // each version bit has a tie structure of its own, so that a later stepping
  // can change it by metal alone
  for (genvar index = 0; index < 8; index++) begin : g_version
    txd_tie #(.VALUE(VERSION[index])) u_tie (.level(version[index]));
  end

  always_comb begin
    read_value = 32'd0;
    if (read_table) begin
      read_value = table_read_data;
    end else begin
      case (read_word)
        WORD_ID: read_value = {BLOCK_ID, version};
        WORD_CTRL: read_value = {28'd0, ctrl};
        WORD_STATUS: read_value = status;
        WORD_COUNT_DCT: read_value = counter_hidden[0] ? 32'd0 : count_dct;
        WORD_COUNT_IDTX: read_value = counter_hidden[1] ? 32'd0 : count_idtx;
        WORD_COUNT_WHT: read_value = counter_hidden[2] ? 32'd0 : count_wht;
        WORD_COUNT_NONE: read_value = counter_hidden[3] ? 32'd0 : count_none;
        WORD_COUNT_PROTO: read_value = counter_hidden[4] ? 32'd0 : count_proto;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (read_fire) begin
      read_data <= read_value;
      read_resp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // four-phase handshake, the last grant is released before the next request
  property grant_released;
    @(posedge clk) disable iff (rst) write_fire && write_table |-> !tbl_grant || core_rst;
  endproperty
  assert property (grant_released);

endmodule
