// Check-message memory: a ring of five record slots, written by the lanes and read for the hand-off.
module message_store #(
  parameter int LANES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  step_start,

  // HAND-OFF READS
  input  logic                  handoff_read,
  input  logic [1:0]            handoff_layer,
  input  logic [1:0]            handoff_word,
  output logic                  record_beat,
  output logic                  record_header_beat,
  output logic                  record_written,
  output logic [511:0]          record_data,

  // LANE RECORDS
  input  logic                  final_load,
  input  logic [1:0]            final_layer,
  input  logic [LANES-1:0][7:0] final_signs,
  input  logic [LANES-1:0][7:0] final_magnitudes,
  input  logic [LANES-1:0][2:0] final_index
);

  // Twelve words a slot: three beats for each of the four layers.
  function automatic logic [5:0] word_address(input logic [2:0] slot, input logic [1:0] layer, input logic [1:0] word);
    return 6'(slot) * 6'd12 + 6'(layer) * 6'd3 + 6'(word);
  endfunction

  // RING SLOTS
  // A step writes slot (step mod 5) and sends the records written three steps
  // earlier, which is slot (step + 2) mod 5.
  logic [2:0] ring_slot;
  logic [2:0] read_slot;
  logic [2:0] write_slot;
  logic [4:0] slot_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_slot <= '0;
    end else if (step_start) begin
      ring_slot <= ring_slot == 3'd4 ? 3'd0 : ring_slot + 3'd1;
    end
  end

  assign read_slot = ring_slot >= 3'd3 ? ring_slot - 3'd3 : ring_slot + 3'd2;

  // Slots not written since reset are sent as zero records.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_written <= '0;
    end else if (final_load && final_layer == 2'd0) begin
      slot_written <= slot_written | (5'd1 << ring_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (final_load && final_layer == 2'd0) begin
      write_slot <= ring_slot;
    end
  end

  // WRITE QUEUE
  // The three words of a layer go out in the first cycles after the final record
  // loads that no hand-off read takes. At the allowed step spacings the two never
  // meet, and the words then land at E(8l+14) to E(8l+16).
  logic       write_pending;
  logic [1:0] write_layer;
  logic [1:0] write_word;

  // PORT SEQUENCE
  logic       ram_enable;
  logic       ram_write;
  logic [5:0] ram_address;
  logic [1:0] ram_word;
  logic       control_read;
  logic       control_header;
  logic       control_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      control_read <= 1'b0;
    end else begin
      ram_enable <= handoff_read || write_pending;
      ram_write <= !handoff_read && write_pending;
      control_read <= handoff_read;
      if (final_load) begin
        write_pending <= 1'b1;
      end else if (!handoff_read && write_word == 2'd2) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_load) begin
      write_layer <= final_layer;
      write_word <= 2'd0;
    end else if (!handoff_read && write_pending) begin
      write_word <= write_word + 2'd1;
    end
    if (handoff_read) begin
      ram_address <= word_address(read_slot, handoff_layer, handoff_word);
    end else begin
      ram_address <= word_address(write_slot, write_layer, write_word);
    end
    ram_word <= write_word;
    control_header <= handoff_layer == 2'd0 && handoff_word == 2'd2;
    control_written <= |(slot_written & (5'd1 << read_slot));
  end

  // WRITE DATA
  logic [511:0] ram_write_data;

  always_comb begin
    case (ram_word)
      2'd0:    ram_write_data = final_signs;
      2'd1:    ram_write_data = final_magnitudes;
      default: ram_write_data = 512'(final_index);
    endcase
  end

  // MACROS
  check_ram u_low (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data[255:0]),
    .read_data    (record_data[255:0])
  );

  check_ram u_high (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data[511:256]),
    .read_data    (record_data[511:256])
  );

  // READ BEAT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_beat <= 1'b0;
    end else begin
      record_beat <= control_read;
    end
  end

  always_ff @(posedge clk) begin
    record_header_beat <= control_header;
    record_written <= control_written;
  end

  // CHECKS
  write_drained: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !final_load || !write_pending);

endmodule
