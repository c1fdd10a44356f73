// Two-stage reset synchronizer that scan bypasses in test mode.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_next
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
  end

  assign reset = test_mode ? ~reset_n : stage2;
  assign reset_next = test_mode ? ~reset_n : stage1;

endmodule
