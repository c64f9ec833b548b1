module txd_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  // one tie cell for each constant that a metal-only change may have to flip
  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_cell (.H(level));
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_cell (.L(level));
  end

endmodule
