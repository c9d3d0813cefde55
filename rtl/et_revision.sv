// Function revision from tie cells that a metal-only change can rejoin.
module et_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell side by side, and the parameter picks the one that
  // drives it. Synthesis keeps both and passes no constant across this module's ports, so a new
  // revision needs only a via or a wire moved from one cell to the other.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
