module pum_tie_pair #(
  parameter string KIT = "generic",
  parameter bit    VALUE = 1'b0
) (
  output logic value
);

  // Both ties are placed side by side and kept, so that a change of metal alone can move
  // the bit to the other one.
  logic high;
  logic low;

  if (KIT == "asap7") begin : asap7
    TIEHIx1_ASAP7_75t_L u_tie_high (
      .H(high)
    );
    TIELOx1_ASAP7_75t_L u_tie_low (
      .L(low)
    );
  end else if (KIT == "sg13g2") begin : sg13g2
    sg13g2_tiehi u_tie_high (
      .L_HI(high)
    );
    sg13g2_tielo u_tie_low (
      .L_LO(low)
    );
  end else begin : generic
    assign high = 1'b1;
    assign low = 1'b0;
  end

  assign value = VALUE ? high : low;

endmodule
