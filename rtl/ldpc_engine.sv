// Decoder engine partition: one layered offset-min-sum pass over the rows of its newest position each step.
module ldpc_engine #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // HAND-OFF IN
  input  logic         hin_valid,
  input  logic         hin_start,
  input  logic [511:0] hin_data,

  // HAND-OFF OUT
  output logic         hout_valid,
  output logic         hout_start,
  output logic [511:0] hout_data,

  // CONFIGURATION AND RING READ
  input  logic [3:0]   cfg_offset,
  input  logic         cfg_freeze,
  input  logic         cfg_ring_read,
  input  logic [7:0]   cfg_ring_address,
  output logic         cfg_ring_valid,
  output logic [31:0]  cfg_ring_data,

  // SCAN
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // A group of 64 lanes is one circulant and one posterior word, and the link beats
  // are laid out for it.
  if (LANES != 64) begin : g_lanes_check
    $error("ldpc_engine supports LANES = 64 only");
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESET REGISTER
  // The reset is registered at the port like every other input, so the partition
  // follows rst_n one cycle late.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // HAND-OFF INPUT REGISTER
  logic         link_valid;
  logic         link_start;
  logic [511:0] link_data;
  logic         link_clk;

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (hin_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      link_start <= 1'b0;
    end else begin
      link_valid <= hin_valid;
      link_start <= hin_start;
    end
  end

  always_ff @(posedge link_clk) begin
    link_data <= hin_data;
  end

  // OFFSET
  logic [3:0] offset;

  always_ff @(posedge clk) begin
    offset <= cfg_offset;
  end

  // STEP CONTROL
  logic        read_enable;
  logic [5:0]  read_address;
  logic        read_data_load;
  logic        shift_load;
  logic [5:0]  rotate_amount;
  logic        q_load;
  logic [2:0]  q_slot;
  logic        q_flagged;
  logic        min_load;
  logic [2:0]  min_slot;
  logic        final_load;
  logic [1:0]  final_layer;
  logic        delay_load;
  logic        write_load;
  logic [2:0]  write_slot;
  logic        write_flagged;
  logic        write_incoming;
  logic        write_enable;
  logic [5:0]  write_address;
  logic        posterior_beat;
  logic        sign_load;
  logic        magnitude_load;
  logic        record_load;
  logic        step_start;
  logic        start_beat;
  logic        handoff_read;
  logic [1:0]  handoff_layer;
  logic [1:0]  handoff_word;
  logic [17:0] outgoing_header;
  logic        parity_done;
  logic        count_load;
  logic        count_first;
  logic        count_last;
  logic [16:0] ring_position;

  engine_control u_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (link_start),
    .incoming_header (link_data[209:192]),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data_load  (read_data_load),
    .shift_load      (shift_load),
    .rotate_amount   (rotate_amount),
    .q_load          (q_load),
    .q_slot          (q_slot),
    .q_flagged       (q_flagged),
    .min_load        (min_load),
    .min_slot        (min_slot),
    .final_load      (final_load),
    .final_layer     (final_layer),
    .delay_load      (delay_load),
    .write_load      (write_load),
    .write_slot      (write_slot),
    .write_flagged   (write_flagged),
    .write_incoming  (write_incoming),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .posterior_beat  (posterior_beat),
    .sign_load       (sign_load),
    .magnitude_load  (magnitude_load),
    .record_load     (record_load),
    .step_start      (step_start),
    .start_beat      (start_beat),
    .handoff_read    (handoff_read),
    .handoff_layer   (handoff_layer),
    .handoff_word    (handoff_word),
    .outgoing_header (outgoing_header),
    .parity_done     (parity_done),
    .count_load      (count_load),
    .count_first     (count_first),
    .count_last      (count_last),
    .ring_position   (ring_position)
  );

  // POSTERIOR MEMORY
  // Seven macros, one for each bit plane of the 64 lanes.
  logic [6:0][LANES-1:0] memory_data;
  logic [6:0][LANES-1:0] write_data;

  for (genvar plane = 0; plane < 7; plane++) begin : g_posterior
    posterior_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (memory_data[plane]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[plane])
    );
  end

  // SHIFTER
  logic [6:0][LANES-1:0] shifted;

  circulant_shifter #(
    .LANES (LANES)
  ) u_shifter (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .read_data_load (read_data_load),
    .shift_load     (shift_load),
    .rotate_amount  (rotate_amount),
    .memory_data    (memory_data),
    .shifted        (shifted)
  );

  // RECORDS IN
  logic [LANES-1:0][7:0] record_signs;
  logic [LANES-1:0][7:0] record_magnitudes;
  logic [LANES-1:0][2:0] record_index;

  record_buffer #(
    .LANES (LANES)
  ) u_records (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .sign_load         (sign_load),
    .magnitude_load    (magnitude_load),
    .record_load       (record_load),
    .link_data         (link_data),
    .record_signs      (record_signs),
    .record_magnitudes (record_magnitudes),
    .record_index      (record_index)
  );

  // LANES
  logic [LANES-1:0][7:0] final_signs;
  logic [LANES-1:0][7:0] final_magnitudes;
  logic [LANES-1:0][2:0] final_index;
  logic [6:0][LANES-1:0] outgoing;
  logic [LANES-1:0]      row_parity;

  lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .offset            (offset),
    .q_load            (q_load),
    .q_slot            (q_slot),
    .q_flagged         (q_flagged),
    .min_load          (min_load),
    .min_slot          (min_slot),
    .final_load        (final_load),
    .delay_load        (delay_load),
    .write_load        (write_load),
    .write_slot        (write_slot),
    .write_flagged     (write_flagged),
    .write_incoming    (write_incoming),
    .posterior         (shifted),
    .record_signs      (record_signs),
    .record_magnitudes (record_magnitudes),
    .record_index      (record_index),
    .incoming          (link_data[7*LANES-1:0]),
    .final_signs       (final_signs),
    .final_magnitudes  (final_magnitudes),
    .final_index       (final_index),
    .write_data        (write_data),
    .outgoing          (outgoing),
    .row_parity        (row_parity)
  );

  // CHECK-MESSAGE MEMORY
  logic         record_beat;
  logic         record_header_beat;
  logic         record_written;
  logic [511:0] record_data;

  message_store #(
    .LANES (LANES)
  ) u_messages (
    .clk                (clk),
    .rst_n              (reset_n),
    .step_start         (step_start),
    .handoff_read       (handoff_read),
    .handoff_layer      (handoff_layer),
    .handoff_word       (handoff_word),
    .record_beat        (record_beat),
    .record_header_beat (record_header_beat),
    .record_written     (record_written),
    .record_data        (record_data),
    .final_load         (final_load),
    .final_layer        (final_layer),
    .final_signs        (final_signs),
    .final_magnitudes   (final_magnitudes),
    .final_index        (final_index)
  );

  // HAND-OFF OUT
  handoff_output #(
    .LANES (LANES)
  ) u_output (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .start_beat         (start_beat),
    .record_beat        (record_beat),
    .record_header_beat (record_header_beat),
    .record_written     (record_written),
    .record_data        (record_data),
    .header             (outgoing_header),
    .posterior_beat     (posterior_beat),
    .outgoing           (outgoing),
    .hout_valid         (hout_valid),
    .hout_start         (hout_start),
    .hout_data          (hout_data)
  );

  // UNSATISFIED ROWS
  unsatisfied_ring #(
    .LANES (LANES)
  ) u_ring (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .row_parity   (row_parity),
    .parity_done  (parity_done),
    .count_load   (count_load),
    .count_first  (count_first),
    .count_last   (count_last),
    .position     (ring_position),
    .freeze       (cfg_freeze),
    .ring_read    (cfg_ring_read),
    .ring_address (cfg_ring_address),
    .ring_valid   (cfg_ring_valid),
    .ring_data    (cfg_ring_data)
  );

  // CHECKS
  // Every beat that the schedule consumes must have arrived on the cycle before, so
  // none was overwritten or is missing.
  record_beat_present: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(sign_load || magnitude_load || record_load) || link_valid);
  posterior_beat_present: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(write_load && write_incoming) || link_valid);

endmodule
