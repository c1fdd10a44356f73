// Core-domain copy of the AXI clock phase that times the resets the AXI domain samples.
module axi_phase (
  input  logic clk,
  input  logic clear,
  input  logic core_reset,
  input  logic axi_reset_request,
  output logic rise_next,
  output logic core_reset_to_axi,
  output logic axi_reset_to_axi
);

  // PHASE
  // phase follows the divider's register, so axi_clk rises at the next edge
  // exactly when phase is low and no clear is pending.
  logic phase;

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign rise_next = ~phase & ~clear;

  // RESETS SEEN BY THE AXI DOMAIN
  // They change only on edges where axi_clk does not rise, so an AXI register
  // never samples a value launched at its own edge.
  always_ff @(posedge clk) begin
    if (~rise_next) begin
      core_reset_to_axi <= core_reset;
      axi_reset_to_axi <= axi_reset_request;
    end
  end

endmodule
