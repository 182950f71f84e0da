// ============================================================================
// revision_tie.sv
// Tie cell pair for one revision bit
// ============================================================================

module revision_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // The used tie drives the read logic. Its partner of the other polarity is
  // placed beside it with its output open, so that a revision change moves
  // one connection in metal and touches no cell.
  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_used (
      .H (value)
    );

    TIELOx1_ASAP7_75t_R u_partner (
      .L ()
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_used (
      .L (value)
    );

    TIEHIx1_ASAP7_75t_R u_partner (
      .H ()
    );
  end

endmodule
