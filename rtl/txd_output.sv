module txd_output (
  input  logic         clk,
  input  logic         rst,

  input  logic         dec_valid,
  input  logic [1:0]   dec_type,
  input  logic [5:0]   dec_slot,
  input  logic [3:0]   dec_ctx,

  input  logic         keep_valid,
  input  logic         keep_set,
  input  logic [1:0]   keep_row,
  input  logic [31:0]  keep_data,

  output logic         rec_dct_rd,
  output logic         rec_idtx_rd,
  output logic [7:0]   rec_rd_addr,
  input  logic [31:0]  rec_dct_rdata,
  input  logic [31:0]  rec_idtx_rdata,

  input  logic         lvl_dct_busy,
  input  logic         lvl_idtx_busy,
  input  logic         lvl_wht_busy,
  output logic         lvl_dct_rd,
  output logic         lvl_idtx_rd,
  output logic         lvl_wht_rd,
  output logic [7:0]   lvl_rd_addr,
  input  logic [63:0]  lvl_dct_rdata,
  input  logic [63:0]  lvl_idtx_rdata,
  input  logic [63:0]  lvl_wht_rdata,

  output logic         rec_valid,
  output logic [31:0]  rec_data,
  output logic         rec_first,
  output logic [3:0]   rec_ctx,

  output logic         ec_valid,
  input  logic         ec_ready,
  output logic [63:0]  ec_data,
  output logic [1:0]   ec_type,
  output logic [3:0]   ec_ctx,
  output logic         ec_first,
  output logic         ec_last,

  output logic         slot_release,
  output logic         busy
);

  import txd_pkg::SLOTS;
  import txd_pkg::TYPE_DCT;
  import txd_pkg::TYPE_IDTX;
  import txd_pkg::TYPE_WHT;

  // kept source rows, one set per slot parity
  logic [31:0] keep_rows [2][4];

  always_ff @(posedge clk) begin
    if (keep_valid) begin
      keep_rows[keep_set][keep_row] <= keep_data;
    end
  end

  // reconstruction read, cycles D+1 to D+4
  logic       read_active;
  logic [1:0] read_row;
  logic [1:0] read_type;
  logic [5:0] read_slot;
  logic [3:0] read_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_row <= 2'd0;
      rec_dct_rd <= 1'b0;
      rec_idtx_rd <= 1'b0;
    end else if (dec_valid) begin
      read_active <= 1'b1;
      read_row <= 2'd0;
      rec_dct_rd <= (dec_type == TYPE_DCT);
      rec_idtx_rd <= (dec_type == TYPE_IDTX);
    end else if (read_active) begin
      read_row <= read_row + 2'd1;
      if (read_row == 2'd3) begin
        read_active <= 1'b0;
        rec_dct_rd <= 1'b0;
        rec_idtx_rd <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      read_type <= dec_type;
      read_slot <= dec_slot;
      read_ctx <= dec_ctx;
    end
  end

  assign rec_rd_addr = {read_slot, read_row};

  // read data, cycles D+2 to D+5
  logic       data_valid;
  logic [1:0] data_row;
  logic [1:0] data_type;
  logic       data_set;
  logic [3:0] data_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      data_row <= read_row;
      data_type <= read_type;
      data_set <= read_slot[0];
      data_ctx <= read_ctx;
    end
  end

  // reconstruction beats, cycles D+3 to D+6
  logic rec_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
      rec_first <= 1'b0;
      rec_ctx <= 4'd0;
    end else begin
      rec_valid_q <= data_valid;
      if (data_valid) begin
        rec_first <= (data_row == 2'd0);
        rec_ctx <= data_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      case (data_type)
        TYPE_DCT: rec_data <= rec_dct_rdata;
        TYPE_IDTX: rec_data <= rec_idtx_rdata;
        default: rec_data <= keep_rows[data_set][data_row];
      endcase
    end
  end

  assign rec_valid = rec_valid_q & ~rst;

  // decision store, one entry per slot
  logic [SLOTS-1:0] store_valid;
  logic [1:0]       store_type [SLOTS];
  logic [3:0]       store_ctx [SLOTS];

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      store_type[dec_slot] <= dec_type;
      store_ctx[dec_slot] <= dec_ctx;
    end
  end

  // level read of the head slot
  // The head entry is kept in registers, with the store written in the same
  // cycle forwarded, so the read strobes start from flops.
  logic [5:0] head_slot;
  logic [1:0] head_row;
  logic       head_valid;
  logic [1:0] head_type;
  logic [3:0] head_ctx;
  logic       head_free;
  logic       level_read;
  logic       head_done;
  logic [5:0] head_slot_next;

  logic       fetch_valid;
  logic [1:0] fetch_row;
  logic [1:0] fetch_type;
  logic [3:0] fetch_ctx;

  logic [1:0] queue_count;
  logic       out_valid;
  logic [1:0] beats_held;

  assign beats_held = queue_count + 2'(out_valid) + 2'(fetch_valid);

  always_comb begin
    case (head_type)
      TYPE_DCT: head_free = ~lvl_dct_busy;
      TYPE_IDTX: head_free = ~lvl_idtx_busy;
      default: head_free = ~lvl_wht_busy;
    endcase
  end

  assign level_read = head_valid & head_free & (beats_held != 2'd3);
  assign lvl_dct_rd = level_read & (head_type == TYPE_DCT);
  assign lvl_idtx_rd = level_read & (head_type == TYPE_IDTX);
  assign lvl_wht_rd = level_read & (head_type == TYPE_WHT);
  assign lvl_rd_addr = {head_slot, head_row};

  assign head_done = level_read & (head_row == 2'd3);
  assign head_slot_next = head_slot + 6'(head_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= '0;
      head_slot <= 6'd0;
      head_row <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      if (dec_valid) begin
        store_valid[dec_slot] <= 1'b1;
      end
      if (head_done) begin
        store_valid[head_slot] <= 1'b0;
      end
      head_slot <= head_slot_next;
      if (level_read) begin
        head_row <= head_row + 2'd1;
      end
      if (dec_valid && dec_slot == head_slot_next) begin
        head_valid <= 1'b1;
      end else if (head_done) begin
        head_valid <= store_valid[head_slot_next];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && dec_slot == head_slot_next) begin
      head_type <= dec_type;
      head_ctx <= dec_ctx;
    end else begin
      head_type <= store_type[head_slot_next];
      head_ctx <= store_ctx[head_slot_next];
    end
  end

  // level data, the cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= level_read;
    end
  end

  always_ff @(posedge clk) begin
    if (level_read) begin
      fetch_row <= head_row;
      fetch_type <= head_type;
      fetch_ctx <= head_ctx;
    end
  end

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  kind;
    logic [3:0]  ctx;
    logic        first;
    logic        last;
  } beat_t;

  beat_t fetch_beat;

  always_comb begin
    case (fetch_type)
      TYPE_DCT: fetch_beat.data = lvl_dct_rdata;
      TYPE_IDTX: fetch_beat.data = lvl_idtx_rdata;
      default: fetch_beat.data = lvl_wht_rdata;
    endcase
    fetch_beat.kind = fetch_type;
    fetch_beat.ctx = fetch_ctx;
    fetch_beat.first = (fetch_row == 2'd0);
    fetch_beat.last = (fetch_row == 2'd3);
  end

  // beat queue and output register
  // Reads are issued only while fewer than three beats are held, counting the
  // one in flight, so two queue entries take every beat of a stall.
  beat_t queue [2];
  beat_t out_beat;
  logic  out_load;
  logic  transfer;

  assign transfer = out_valid & ec_ready;
  assign out_load = ~out_valid | ec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      out_valid <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= (queue_count != 2'd0) | fetch_valid;
      end
      case ({out_load && queue_count != 2'd0, fetch_valid && !(out_load && queue_count == 2'd0)})
        2'b10: queue_count <= queue_count - 2'd1;
        2'b01: queue_count <= queue_count + 2'd1;
        default: queue_count <= queue_count;
      endcase
      slot_release <= transfer & out_beat.last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && queue_count != 2'd0) begin
      queue[0] <= queue[1];
      if (fetch_valid) begin
        queue[queue_count == 2'd2 ? 1 : 0] <= fetch_beat;
      end
    end else if (fetch_valid && !(out_load && queue_count == 2'd0)) begin
      queue[queue_count[0]] <= fetch_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_beat.kind <= 2'd0;
      out_beat.ctx <= 4'd0;
      out_beat.first <= 1'b0;
      out_beat.last <= 1'b0;
    end else if (out_load) begin
      if (queue_count != 2'd0) begin
        out_beat <= queue[0];
      end else if (fetch_valid) begin
        out_beat <= fetch_beat;
      end
    end
  end

  assign ec_valid = out_valid & ~rst;
  assign ec_data = out_beat.data;
  assign ec_type = out_beat.kind;
  assign ec_ctx = out_beat.ctx;
  assign ec_first = out_beat.first;
  assign ec_last = out_beat.last;

  assign busy = read_active | data_valid | rec_valid_q | (store_valid != '0)
              | fetch_valid | (queue_count != 2'd0) | out_valid | slot_release;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dec_valid && read_active && read_row != 2'd3))
        else $error("decision arrived during the reconstruction read of the previous one");
      assert (!(dec_valid && store_valid[dec_slot]))
        else $error("decision for a slot whose levels are still held");
    end
  end

endmodule
