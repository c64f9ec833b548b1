`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic [7:0]  stimulus [MAX_CYCLES];
  int          cycles;
  string       stimulus_file;

  // shift mode, resets held inactive, every functional input low
  txd dut (
    .clk         (clk),
    .axi_clk     (clk),
    .rst_n       (1'b1),
    .axi_rst_n   (1'b1),
    .in_valid    (1'b0),
    .in_first    (1'b0),
    .in_data     (64'd0),
    .in_desc     (96'd0),
    .ec_ready    (1'b0),
    .axi_awvalid (1'b0),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bready  (1'b0),
    .axi_arvalid (1'b0),
    .axi_araddr  (12'd0),
    .axi_rready  (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // 100 MHz on both clock pins; inputs change mid-cycle, outputs are read just before each edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_shift_tb needs +stimulus=FILE and +cycles=N");
    $readmemb(stimulus_file, stimulus);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5 scan_in = stimulus[cycle];
      #2.4 $display("SHIFT %0d %b", cycle, scan_out);
      #0.1 clk = 1'b1;
      #5.0 clk = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
