// Scan clock mux at a clock root
module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // The kit has no mux cell, so we build the mux from an explicit AO22x2 and
  // an inverter on the select. Fixed cells keep synthesis from merging the
  // clock into other logic, and scan_mode is static in every mode, so the
  // AND-OR form cannot glitch.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (func_clk),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
