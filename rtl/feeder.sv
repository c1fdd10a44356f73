// Feeder that sends buffered and known-zero positions to the first engine.
module feeder
  import handoff_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // INPUT BUFFER
  input  logic         position_ready,
  input  logic         position_first,
  input  logic         position_last,
  output logic         take_position,
  output logic         read_request,
  output logic         read_last,
  input  logic [255:0] read_data,

  // HAND-OFF TO ENGINE 0
  // Planes 0 to 4 and 6 only, since plane 5 always equals plane 4.
  output logic         hout_valid,
  output logic         hout_start,
  output logic [383:0] hout_data
);

  // WORD WINDOW TIMETABLE
  // A position is read as 10 words into a two-word window {window_high,
  // window_low}, plus the top 64 bits of the word before (tail). Column j spans
  // words floor(5j/4) and the next one. Window state s holds word s in
  // window_high. Columns 3 and 7 start in the top quarter of a word, so they can
  // also be sent one state later from the tail. That later state is used when
  // the next column's beat follows on the very next edge.
  localparam int WORDS = 10;

  function automatic int column_state(int column);
    int first_word;
    first_word = (5 * column) / 4;
    if (column == 3 && posterior_edge(4) - posterior_edge(3) < 2) begin
      return first_word + 2;
    end
    if (column == 7 && posterior_edge(0) + 32 - posterior_edge(7) < 2) begin
      return first_word + 2;
    end
    return first_word + 1;
  endfunction

  // Edge at which the window enters each state, or -1 if it never does.
  function automatic int state_edge(int state);
    int edge_number;
    int later_edge;
    later_edge = -1;
    for (int current = WORDS; current >= state; current--) begin
      edge_number = -1;
      for (int column = 0; column < 8; column++) begin
        if (column_state(column) == current) begin
          edge_number = posterior_edge(column) - 1;
        end
      end
      if (edge_number < 0 && current < WORDS) begin
        edge_number = later_edge - 1;
      end
      later_edge = edge_number;
    end
    return later_edge;
  endfunction

  // Window offset of each column in 64-bit units of {window_high, window_low, tail}.
  function automatic int column_offset(int column);
    if (column_state(column) == (5 * column) / 4 + 1) begin
      return 1 + column % 4;
    end
    return 0;
  endfunction

  function automatic logic [EDGES-1:0] shift_edge_mask();
    logic [EDGES-1:0] mask;
    mask = '0;
    for (int state = 0; state <= WORDS; state++) begin
      if (state_edge(state) >= 0) begin
        mask[state_edge(state)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // The macro latches the address one edge after the port registers load it and
  // the window takes the data on the following edge.
  function automatic logic [EDGES-1:0] read_edge_mask(bit last_only);
    logic [EDGES-1:0] mask;
    mask = '0;
    for (int state = 0; state < WORDS; state++) begin
      if (!last_only || state == WORDS - 1) begin
        mask[state_edge(state) - 2] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [3*EDGES-1:0] offset_table();
    logic [3*EDGES-1:0] table_bits;
    table_bits = '0;
    for (int column = 0; column < 8; column++) begin
      table_bits[3*posterior_edge(column) +: 3] = 3'(column_offset(column));
    end
    return table_bits;
  endfunction

  function automatic bit tail_used();
    bit used;
    used = 1'b0;
    for (int column = 0; column < 8; column++) begin
      if (column_offset(column) == 0) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  localparam logic [EDGES-1:0] SHIFT_EDGES = shift_edge_mask();
  localparam logic [EDGES-1:0] READ_EDGES = read_edge_mask(1'b0);
  localparam logic [EDGES-1:0] LAST_READ_EDGES = read_edge_mask(1'b1);
  localparam logic [3*EDGES-1:0] OFFSET_AT = offset_table();
  localparam bit USE_TAIL = tail_used();

  // Known-zero posteriors are +63: planes 0 to 5 set, sign plane clear.
  localparam logic [383:0] KNOWN_ZERO_PLANES = {64'd0, {320{1'b1}}};

  // STEP STATE
  logic [5:0]  cycle;
  logic        overlap;
  logic        current_real;
  logic        previous_real;
  header_t     header;
  logic [15:0] next_index;
  logic [3:0]  known_zero_count;   // since the last real position, up to the flush of 12
  logic        flushing;

  // A position sent in step f leaves engine 3 in step f + 12, so the flush after
  // a stream is 12 known-zero positions.
  localparam logic [3:0] FLUSH = 4'd12;

  // Steps start exactly 32 cycles apart, or once the previous hand-off has
  // finished (its last beat can leave at E45). A gap of 33 to 45 cycles could
  // put a posterior beat of one step on a record beat of the next.
  logic start_window;
  logic needs_separation;
  logic start_real;
  logic start_known_zero;

  assign start_window = (cycle == 6'd31) | (cycle >= 6'd45);
  assign needs_separation = position_first & (known_zero_count < 4'd2);
  assign start_real = start_window & position_ready & ~needs_separation;
  assign start_known_zero = start_window
                          & ((position_ready & needs_separation)
                             | (~position_ready & flushing & (known_zero_count < FLUSH)));
  assign take_position = start_real;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= 6'd63;
      overlap <= 1'b0;
      current_real <= 1'b0;
      previous_real <= 1'b0;
      header <= '0;
      next_index <= 16'd0;
      known_zero_count <= FLUSH;
      flushing <= 1'b0;
    end else if (start_real | start_known_zero) begin
      cycle <= 6'd0;
      overlap <= cycle == 6'd31;
      previous_real <= current_real;
      current_real <= start_real;
      if (start_real) begin
        header.last <= position_last;
        header.flagged <= 1'b0;
        header.index <= position_first ? 16'd0 : next_index;
        next_index <= (position_first ? 16'd0 : next_index) + 16'd1;
        known_zero_count <= 4'd0;
        flushing <= position_last;
      end else begin
        header <= '{last: 1'b0, flagged: 1'b1, index: 16'd0};
        known_zero_count <= known_zero_count + 4'd1;
      end
    end else begin
      if (cycle != 6'd63) begin
        cycle <= cycle + 6'd1;
      end
      if (cycle == 6'd13) begin
        overlap <= 1'b0;
      end
    end
  end

  // EVENTS OF THIS CYCLE
  // Each cycle prepares the registers that load at the next edge, which is
  // edge_now of the current step and edge_previous of the step before.
  logic [5:0] edge_now;
  logic [5:0] edge_previous;
  logic       current_beat;
  logic       previous_beat;
  logic       posterior_beat;
  logic       record_beat;
  logic       header_beat;
  logic       beat_real;
  logic [2:0] offset;
  logic       shift;

  assign edge_now = cycle + 6'd1;
  assign edge_previous = cycle + 6'd33;
  assign current_beat = POSTERIOR_EDGES[edge_now];
  assign previous_beat = overlap & POSTERIOR_EDGES[edge_previous];
  assign posterior_beat = current_beat | previous_beat;
  assign record_beat = RECORD_EDGES[edge_now];
  assign header_beat = edge_now == 6'(HEADER_EDGE);
  assign beat_real = current_beat ? current_real : previous_real;
  assign offset = current_beat ? OFFSET_AT[3*edge_now +: 3] : OFFSET_AT[3*edge_previous +: 3];

  assign shift = (SHIFT_EDGES[edge_now] & current_real)
               | (overlap & SHIFT_EDGES[edge_previous] & previous_real);
  assign read_request = (READ_EDGES[edge_now] & current_real)
                      | (overlap & READ_EDGES[edge_previous] & previous_real);
  assign read_last = (LAST_READ_EDGES[edge_now] & current_real)
                   | (overlap & LAST_READ_EDGES[edge_previous] & previous_real);

  // WORD WINDOW
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic [63:0]  tail;
  logic         window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_high <= read_data;
    window_low <= window_high;
  end

  if (USE_TAIL) begin : g_tail
    always_ff @(posedge window_clk) begin
      tail <= window_low[255:192];
    end
  end else begin : g_no_tail
    assign tail = 64'd0;
  end

  // COLUMN TO BIT PLANES
  logic [575:0] window;
  logic [319:0] column_llrs;
  logic [383:0] planes;

  assign window = {window_high, window_low, tail};

  always_comb begin
    case (offset)
      3'd0:    column_llrs = window[0 +: 320];
      3'd1:    column_llrs = window[64 +: 320];
      3'd2:    column_llrs = window[128 +: 320];
      3'd3:    column_llrs = window[192 +: 320];
      default: column_llrs = window[256 +: 320];
    endcase
  end

  // LLRs are sign-extended to 7 bits with -16 clipped to -15, which only changes bit 0.
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      logic [4:0] llr;
      llr = column_llrs[5*lane +: 5];
      planes[lane] = llr[0] | (llr[4] & ~llr[3] & ~llr[2] & ~llr[1]);
      planes[64 + lane] = llr[1];
      planes[128 + lane] = llr[2];
      planes[192 + lane] = llr[3];
      planes[256 + lane] = llr[4];
      planes[320 + lane] = llr[4];
    end
  end

  // OUTPUT REGISTERS
  logic         beat_valid;
  logic [383:0] beat_data;
  logic         data_clk;

  assign beat_valid = posterior_beat | record_beat;

  always_comb begin
    if (posterior_beat) begin
      beat_data = beat_real ? planes : KNOWN_ZERO_PLANES;
    end else if (header_beat) begin
      beat_data = 384'(header) << HEADER_BIT;
    end else begin
      beat_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hout_valid <= 1'b0;
      hout_start <= 1'b0;
    end else begin
      hout_valid <= beat_valid;
      hout_start <= start_real | start_known_zero;
    end
  end

  // One more load after the last beat clears the data, so it is zero between beats.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid | hout_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hout_data <= beat_data;
  end

endmodule
