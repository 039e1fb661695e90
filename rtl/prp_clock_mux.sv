// Root clock select between a functional clock and the scan clock.
module prp_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic selected_clock
);

  logic functional_select;

  // Kit cells, so that synthesis leaves one AO22 arc on each clock path
  INVx1_ASAP7_75t_R u_select_invert (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (scan_clock),
    .B1 (functional_select),
    .B2 (functional_clock),
    .Y  (selected_clock)
  );

endmodule
