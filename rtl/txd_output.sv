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
  output logic         busy,

  output logic [2:0]   lvl_used,
  output logic [1:0]   rec_used
);

  import txd_pkg::SLOTS;
  import txd_pkg::TYPE_DCT;
  import txd_pkg::TYPE_IDTX;
  import txd_pkg::TYPE_WHT;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] ctx;
    logic       first;
    logic       last;
  } beat_tag_t;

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
  // The decision is registered before it is stored, so the store and its
  // forwarding path start from flops.
  logic             stored_valid;
  logic [1:0]       stored_type;
  logic [5:0]       stored_slot;
  logic [3:0]       stored_ctx;
  logic [SLOTS-1:0] store_valid;
  logic [1:0]       store_type [SLOTS];
  logic [3:0]       store_ctx [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      stored_type <= dec_type;
      stored_slot <= dec_slot;
      stored_ctx <= dec_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (stored_valid) begin
      store_type[stored_slot] <= stored_type;
      store_ctx[stored_slot] <= stored_ctx;
    end
  end

  // level read of the head slot
  // The head entry is kept in registers. The entry after it is looked up
  // from flops alone and taken when the head's last row is read, so the read
  // strobes and the lane's busy stay off the store's read mux.
  logic [5:0] head_slot;
  logic [5:0] head_slot_after;
  logic [1:0] head_row;
  logic       head_valid;
  logic [1:0] head_type;
  logic [3:0] head_ctx;
  logic       head_free;
  logic       level_read;
  logic       head_done;

  logic       fetch_valid;
  logic [1:0] fetch_row;
  logic [1:0] fetch_type;
  logic [3:0] fetch_ctx;

  logic [1:0] beat_count;
  logic [1:0] beats_held;

  assign beats_held = beat_count + 2'(fetch_valid);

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

  // both candidates for the next head entry come from flops, and head_done
  // only picks between them
  logic       dec_at_head;
  logic       dec_after_head;
  logic       stay_valid;
  logic [1:0] stay_type;
  logic [3:0] stay_ctx;
  logic       after_valid;
  logic [1:0] after_type;
  logic [3:0] after_ctx;

  assign dec_at_head = stored_valid & (stored_slot == head_slot);
  assign dec_after_head = stored_valid & (stored_slot == head_slot_after);

  assign stay_valid = dec_at_head | head_valid;
  assign stay_type = dec_at_head ? stored_type : head_type;
  assign stay_ctx = dec_at_head ? stored_ctx : head_ctx;
  assign after_valid = dec_after_head | store_valid[head_slot_after];
  assign after_type = dec_after_head ? stored_type : store_type[head_slot_after];
  assign after_ctx = dec_after_head ? stored_ctx : store_ctx[head_slot_after];

  // The finished slot's valid bit is cleared a cycle later from registers,
  // which keeps the 64 clear enables off the read strobe's path. Its next
  // decision cannot come that soon.
  logic       finished;
  logic [5:0] finished_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
    end else begin
      finished <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      finished_slot <= head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= '0;
      head_slot <= 6'd0;
      head_slot_after <= 6'd1;
      head_row <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      if (stored_valid) begin
        store_valid[stored_slot] <= 1'b1;
      end
      if (finished) begin
        store_valid[finished_slot] <= 1'b0;
      end
      if (head_done) begin
        head_slot <= head_slot_after;
        head_slot_after <= head_slot_after + 6'd1;
      end
      if (level_read) begin
        head_row <= head_row + 2'd1;
      end
      head_valid <= head_done ? after_valid : stay_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_type <= head_done ? after_type : stay_type;
    head_ctx <= head_done ? after_ctx : stay_ctx;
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

  logic [63:0] fetch_data;
  beat_tag_t   fetch_tag;

  always_comb begin
    case (fetch_type)
      TYPE_DCT: fetch_data = lvl_dct_rdata;
      TYPE_IDTX: fetch_data = lvl_idtx_rdata;
      default: fetch_data = lvl_wht_rdata;
    endcase
    fetch_tag.kind = fetch_type;
    fetch_tag.ctx = fetch_ctx;
    fetch_tag.first = (fetch_row == 2'd0);
    fetch_tag.last = (fetch_row == 2'd3);
  end

  // beat buffer
  // Three entries in a ring drive the ec_ ports from flops through a mux on
  // the read pointer, so ec_ready only moves the pointer and the count and
  // never steers the wide data. Reads are issued only while fewer than three
  // beats are held, counting the one in flight.
  logic [63:0] beat_data [3];
  beat_tag_t   beat_tag [3];
  logic [63:0] oldest_data;
  beat_tag_t   oldest_tag;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic        transfer;

  assign transfer = (beat_count != 2'd0) & ec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 2'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      slot_release <= 1'b0;
    end else begin
      beat_count <= beat_count + 2'(fetch_valid) - 2'(transfer);
      if (fetch_valid) begin
        write_ptr <= (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
      end
      if (transfer) begin
        read_ptr <= (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;
      end
      slot_release <= transfer & oldest_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < 3; entry++) begin
        beat_tag[entry] <= '0;
      end
    end else if (fetch_valid) begin
      beat_tag[write_ptr] <= fetch_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      beat_data[write_ptr] <= fetch_data;
    end
  end

  always_comb begin
    case (read_ptr)
      2'd1: begin
        oldest_data = beat_data[1];
        oldest_tag = beat_tag[1];
      end
      2'd2: begin
        oldest_data = beat_data[2];
        oldest_tag = beat_tag[2];
      end
      default: begin
        oldest_data = beat_data[0];
        oldest_tag = beat_tag[0];
      end
    endcase
  end

  assign ec_valid = (beat_count != 2'd0) & ~rst;
  assign ec_data = oldest_data;
  assign ec_type = oldest_tag.kind;
  assign ec_ctx = oldest_tag.ctx;
  assign ec_first = oldest_tag.first;
  assign ec_last = oldest_tag.last;

  assign busy = read_active | data_valid | rec_valid_q | stored_valid | (store_valid != '0) | finished
              | fetch_valid | (beat_count != 2'd0) | slot_release;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dec_valid && read_active && read_row != 2'd3))
        else $error("decision arrived during the reconstruction read of the previous one");
      assert (!(stored_valid && store_valid[stored_slot]))
        else $error("decision for a slot whose levels are still held");
    end
  end

  // SRAM data taken at this edge, for the wrappers' read checks
  assign lvl_used[0] = fetch_valid && fetch_type == TYPE_DCT;
  assign lvl_used[1] = fetch_valid && fetch_type == TYPE_IDTX;
  assign lvl_used[2] = fetch_valid && fetch_type != TYPE_DCT && fetch_type != TYPE_IDTX;
  assign rec_used[0] = data_valid && data_type == TYPE_DCT;
  assign rec_used[1] = data_valid && data_type == TYPE_IDTX;

endmodule
