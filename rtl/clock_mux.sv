// Clock select that feeds the AXI domain from the core clock in test mode.
module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? clk_test : clk_functional;

endmodule
