// The 64 check-node lanes with the clock gates of their pipeline stages.
module lane_array #(
  parameter int LANES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            offset,

  // STAGE CONTROL
  input  logic                  q_load,
  input  logic [2:0]            q_slot,
  input  logic                  q_flagged,
  input  logic                  min_load,
  input  logic [2:0]            min_slot,
  input  logic                  final_load,
  input  logic                  delay_load,
  input  logic                  write_load,
  input  logic [2:0]            write_slot,
  input  logic                  write_flagged,
  input  logic                  write_incoming,

  // DATA
  input  logic [6:0][LANES-1:0] posterior,
  input  logic [LANES-1:0][7:0] record_signs,
  input  logic [LANES-1:0][7:0] record_magnitudes,
  input  logic [LANES-1:0][2:0] record_index,
  input  logic [6:0][LANES-1:0] incoming,
  output logic [LANES-1:0][7:0] final_signs,
  output logic [LANES-1:0][7:0] final_magnitudes,
  output logic [LANES-1:0][2:0] final_index,
  output logic [6:0][LANES-1:0] write_data,
  output logic [6:0][LANES-1:0] outgoing,
  output logic [LANES-1:0]      row_parity
);

  // CLOCK GATES
  logic q_clk;
  logic min_clk;
  logic final_clk;
  logic delay_clk;
  logic write_clk;
  logic outgoing_clk;

  clock_gate u_q_gate (
    .clk         (clk),
    .enable      (q_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  clock_gate u_min_gate (
    .clk         (clk),
    .enable      (min_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (min_clk)
  );

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_outgoing_gate (
    .clk         (clk),
    .enable      ((write_load && write_incoming) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (outgoing_clk)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0] lane_posterior;
    logic [6:0] lane_incoming;
    logic [6:0] lane_write_data;
    logic [6:0] lane_outgoing;

    for (genvar plane = 0; plane < 7; plane++) begin : g_plane
      assign lane_posterior[plane] = posterior[plane][lane];
      assign lane_incoming[plane] = incoming[plane][lane];
      assign write_data[plane][lane] = lane_write_data[plane];
      assign outgoing[plane][lane] = lane_outgoing[plane];
    end

    check_lane u_lane (
      .q_clk             (q_clk),
      .min_clk           (min_clk),
      .final_clk         (final_clk),
      .delay_clk         (delay_clk),
      .write_clk         (write_clk),
      .outgoing_clk      (outgoing_clk),
      .rst_n             (rst_n),
      .offset            (offset),
      .posterior         (lane_posterior),
      .record_signs      (record_signs[lane]),
      .record_magnitudes (record_magnitudes[lane]),
      .record_index      (record_index[lane]),
      .q_slot            (q_slot),
      .q_flagged         (q_flagged),
      .min_slot          (min_slot),
      .final_signs       (final_signs[lane]),
      .final_magnitudes  (final_magnitudes[lane]),
      .final_index       (final_index[lane]),
      .write_slot        (write_slot),
      .write_flagged     (write_flagged),
      .write_incoming    (write_incoming),
      .incoming          (lane_incoming),
      .write_data        (lane_write_data),
      .outgoing          (lane_outgoing),
      .row_parity        (row_parity[lane])
    );

  end

endmodule
