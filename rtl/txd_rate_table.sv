module txd_rate_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_arm,
  input  logic         wr,
  input  logic [2:0]   wr_word,
  input  logic [31:0]  wr_data,
  input  logic [3:0]   wr_strb,

  input  logic [2:0]   rd_word,
  output logic [31:0]  rd_data,

  input  logic         lookup_chroma,
  input  logic [3:0]   lookup_index0,
  input  logic [3:0]   lookup_index1,
  output logic [7:0]   lookup_cost0,
  output logic [7:0]   lookup_cost1
);
endmodule
