// Metal revision strap

module sme_metal_strap #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // Drive the bit from a tie cell of its own, so that synthesis keeps it as a cell and a
  // metal fix can move the net to the partner cell placed beside it
  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H(value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L(value)
    );
  end

endmodule
