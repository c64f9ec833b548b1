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

  // luma entries 0 to 15, chroma 16 to 31
  logic [7:0] entry [32];
  logic       gate_enable;
  logic       table_clk;

  // the gate opens for the cycle after the arm
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= wr_arm;
    end
  end

  txd_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  for (genvar index = 0; index < 32; index++) begin : g_entry
    always_ff @(posedge table_clk) begin
      if (wr && wr_word == 3'(index / 4) && wr_strb[index % 4]) begin
        entry[index] <= wr_data[8 * (index % 4) +: 8];
      end
    end
  end

  assign rd_data = {entry[{rd_word, 2'd3}], entry[{rd_word, 2'd2}], entry[{rd_word, 2'd1}], entry[{rd_word, 2'd0}]};

  assign lookup_cost0 = entry[{lookup_chroma, lookup_index0}];
  assign lookup_cost1 = entry[{lookup_chroma, lookup_index1}];

endmodule
