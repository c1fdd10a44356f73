// Clock select that feeds the AXI domain from the core clock in test mode.
module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Library cells keep test_mode a controlling input, so case analysis blocks the unused clock.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_functional),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
