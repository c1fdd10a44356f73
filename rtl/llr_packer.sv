// LLR stream packer and position bookkeeping of the input buffer.
module llr_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         scan_en,

  // LLR STREAM
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [159:0] llr_data,
  input  logic         llr_first,
  input  logic         llr_last,

  // FEEDER SIDE
  output logic         position_ready,
  output logic         position_first,
  output logic         position_last,
  input  logic         take_position,
  input  logic         read_request,
  input  logic         read_last,
  output logic [255:0] read_data,

  // STREAM STATUS
  output logic         stream_open
);

  localparam int SLOTS = 6;
  localparam int WORDS = 10;
  localparam int BUFFER_WORDS = SLOTS * WORDS;

  function automatic logic [5:0] next_address(logic [5:0] address);
    return (address == 6'(BUFFER_WORDS - 1)) ? 6'd0 : address + 6'd1;
  endfunction

  function automatic logic slot_bit(logic [SLOTS-1:0] bits, logic [2:0] slot);
    logic value;
    value = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      if (slot == 3'(index)) begin
        value = bits[index];
      end
    end
    return value;
  endfunction

  function automatic logic [2:0] next_slot(logic [2:0] slot);
    return (slot == 3'(SLOTS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // Chunk fill of the word being assembled when beat b arrives: 5b mod 8 chunks of 32 bits.
  function automatic logic [2:0] beat_fill(logic [2:0] beat_number);
    return 3'(beat_number * 3'd5);
  endfunction

  // BEAT STATE
  logic [3:0]   beat;
  logic         position_started_first;
  logic         stream_has_position;

  // WORD ASSEMBLY
  // Seven gated clocks write disjoint chunks of this register, which lint
  // reports as multiple drivers.
  // verilator lint_off MULTIDRIVEN
  logic [223:0] assembly;         // a word never waits in chunk 7
  // verilator lint_on MULTIDRIVEN
  logic [255:0] pending_word;
  logic         pending_valid;
  logic         pending_last_word;

  // BUFFER STATE
  logic [2:0]   complete_slot;
  logic [2:0]   newest_slot;
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [2:0]   head_slot;
  logic [2:0]   ready_count;
  logic [2:0]   busy_slots;
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0] slot_last;

  // MACRO PORT
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;

  // BEAT CLASSIFICATION
  logic         accept;
  logic         stream_beat;
  logic [3:0]   beat_now;
  logic [2:0]   fill_now;
  logic         completes_position;
  logic         drop_previous;
  logic         drop_current;
  logic         drop_partial;
  logic         mark_last;
  logic         word_complete;
  logic         close_stream;
  logic [3:0]   beat_next;

  assign accept = llr_valid & llr_ready;
  assign stream_beat = accept & (stream_open | llr_first);
  assign beat_now = llr_first ? 4'd0 : beat;
  assign fill_now = beat_fill(beat_now[2:0]);

  // An llr_first inside a position drops the incomplete one and starts a new
  // position with its own beat. An llr_last away from beat 15 drops the
  // position that its beat belongs to.
  assign drop_previous = accept & llr_first & stream_open & (beat != 4'd0);
  assign drop_current = stream_beat & llr_last & (beat_now != 4'd15);
  assign drop_partial = drop_previous | drop_current;
  assign completes_position = stream_beat & ~drop_current & (beat_now == 4'd15);
  assign word_complete = stream_beat & ~drop_current & (fill_now >= 3'd3);
  assign close_stream = stream_beat & llr_last;
  assign beat_next = drop_current ? 4'd0 : (stream_beat ? beat_now + 4'd1 : beat);

  // The newest complete position of a stream that ends early takes the last flag.
  assign mark_last = stream_has_position
                   & ((accept & llr_first & stream_open)
                      | (stream_beat & ~llr_first & llr_last & (beat != 4'd15)));

  // STREAM AND BEAT COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 4'd0;
      stream_open <= 1'b0;
      stream_has_position <= 1'b0;
      position_started_first <= 1'b0;
    end else begin
      beat <= beat_next;

      if (close_stream) begin
        stream_open <= 1'b0;
      end else if (accept & llr_first) begin
        stream_open <= 1'b1;
      end

      if (accept & llr_first) begin
        stream_has_position <= 1'b0;
      end else if (completes_position) begin
        stream_has_position <= 1'b1;
      end

      if (stream_beat & (beat_now == 4'd0)) begin
        position_started_first <= llr_first;
      end
    end
  end

  // CHUNK ROTATION
  logic [31:0]  beat_chunks [8];
  logic [255:0] rotated;
  logic [6:0]   chunk_load;

  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      beat_chunks[chunk] = (chunk < 5) ? llr_data[32*(chunk % 5) +: 32] : 32'd0;
    end
    for (int chunk = 0; chunk < 8; chunk++) begin
      logic [2:0] source;
      source = 3'(chunk) - fill_now;
      rotated[32*chunk +: 32] = beat_chunks[source];
      if (chunk < 7) begin
        chunk_load[chunk] = stream_beat & ~drop_current & (source <= 3'd4);
      end
    end
  end

  // ASSEMBLY REGISTER
  // A beat that reaches chunk 7 always completes its word, which then takes
  // chunk 7 straight from the beat, so the register holds chunks 0 to 6 only.
  for (genvar chunk = 0; chunk < 7; chunk++) begin : g_assembly
    logic chunk_clk;

    clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (chunk_load[chunk] | reset),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      assembly[32*chunk +: 32] <= rotated[32*chunk +: 32];
    end
  end

  // PENDING WORD
  logic [255:0] completed_word;
  logic         pending_clk;

  always_comb begin
    for (int chunk = 0; chunk < 7; chunk++) begin
      completed_word[32*chunk +: 32] = (3'(chunk) < fill_now) ? assembly[32*chunk +: 32]
                                                               : rotated[32*chunk +: 32];
    end
    completed_word[255:224] = rotated[255:224];
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (word_complete | reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= completed_word;
  end

  // WRITE SCHEDULING
  // A pending word of the dropped position is discarded, but a pending last
  // word of the previous position is kept and written as usual.
  logic waiting;
  logic keep_last_word;
  logic discard;
  logic pending_valid_next;
  logic pending_last_next;
  logic slot_free;
  logic write_now;
  logic commit;

  assign waiting = pending_valid & ~ram_write;
  assign keep_last_word = waiting & pending_last_word;
  assign discard = drop_partial & waiting & ~pending_last_word;
  assign pending_valid_next = (waiting & ~discard) | word_complete;
  assign pending_last_next = word_complete ? (beat_now == 4'd15) : pending_last_word;
  assign slot_free = busy_slots != 3'(SLOTS);
  assign write_now = pending_valid_next & ~read_request & slot_free;
  assign commit = write_now & pending_last_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_last_word <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= 6'd0;
      write_address <= 6'd0;
      read_address <= 6'd0;
    end else begin
      pending_valid <= pending_valid_next;
      pending_last_word <= pending_last_next;
      ram_enable <= read_request | write_now;
      ram_write <= write_now;
      ram_address <= read_request ? read_address : write_address;

      if (drop_partial & ~keep_last_word) begin
        write_address <= 6'(complete_slot) * 6'(WORDS);
      end else if (write_now) begin
        write_address <= next_address(write_address);
      end

      if (read_request) begin
        read_address <= next_address(read_address);
      end
    end
  end

  // The next beat is taken only if a word it completes finds the pending
  // register free. llr_ready falls with the edge that starts a reset, so no
  // beat is taken while the packer is held in reset.
  always_ff @(posedge clk) begin
    if (reset | reset_next) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= (beat_fill(beat_next[2:0]) < 3'd3)
                 | ~pending_valid_next
                 | write_now;
    end
  end

  // POSITION SLOTS
  always_ff @(posedge clk) begin
    if (reset) begin
      complete_slot <= 3'd0;
      newest_slot <= 3'(SLOTS - 1);
      head_slot <= 3'd0;
      ready_count <= 3'd0;
      busy_slots <= 3'd0;
      slot_first <= '0;
      slot_last <= '0;
    end else begin
      if (completes_position) begin
        complete_slot <= next_slot(complete_slot);
        newest_slot <= complete_slot;
        slot_first[complete_slot] <= position_started_first;
        slot_last[complete_slot] <= llr_last;
      end
      if (mark_last) begin
        slot_last[newest_slot] <= 1'b1;
      end

      if (take_position) begin
        head_slot <= next_slot(head_slot);
      end
      ready_count <= ready_count + 3'(commit) - 3'(take_position);
      busy_slots <= busy_slots + 3'(commit) - 3'(read_last);
    end
  end

  // A complete position is released once its successor is complete or its stream has ended.
  assign position_ready = (ready_count != 3'd0)
                        & ((head_slot != newest_slot) | slot_bit(slot_last, head_slot));
  assign position_first = slot_bit(slot_first, head_slot);
  assign position_last = slot_bit(slot_last, head_slot);

  // INPUT BUFFER
  input_ram u_input_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (pending_word),
    .read_data    (read_data)
  );

endmodule
