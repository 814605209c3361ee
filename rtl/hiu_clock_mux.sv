// Scan clock mux

module hiu_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // The library has no two-input mux, so the select is built as an AND-OR
  // from two instantiated cells. test_mode is static, so no glitch guard is needed.
  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_scan),
    .A2(test_mode),
    .B1(clk_func),
    .B2(test_mode_n),
    .Y (clk_out)
  );

endmodule
