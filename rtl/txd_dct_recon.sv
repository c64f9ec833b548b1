module txd_dct_recon (
  input  logic               clk,
  input  logic               rst,
  input  logic [29:0]        step,
  input  logic signed [16:0] column_even_a,
  input  logic signed [16:0] column_even_b,
  input  logic signed [16:0] column_odd_a,
  input  logic signed [16:0] column_odd_b,
  input  logic               column_subtract,
  input  logic [5:0]         slot,

  input  logic               sample_valid,
  input  logic [63:0]        sample_data,

  input  logic               rec_blocked,
  output logic               rec_we,
  output logic [7:0]         rec_addr,
  output logic [31:0]        rec_wdata,

  output logic               dist_valid,
  output logic [19:0]        distortion,
  output logic               pending
);

  // source (31:0) and prediction (63:32) of the current row
  logic [63:0] sample_row;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_row <= sample_data;
    end
  end

  // reconstruction, steps 21 to 28, columns 2h and 2h + 1 with h registered
  logic               half;
  logic [1:0]         row;
  logic signed [16:0] column_even [2];
  logic signed [16:0] column_odd [2];
  logic [7:0]         rec [2];
  logic [7:0]         rec_held [2];
  logic signed [8:0]  error [2];

  always_ff @(posedge clk) begin
    half <= step[21] | step[23] | step[25] | step[27];
  end

  assign row = {step[26] | step[28], step[24] | step[28]};
  assign column_even[0] = column_even_a;
  assign column_even[1] = column_even_b;
  assign column_odd[0] = column_odd_a;
  assign column_odd[1] = column_odd_b;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]         column;
    logic [7:0]         pred;
    logic [7:0]         source;
    logic signed [17:0] total;
    logic signed [17:0] sum;
    logic signed [13:0] value;

    assign column = {half, 1'(lane)};
    assign pred = sample_row[32 + 8 * column +: 8];
    assign source = sample_row[8 * column +: 8];

    // clip16 before round4 is left out, because clip8u gives the same result
    assign total = column_subtract ? 18'(column_even[lane]) - 18'(column_odd[lane]) : 18'(column_even[lane]) + 18'(column_odd[lane]);
    assign sum = total + signed'({6'd0, pred, 4'd8});
    assign value = 14'(sum >>> 4);
    assign rec[lane] = value[13] ? 8'd0 : (value[12:8] != 5'd0) ? 8'd255 : value[7:0];

    always_ff @(posedge clk) begin
      rec_held[lane] <= rec[lane];
      error[lane] <= signed'({1'b0, source}) - signed'({1'b0, rec[lane]});
    end
  end

  // distortion, steps 22 to 29
  logic signed [17:0] square [2];
  logic [19:0]        sse;
  logic [19:0]        sse_next;
  logic               sse_done;

  assign square[0] = error[0] * error[0];
  assign square[1] = error[1] * error[1];
  assign sse_next = (step[22] ? 20'd0 : sse) + 20'(unsigned'(square[0])) + 20'(unsigned'(square[1]));

  always_ff @(posedge clk) begin
    sse <= sse_next;
    if (step[29]) begin
      distortion <= sse_next;
    end
  end

  // write buffer, a row pushed in steps 22, 24, 26, 28
  typedef struct packed {
    logic [31:0] data;
    logic [5:0]  slot;
    logic [1:0]  row;
  } entry_t;

  entry_t     entry [4];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;
  logic       push;
  logic       pop;
  entry_t     head;

  assign push = step[22] | step[24] | step[26] | step[28];
  assign head = entry[read_ptr];
  assign pop = (count != 3'd0) & ~rec_blocked;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= '{data: {rec[1], rec[0], rec_held[1], rec_held[0]}, slot: slot, row: row};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign rec_we = pop;
  assign rec_addr = {head.slot, head.row};
  assign rec_wdata = head.data;

  // dist_valid waits for the block's last row to be in the macro
  logic rec_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      sse_done <= 1'b0;
      rec_done <= 1'b0;
    end else begin
      sse_done <= step[29] | (sse_done & ~dist_valid);
      rec_done <= (pop & head.row == 2'd3) | (rec_done & ~dist_valid);
    end
  end

  assign dist_valid = sse_done & rec_done;
  assign pending = (count != 3'd0) | sse_done | rec_done;

  // at most one block waits for its distortion
  assert property (@(posedge clk) disable iff (rst) push |-> count != 3'd4 || pop);
  assert property (@(posedge clk) disable iff (rst) step[29] |-> !sse_done || dist_valid);
  assert property (@(posedge clk) disable iff (rst) pop && head.row == 2'd3 |-> !rec_done || dist_valid);

endmodule
