module txd_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        rdata_used
);

  // The macro's clock runs only in the cycles in which it is read or written. With ce low an
  // edge neither reads nor writes, and rdata is used only in the cycle after a read, so the
  // missing edges change nothing at the ports. ce comes from registers through a few gates,
  // and the gate's latch takes it before the rising edge.
  logic gclk;
  logic gate_enable;

  assign gate_enable = ce;

  txd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // read data is valid only in the cycle after a read with ce high
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce)
  );

  // read data use, on the ungated clock
  // The gate's enable decides whether the macro saw the edge at all, so the first check takes
  // the edge from it and not from ce. rdata_used is high at an edge where the user takes rdata.
  assert property (@(posedge clk) disable iff (scan_en) rdata_used |-> $past(gate_enable || scan_en))
    else $error("%m: read data used after an edge that the clock gate held back");
  assert property (@(posedge clk) disable iff (scan_en) rdata_used |-> $past(ce && !we))
    else $error("%m: read data used after an edge that was not a read");

endmodule
