module txd_input #(
  parameter int P = 2
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [63:0]  in_data,
  input  logic [95:0]  in_desc,

  input  logic         run,
  input  logic [2:0]   type_enable,
  input  logic         tbl_req,
  output logic         tbl_grant,
  input  logic [2:0]   rate_busy,

  output logic         blk_start_next,
  output logic         blk_start,
  output logic [143:0] blk_residual,
  output logic [127:0] blk_source,
  output logic [127:0] blk_pred,
  output logic [5:0]   blk_slot,
  output logic [3:0]   blk_ctx,
  output logic         blk_chroma,
  output logic [11:0]  blk_dc_q,
  output logic [11:0]  blk_ac_q,
  output logic [15:0]  blk_dc_fq,
  output logic [15:0]  blk_ac_fq,
  output logic [7:0]   blk_rnd,
  output logic [23:0]  blk_lambda,
  output logic [2:0]   blk_eligible,

  output logic         inb0_ce,
  output logic         inb0_we,
  output logic [7:0]   inb0_addr,
  output logic [63:0]  inb0_wdata,
  output logic         inb1_ce,
  output logic         inb1_we,
  output logic [7:0]   inb1_addr,
  output logic [63:0]  inb1_wdata,
  input  logic         inb_rd,
  input  logic         inb_rd_set,
  input  logic [7:0]   inb_rd_addr,

  input  logic         slot_release,

  output logic [6:0]   slots_used,
  output logic         stopped,
  output logic         proto_error,
  output logic         capture_valid,
  output logic         busy
);

  localparam int PASS_CYCLES = 16 / P;

  // The pace counter is loaded in cycle 1 of a block and is zero from cycle
  // PASS_CYCLES - 1, so the next last beat can be accepted in cycle PASS_CYCLES.
  localparam logic [2:0] PACE_LOAD = 3'(PASS_CYCLES - 3);

  // A block counts as ahead of the rate stages until two cycles after
  // blk_start, by when every lane has raised rate_busy for it.
  localparam logic [2:0] PACE_RATE_ENTRY = PACE_LOAD - 3'd2;

  localparam logic [6:0] SLOTS_FULL = 7'(txd_pkg::SLOTS);

  typedef struct packed {
    logic [35:0] residual;
    logic [31:0] pred;
    logic [31:0] source;
  } row_t;

  // framing on the stream clock
  logic       handshake;
  logic       discard_beat;
  logic [1:0] beat_row;
  logic [1:0] beat_row_next;
  logic       ready_q;
  logic       ready_next;
  logic       first_open;

  assign handshake = in_valid & in_ready;
  assign discard_beat = (beat_row == 2'd0) & ~in_first;
  assign in_ready = ready_q & ~rst & (first_open | (beat_row != 2'd0));

  always_comb begin
    beat_row_next = beat_row;
    if (handshake) begin
      beat_row_next = discard_beat ? 2'd0 : beat_row + 2'd1;
    end
  end

  // capture register
  logic        cap_valid;
  logic [1:0]  cap_row;
  logic        cap_first;
  logic [63:0] cap_data;
  logic [95:0] cap_desc;
  logic [2:0]  cap_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
      beat_row <= 2'd0;
    end else begin
      cap_valid <= handshake;
      beat_row <= beat_row_next;
    end
  end

  // The data flops load on in_valid alone, which keeps in_ready off their
  // enable path. A beat that is not accepted is loaded again until it is.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      cap_row <= beat_row;
      cap_first <= in_first;
      cap_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && beat_row == 2'd0) begin
      cap_desc <= in_desc;
      cap_enable <= type_enable;
    end
  end

  assign capture_valid = cap_valid;

  // beat decode
  logic       cap_discard;
  logic       cap_block_first;
  logic       cap_block_row;
  logic       cap_last;
  logic [3:0] cap_tag;
  logic       cap_error;
  row_t       cap_row_word;

  assign cap_discard = cap_valid & (cap_row == 2'd0) & ~cap_first;
  assign cap_block_first = cap_valid & (cap_row == 2'd0) & cap_first;
  assign cap_block_row = cap_valid & ~cap_discard;
  assign cap_last = cap_valid & (cap_row == 2'd3);
  assign cap_tag = cap_desc[95:92];
  assign cap_error = cap_discard
                   | (cap_valid & (cap_row != 2'd0) & cap_first)
                   | (cap_block_first & (cap_tag > 4'd11));

  always_comb begin
    cap_row_word.source = cap_data[31:0];
    cap_row_word.pred = cap_data[63:32];
    for (int column = 0; column < 4; column++) begin
      cap_row_word.residual[9*column +: 9] = {1'b0, cap_data[8*column +: 8]}
                                           - {1'b0, cap_data[32 + 8*column +: 8]};
    end
  end

  // slot ring and pacing
  logic [5:0] slot_head;
  logic [2:0] pace;

  always_ff @(posedge gclk) begin
    if (rst) begin
      slots_used <= 7'd0;
      slot_head <= 6'd0;
      pace <= 3'd0;
      blk_start <= 1'b0;
      proto_error <= 1'b0;
    end else begin
      slots_used <= slots_used + 7'(cap_block_first) - 7'(slot_release);
      if (cap_last) begin
        slot_head <= slot_head + 6'd1;
        pace <= PACE_LOAD;
      end else if (pace != 3'd0) begin
        pace <= pace - 3'd1;
      end
      blk_start <= cap_last;
      proto_error <= cap_error;
    end
  end

  assign blk_start_next = cap_last;

  // ready for the next beat
  logic slot_free;
  logic first_ok;

  assign slot_free = (slots_used != SLOTS_FULL) | slot_release;
  assign first_ok = run & ~tbl_req & slot_free;

  // A first beat also needs RUN and no held table write in its own cycle, so
  // that a CTRL write or an AXI reset takes effect at the edge where it acts.
  assign first_open = run & ~tbl_req;

  always_comb begin
    case (beat_row_next)
      2'd0: ready_next = first_ok;
      2'd3: ready_next = (pace == 3'd0);
      default: ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

  // receive bank, rows 0 to 2 of the block being received
  row_t receive_row [3];

  always_ff @(posedge gclk) begin
    for (int row = 0; row < 3; row++) begin
      if (cap_block_row && cap_row == 2'(row)) begin
        receive_row[row] <= cap_row_word;
      end
    end
  end

  // active bank, the block in its forward column pass
  row_t        active_row [4];
  logic [5:0]  active_slot;
  logic [3:0]  active_ctx;
  logic        active_chroma;
  logic [11:0] active_dc_q;
  logic [11:0] active_ac_q;
  logic [15:0] active_dc_fq;
  logic [15:0] active_ac_fq;
  logic [7:0]  active_rnd;
  logic [23:0] active_lambda;
  logic [2:0]  active_eligible;

  always_ff @(posedge gclk) begin
    if (cap_last) begin
      active_row[0] <= receive_row[0];
      active_row[1] <= receive_row[1];
      active_row[2] <= receive_row[2];
      active_row[3] <= cap_row_word;
      active_slot <= slot_head;
      active_ctx <= cap_tag;
      active_chroma <= (cap_tag % 4'd3) != 4'd0;
      active_dc_q <= cap_desc[11:0];
      active_ac_q <= cap_desc[23:12];
      active_dc_fq <= cap_desc[39:24];
      active_ac_fq <= cap_desc[55:40];
      active_rnd <= cap_desc[63:56];
      active_lambda <= cap_desc[87:64];
      active_eligible <= cap_desc[90:88] & cap_enable & {cap_desc[91], 2'b11};
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      blk_residual[36*row +: 36] = active_row[row].residual;
      blk_source[32*row +: 32] = active_row[row].source;
      blk_pred[32*row +: 32] = active_row[row].pred;
    end
  end

  assign blk_slot = active_slot;
  assign blk_ctx = active_ctx;
  assign blk_chroma = active_chroma;
  assign blk_dc_q = active_dc_q;
  assign blk_ac_q = active_ac_q;
  assign blk_dc_fq = active_dc_fq;
  assign blk_ac_fq = active_ac_fq;
  assign blk_rnd = active_rnd;
  assign blk_lambda = active_lambda;
  assign blk_eligible = active_eligible;

  // input buffer writes
  // The active bank is the four-word write buffer. Its rows are written in
  // cycles in which the lane does not read the same buffer, which leaves at
  // least four free cycles before the next block replaces them.
  logic [3:0]  write_pending;
  logic [1:0]  write_row;
  logic        write_bank;
  logic        read0;
  logic        read1;
  logic        write_go;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  always_comb begin
    write_row = 2'd3;
    for (int row = 2; row >= 0; row--) begin
      if (write_pending[row]) begin
        write_row = 2'(row);
      end
    end
  end

  assign write_bank = active_slot[0];
  assign read0 = inb_rd & ~inb_rd_set;
  assign read1 = inb_rd & inb_rd_set;
  assign write_go = (write_pending != 4'd0) & ~(write_bank ? read1 : read0);
  assign write_addr = {1'b0, active_slot[5:1], write_row};
  assign write_data = {active_row[write_row].pred, active_row[write_row].source};

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pending <= 4'd0;
    end else if (cap_last) begin
      write_pending <= 4'b1111;
    end else if (write_go) begin
      write_pending[write_row] <= 1'b0;
    end
  end

  assign inb0_ce = read0 | (write_go & ~write_bank);
  assign inb0_we = write_go & ~write_bank;
  assign inb0_addr = read0 ? inb_rd_addr : write_addr;
  assign inb0_wdata = write_data;
  assign inb1_ce = read1 | (write_go & write_bank);
  assign inb1_we = write_go & write_bank;
  assign inb1_addr = read1 ? inb_rd_addr : write_addr;
  assign inb1_wdata = write_data;

  // rate-table stop
  logic rate_quiet;

  assign rate_quiet = (beat_row == 2'd0) & ~ready_q & ~cap_valid
                    & (pace < PACE_RATE_ENTRY) & (rate_busy == 3'd0);

  always_ff @(posedge gclk) begin
    tbl_grant <= tbl_req & (rst | tbl_grant | rate_quiet);
  end

  assign stopped = (beat_row == 2'd0) & (~run | tbl_req | tbl_grant);

  assign busy = (slots_used != 7'd0) | (pace != 3'd0) | blk_start | proto_error
              | (write_pending != 4'd0) | (tbl_req != tbl_grant);

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(cap_last && (write_pending & ~(4'(write_go) << write_row)) != 4'd0))
        else $error("input buffer write still pending when the active bank is reloaded");
      assert (!(slot_release && slots_used == 7'd0))
        else $error("slot released with no slot in use");
    end
  end

endmodule
