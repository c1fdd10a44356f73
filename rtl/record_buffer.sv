// Staging of the three record beats of a layer and the current record register.
module record_buffer #(
  parameter int LANES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sign_load,
  input  logic                  magnitude_load,
  input  logic                  record_load,
  input  logic [511:0]          link_data,
  output logic [LANES-1:0][7:0] record_signs,
  output logic [LANES-1:0][7:0] record_magnitudes,
  output logic [LANES-1:0][2:0] record_index
);

  // CLOCK GATES
  logic sign_clk;
  logic magnitude_clk;
  logic record_clk;

  clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (sign_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sign_clk)
  );

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // STAGING
  // The sign and magnitude beats arrive while the previous layer still uses the
  // current record, so they wait here for the index beat.
  logic [LANES-1:0][7:0] sign_stage;
  logic [LANES-1:0][7:0] magnitude_stage;

  always_ff @(posedge sign_clk) begin
    sign_stage <= link_data;
  end

  always_ff @(posedge magnitude_clk) begin
    magnitude_stage <= link_data;
  end

  // CURRENT RECORD
  always_ff @(posedge record_clk) begin
    record_signs <= sign_stage;
    record_magnitudes <= magnitude_stage;
    record_index <= link_data[3*LANES-1:0];
  end

endmodule
