module pcl_id_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // one tie cell of each kind, kept side by side, so that a metal-only change flips the bit by
  // moving its connection to the other cell
  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
