// Step sequencing, slot tags and resident-position state of the decoder engine.
module engine_control
  import ldpc_schedule_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,                 // hin_start from the input register
  input  logic [17:0] incoming_header,       // {last, flagged, index} of a layer 0 idx beat

  // POSTERIOR READ
  output logic        read_enable,
  output logic [5:0]  read_address,
  output logic        read_data_load,
  output logic        shift_load,
  output logic [5:0]  rotate_amount,

  // LANE STAGES
  output logic        q_load,
  output logic [2:0]  q_slot,
  output logic        q_flagged,
  output logic        min_load,
  output logic [2:0]  min_slot,
  output logic        final_load,
  output logic [1:0]  final_layer,
  output logic        delay_load,
  output logic        write_load,
  output logic [2:0]  write_slot,
  output logic        write_flagged,
  output logic        write_incoming,

  // POSTERIOR WRITE
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic        posterior_beat,

  // RECORDS IN
  output logic        sign_load,
  output logic        magnitude_load,
  output logic        record_load,

  // HAND-OFF OUT
  output logic        step_start,
  output logic        start_beat,
  output logic        handoff_read,
  output logic [1:0]  handoff_layer,
  output logic [1:0]  handoff_word,
  output logic [17:0] outgoing_header,

  // UNSATISFIED COUNT
  output logic        parity_done,
  output logic        count_load,
  output logic        count_first,
  output logic        count_last,
  output logic [16:0] ring_position         // {flagged, index} of the newest position
);

  // The bank map and the link timetable are laid out for this table size.
  if (LAYERS != 4 || SLOTS != 8 || COLUMNS != 8) begin : g_table_check
    $error("slot table must have 4 layers of 8 slots over 8 columns");
  end

  localparam int LAST_SLOT = LAYERS * SLOTS - 1;
  localparam int STAGES = 15;                // tag stages 0 to 14
  localparam int FLAGGED_STAGES = 13;        // flag and bank are needed up to stage 12

  // SLOT TABLE LOOKUP
  function automatic logic [1:0] slot_age(input logic [4:0] slot);
    return SLOT_AGE[2*slot +: 2];
  endfunction

  function automatic logic [2:0] slot_column(input logic [4:0] slot);
    return SLOT_COLUMN[3*slot +: 3];
  endfunction

  function automatic logic [5:0] slot_rotate(input logic [4:0] slot);
    return SLOT_ROTATE[6*slot +: 6];
  endfunction

  // READ COUNTER
  logic       read_active;
  logic [4:0] read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_count <= '0;
    end else if (read_active) begin
      read_active <= read_count != 5'(LAST_SLOT);
      read_count <= read_count + 5'd1;
    end
  end

  assign step_start = start;

  // STEP NUMBER
  logic [1:0] step_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_number <= '0;
    end else if (start) begin
      step_number <= step_number + 2'd1;
    end
  end

  // RESIDENT POSITION HEADERS
  // One header per bank. Reset marks every bank known-zero, so the chain starts full of
  // flagged positions.
  logic [15:0] header_index [4];
  logic [3:0]  header_flagged;
  logic [3:0]  header_last;
  logic        header_load;
  logic [1:0]  incoming_bank;

  assign header_load = read_active && read_count == 5'd3;
  assign incoming_bank = step_number + 2'd1;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        header_index[bank] <= '0;
        header_flagged[bank] <= 1'b1;
        header_last[bank] <= 1'b0;
      end else if (header_load && incoming_bank == 2'(bank)) begin
        header_index[bank] <= incoming_header[15:0];
        header_flagged[bank] <= incoming_header[16];
        header_last[bank] <= incoming_header[17];
      end
    end
  end

  logic [1:0] oldest_bank;

  assign oldest_bank = step_number - 2'd2;
  assign outgoing_header = {header_last[oldest_bank], header_flagged[oldest_bank], header_index[oldest_bank]};

  // SLOT TAGS
  // Each read slot carries its tag down the pipeline, so the stages of one step keep
  // their own bank and flag after the next step has started.
  logic [STAGES-1:0] tag_valid;
  logic [4:0]        tag_slot [STAGES];
  logic              tag_flagged [FLAGGED_STAGES];
  logic [1:0]        tag_bank [FLAGGED_STAGES];
  logic [5:0]        tag_write_address;
  logic              tag_incoming;
  logic [1:0]        read_bank;

  assign read_bank = step_number - slot_age(read_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], read_active};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= read_count;
    tag_flagged[0] <= header_flagged[read_bank];
    tag_bank[0] <= read_bank;
    read_address <= {1'b0, read_bank, slot_column(read_count)};
    for (int stage = 1; stage < STAGES; stage++) begin
      tag_slot[stage] <= tag_slot[stage-1];
    end
    for (int stage = 1; stage < FLAGGED_STAGES; stage++) begin
      tag_flagged[stage] <= tag_flagged[stage-1];
      tag_bank[stage] <= tag_bank[stage-1];
    end
  end

  assign read_enable = tag_valid[0];

  // SHIFTER STAGES
  always_ff @(posedge clk) begin
    rotate_amount <= slot_rotate(tag_slot[1]);
  end

  assign read_data_load = tag_valid[1];
  assign shift_load = tag_valid[2];

  // Q AND MINIMUM STAGES
  assign q_load = tag_valid[3];
  assign q_slot = tag_slot[3][2:0];
  assign q_flagged = tag_flagged[3];
  assign min_load = tag_valid[4];
  assign min_slot = tag_slot[4][2:0];
  assign final_load = tag_valid[4] && tag_slot[4][2:0] == 3'd7;
  assign final_layer = tag_slot[4][4:3];
  assign delay_load = |tag_valid[11:4];

  // WRITE STAGE
  // The last touch of a group leaves on the link, and the incoming group of the same
  // column takes its write slot in the bank of the next step.
  logic [1:0] write_bank;

  assign write_load = tag_valid[12];
  assign write_slot = tag_slot[12][2:0];
  assign write_flagged = tag_flagged[12];
  assign write_incoming = slot_age(tag_slot[12]) == 2'd2;
  assign write_bank = write_incoming ? tag_bank[12] + 2'd3 : tag_bank[12];

  always_ff @(posedge clk) begin
    tag_write_address <= {1'b0, write_bank, slot_column(tag_slot[12])};
    tag_incoming <= write_incoming;
  end

  assign write_enable = tag_valid[13];
  assign write_address = tag_write_address;
  assign posterior_beat = tag_valid[13] && tag_incoming;

  // RECORD BEATS IN
  assign sign_load = read_active && read_count[2:0] == 3'd1;
  assign magnitude_load = read_active && read_count[2:0] == 3'd2;
  assign record_load = read_active && read_count[2:0] == 3'd3;

  // HAND-OFF OUT
  assign start_beat = read_active && read_count == 5'd0;
  assign handoff_read = read_active && read_count[2:0] <= 3'd2;
  assign handoff_layer = read_count[4:3];
  assign handoff_word = read_count[1:0];

  // UNSATISFIED COUNT
  // The newest bank is latched with the last slot of a step, because the count
  // completes after the next step may have moved the step number.
  logic [1:0] ring_bank;

  always_ff @(posedge clk) begin
    if (tag_valid[12] && tag_slot[12] == 5'(LAST_SLOT)) begin
      ring_bank <= tag_bank[12] + slot_age(5'(LAST_SLOT));
    end
  end

  assign parity_done = tag_valid[13] && tag_slot[13][2:0] == 3'd7;
  assign count_load = tag_valid[14] && tag_slot[14][2:0] == 3'd7;
  assign count_first = tag_slot[14][4:3] == 2'd0;
  assign count_last = tag_slot[14] == 5'(LAST_SLOT);
  assign ring_position = {header_flagged[ring_bank], header_index[ring_bank]};

  // CHECKS
  step_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !start || !read_active || read_count == 5'(LAST_SLOT));

endmodule
