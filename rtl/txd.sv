module txd (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [63:0]  in_data,
  input  logic [95:0]  in_desc,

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

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
endmodule
