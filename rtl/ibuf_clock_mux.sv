module ibuf_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // the kit has no two-input mux, so the clock passes through exactly one AO22 cell
  INVx2_ASAP7_75t_L u_select_invert (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (scan_clk),
    .A2 (test_mode),
    .B1 (clk_in),
    .B2 (functional_select),
    .Y  (clk_out)
  );

endmodule
