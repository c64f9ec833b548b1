module txd_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);
endmodule
