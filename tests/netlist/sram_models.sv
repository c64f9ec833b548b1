`timescale 1ns/1ps

// the kit's fakeram models OR a write into the old word; these overwrite it, as the
// macros do, and keep the kit's pins and registered read

// The macro's clock is gated by ce, so no edge ends the cycle after a read. The read data is made
// unknown 1 ps after the ungated clock's next rising edge would have come, one period after the
// read's edge, the period being twice the high phase that follows it. After a write or an edge
// with ce low the data is unknown at once. expired counts the reads whose data ran out, for the
// netlist checks.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  realtime     edge_time;
  int unsigned edges = 0;
  int unsigned expired = 0;

  always @(posedge clk) begin
    edge_time = $realtime;
    edges = edges + 1;
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

  // read data lasts one period
  always @(negedge clk) begin : expire
    int unsigned edge_seen;
    edge_seen = edges;
    #($realtime - edge_time + 0.001);
    if (edges == edge_seen) begin
      if (!$isunknown(rd_out))
        expired = expired + 1;
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  realtime     edge_time;
  int unsigned edges = 0;
  int unsigned expired = 0;

  always @(posedge clk) begin
    edge_time = $realtime;
    edges = edges + 1;
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

  // read data lasts one period
  always @(negedge clk) begin : expire
    int unsigned edge_seen;
    edge_seen = edges;
    #($realtime - edge_time + 0.001);
    if (edges == edge_seen) begin
      if (!$isunknown(rd_out))
        expired = expired + 1;
      rd_out <= 'x;
    end
  end

endmodule
