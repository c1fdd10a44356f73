// Output register of the hand-off link: start pulse, record beats and posterior beats.
module handoff_output #(
  parameter int LANES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start_beat,
  input  logic                  record_beat,
  input  logic                  record_header_beat,
  input  logic                  record_written,
  input  logic [511:0]          record_data,
  input  logic [17:0]           header,
  input  logic                  posterior_beat,
  input  logic [6:0][LANES-1:0] outgoing,
  output logic                  hout_valid,
  output logic                  hout_start,
  output logic [511:0]          hout_data
);

  // BEAT SELECTION
  // Records come straight from the check-message macros, so only an AND-OR stands
  // between their outputs and this register. The reset acts on the selects, which
  // clears the register in the first cycle of a reset.
  logic         record_select;
  logic         header_select;
  logic         posterior_select;
  logic [511:0] beat;

  assign record_select = rst_n && record_beat && record_written;
  assign header_select = rst_n && record_beat && record_header_beat;
  assign posterior_select = rst_n && posterior_beat;

  always_comb begin
    beat = '0;
    if (record_select) begin
      beat = record_data;
    end
    if (header_select) begin
      beat[223:192] = 32'(header);
    end
    if (posterior_select) begin
      beat[7*LANES-1:0] = outgoing;
    end
  end

  // PORT REGISTERS
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (record_beat || posterior_beat || hout_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hout_valid <= 1'b0;
      hout_start <= 1'b0;
    end else begin
      hout_valid <= record_beat || posterior_beat;
      hout_start <= start_beat;
    end
  end

  always_ff @(posedge data_clk) begin
    hout_data <= beat;
  end

  // CHECKS
  single_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(record_beat && posterior_beat));

endmodule
