`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  wire         in_ready;
  wire         rec_valid;
  wire         rec_first;
  wire         ec_valid;
  wire         ec_first;
  wire         ec_last;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [7:0]  scan_out;
  wire  [31:0] rec_data;
  wire  [3:0]  rec_ctx;
  wire  [63:0] ec_data;
  wire  [1:0]  ec_type;
  wire  [3:0]  ec_ctx;
  wire  [1:0]  axi_bresp;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  // valids and readies of the neighbours low, their data unknown
  txd dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_first    (1'b0),
    .in_data     ('x),
    .in_desc     ('x),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_first   (rec_first),
    .rec_ctx     (rec_ctx),
    .ec_valid    (ec_valid),
    .ec_ready    (1'b0),
    .ec_data     (ec_data),
    .ec_type     (ec_type),
    .ec_ctx      (ec_ctx),
    .ec_first    (ec_first),
    .ec_last     (ec_last),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  ('x),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   ('x),
    .axi_wstrb   ('x),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  ('x),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out)
  );

  // clk at 1 GHz and axi_clk at 500 MHz from one process, so that axi_clk rises with every other clk edge
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  string names [19] = '{"in_ready", "rec_valid", "rec_first", "ec_valid", "ec_first", "ec_last",
                        "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
                        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                        "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  logic [18:0] controls;
  assign controls = {scan_out[7:0], axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready,
                     ec_last, ec_first, ec_valid, rec_first, rec_valid, in_ready};

  // both pins low from the start for their minimum lengths (16 clk and 8 axi_clk cycles),
  // then released together
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  end

  // every control output read just before each clk edge
  int unknown = 0;
  int unknown_in_reset = 0;
  int cycle = 0;
  initial begin
    #0.45;
    while (cycle < CHECK_CYCLES) begin
      for (int bit_index = 0; bit_index < 19; bit_index++)
        if ($isunknown(controls[bit_index]) && !rst_n) begin
          unknown_in_reset++;
        end else if ($isunknown(controls[bit_index])) begin
          unknown++;
          $display("UNKNOWN %s %0d", names[bit_index], cycle);
        end
      cycle += rst_n;
      #1.0;
    end
    $display("XCHECK %0d cycles, %0d unknown, %0d unknown during the reset", CHECK_CYCLES, unknown, unknown_in_reset);
    $finish;
  end

endmodule
