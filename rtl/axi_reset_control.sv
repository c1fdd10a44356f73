// Core-domain control of the AXI clock divider and of the resets that the AXI domain samples.
module axi_reset_control (
  input  logic clk,
  input  logic core_reset,
  input  logic axi_reset_request,
  output logic divider_clear,
  output logic rise_next,
  output logic core_reset_to_axi,
  output logic axi_reset_to_axi,
  output logic output_hold
);

  // DIVIDER CLEAR
  // The start detector's previous value is also cleared by the core reset, so a
  // reset held from power-up still clears the divider in a four-state
  // simulation. While both resets are asserted the divider is held cleared.
  logic request_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= axi_reset_request;
    end
  end

  assign divider_clear = axi_reset_request & ~request_seen;

  // AXI DOMAIN RESET
  // Stretched by four cycles, so the AXI domain sees two axi_clk edges in reset
  // after the divider restarts.
  logic [3:0] stretch;
  logic       axi_domain_reset;

  always_ff @(posedge clk) begin
    stretch <= {stretch[2:0], axi_reset_request};
  end

  assign axi_domain_reset = axi_reset_request | (|stretch);

  // PHASE
  // phase follows the divider's register, so axi_clk rises at the next edge
  // exactly when phase is low and no clear is pending.
  logic phase;

  always_ff @(posedge clk) begin
    if (divider_clear) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign rise_next = ~phase & ~divider_clear;

  // RESETS SEEN BY THE AXI DOMAIN
  // They change only on edges where axi_clk does not rise, so an AXI register
  // never samples a value launched at its own edge.
  always_ff @(posedge clk) begin
    if (~rise_next) begin
      core_reset_to_axi <= core_reset;
      axi_reset_to_axi <= axi_domain_reset;
    end
  end

  // OUTPUT HOLD
  // While both resets are asserted the divider is held and the AXI registers
  // see no edge, so the slave's ready and valid outputs are held low from here.
  // The hold changes on edges where axi_clk rises, so the master has a whole
  // axi_clk period to see it, or in the second cycle of a divider clear while
  // the core reset is still asserted: request_seen then stays low at that
  // edge, so the divider is cleared again in the next cycle and axi_clk does
  // not rise at the edge after the change.
  logic clear_last;

  always_ff @(posedge clk) begin
    clear_last <= divider_clear;
    if (rise_next | (divider_clear & clear_last & core_reset)) begin
      output_hold <= axi_domain_reset;
    end
  end

endmodule
