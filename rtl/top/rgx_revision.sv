// Revision field of ID, set by metal wiring alone.
module rgx_revision #(
  parameter logic [7:0] REVISION = 8'h03
) (
  output logic [7:0] revision
);

  // TIE CELLS
  // Every bit has a high and a low tie cell side by side, and only the wire picks one, so a
  // metal-only change can flip the bit. Both cells stay even where their output is unused.
  logic [7:0] high;
  logic [7:0] low;

  for (genvar i = 0; i < 8; i++) begin : g_bit
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_high (
      .H (high[i])
    );

    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_low (
      .L (low[i])
    );

    assign revision[i] = REVISION[i] ? high[i] : low[i];
  end

endmodule
