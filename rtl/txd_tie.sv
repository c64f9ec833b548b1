module txd_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  (* keep *) logic high;
  (* keep *) logic low;

  // Both constants are built and the buffer reads one of them, so that a metal-only
  // stepping flips the level by moving the buffer's input pin to the other tie net.
  TIEHIx1_ASAP7_75t_R u_high (.H(high));
  TIELOx1_ASAP7_75t_R u_low (.L(low));

  BUFx2_ASAP7_75t_R u_buffer (.A(VALUE ? high : low), .Y(level));

endmodule
