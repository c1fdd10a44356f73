// Two-stage reset synchronizer with one register after it, bypassed by scan in test mode.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_next
);

  logic stage1;
  logic stage2;
  logic held;                                // register after the synchronizer
  logic reset_pin;
  logic test_mode_n;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
    held <= stage2;
  end

  // BYPASS
  // Library cells keep test_mode a controlling input, so case analysis cuts the raw pin in function mode.
  INVx2_ASAP7_75t_R u_pin_inverter (
    .A (reset_n),
    .Y (reset_pin)
  );

  INVx2_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_reset_select (
    .A1 (reset_pin),
    .A2 (test_mode),
    .B1 (held),
    .B2 (test_mode_n),
    .Y  (reset)
  );

  AO22x2_ASAP7_75t_R u_next_select (
    .A1 (reset_pin),
    .A2 (test_mode),
    .B1 (stage2),
    .B2 (test_mode_n),
    .Y  (reset_next)
  );

endmodule
