module txd_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  // Both edges of the pin pass through all three stages, so the domain
  // leaves reset at one edge. The stages carry no reset of their own.
  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage3;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_pin;
    sync_stage2 <= sync_stage1;
    sync_stage3 <= sync_stage2;
  end

  assign rst = ~sync_stage3;

endmodule
