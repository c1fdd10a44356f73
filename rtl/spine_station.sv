// Mid-span register station on one hand-off link.
module spine_station #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_start,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic             out_start,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  // One more load after the last beat takes the sender's zero data.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid | out_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_start <= in_start;
    end
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
