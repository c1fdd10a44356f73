// Divide-by-two source of the AXI clock.
module clock_divider (
  input  logic clk,
  input  logic clear,
  output logic divided_clk
);

  logic divided;

  always_ff @(posedge clk) begin
    if (clear) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // The generated clock is defined on this buffer's output, not on the register.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (divided),
    .Y (divided_clk)
  );

endmodule
