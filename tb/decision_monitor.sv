module decision_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        dec_valid,
  input logic [63:0] dec_data,
  input logic        dec_last
);

  localparam int MAX_DECISIONS = 16384;
  localparam int MAX_POSITIONS = MAX_DECISIONS / 8;
  localparam int STEP = 32;                 // cycles per position at full rate
  localparam int PAUSED_STEP = 46;          // shortest spacing after a pause
  localparam int RESET_ENTRY = 4;           // clk cycles from rst_n falling to dec_valid low

  // EXPECTED BEATS
  logic [67:0] expected [0:MAX_DECISIONS-1];   // {3'b0, last, data}
  int expected_count;
  int pass_count;                           // beats of one pass when a case is played repeatedly
  int received;                             // beats since the expectation was loaded

  // OBSERVED STREAM
  int errors;
  longint cycle;
  int beat_in_position;
  longint position_start;
  int offsets [0:7];                        // cycles from beat 0 to each beat of a position
  longint starts [0:MAX_POSITIONS-1];       // cycle of beat 0 of each position
  int position_bits;
  longint last_start;                       // beat 0 of the previous position, -1 after a reset
  int reset_low;                            // clk edges with rst_n low
  bit reset_seen;                           // a core reset has reached the outputs

  // Accounting by the specification's rules, from the beats alone
  int positions;
  int failed_positions;
  longint bit_errors;
  int bursts;
  bit burst_open;
  int burst_first;                          // ordinal of the open burst's first position
  int burst_first_errors;
  int streams;

  initial begin
    expected_count = 0;
    pass_count = 1;
    received = 0;
    errors = 0;
    cycle = 0;
    beat_in_position = 0;
    position_start = 0;
    offsets = '{0, 7, 10, 11, 17, 19, 24, 25};
    last_start = -1;
    reset_low = 0;
    reset_seen = 1'b0;
    clear_accounts();
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t decisions: %s", $realtime, message);
  endfunction

  function automatic void clear_accounts();
    positions = 0;
    failed_positions = 0;
    bit_errors = 0;
    bursts = 0;
    burst_open = 1'b0;
    burst_first = 0;
    burst_first_errors = 0;
    streams = 0;
    position_bits = 0;
  endfunction

  task automatic load(input string directory, input int count);
    clear(count);
    $readmemh({directory, "/decisions.hex"}, expected);
  endtask

  // Beats that the bench writes one by one after a clear, instead of a case file
  function automatic void clear(input int count);
    for (int i = 0; i < MAX_DECISIONS; i++)
      expected[i] = '0;
    expected_count = count;
    pass_count = count > 0 ? count : 1;
    received = 0;
    clear_accounts();
  endfunction

  function automatic void put(input int index, input logic [63:0] data, input bit last);
    expected[index] = {3'd0, last, data};
  endfunction

  // Adds the beats of another case to one pass.
  task automatic append(input string directory, input int count);
    $readmemh({directory, "/decisions.hex"}, expected, pass_count, pass_count + count - 1);
    pass_count += count;
    expected_count = pass_count;
  endtask

  // Expects the loaded beats again for every further pass of the case.
  function automatic void expect_passes(input int passes);
    expected_count = passes * pass_count;
  endfunction

  // Expects no beat at all until the next load.
  function automatic void expect_nothing();
    expected_count = 0;
    received = 0;
  endfunction

  // STEADY-STATE RATE
  // Clk cycles per position over the positions first to first + count.
  function automatic real rate(input int first, input int count);
    if (first + count >= positions || count <= 0)
      return 0.0;
    return real'(starts[first + count] - starts[first]) / real'(count);
  endfunction

  // BEAT CHECKS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_low <= rst_n !== 1'b1 ? reset_low + 1 : 0;
    if (reset_low >= RESET_ENTRY)
      reset_seen <= 1'b1;

    // Between beats, in a core reset too
    if (reset_seen && dec_valid === 1'b0 && (dec_last !== 1'b0 || dec_data !== '0))
      fail($sformatf("dec_last %b dec_data %016h while dec_valid is low%s", dec_last, dec_data,
                     rst_n !== 1'b1 ? ", rst_n low" : ""));

    if (rst_n !== 1'b1) begin
      beat_in_position <= 0;
      position_bits <= 0;
      last_start <= -1;
    end else begin
      if ($isunknown(dec_valid))
        fail("dec_valid unknown");

      // Every beat of a started position comes at its offset.
      if (beat_in_position > 0 && dec_valid !== 1'b1
          && cycle - position_start == longint'(offsets[beat_in_position]))
        fail($sformatf("beat %0d of position %0d missing at offset %0d", beat_in_position, positions,
                       offsets[beat_in_position]));
      if (beat_in_position > 0 && cycle - position_start >= STEP)
        fail($sformatf("position %0d has %0d beats after %0d cycles", positions, beat_in_position, STEP));

      if (dec_valid === 1'b1)
        take_beat();
    end
  end

  task automatic take_beat();
    int offset;
    int ones;
    offset = 0;

    // Scoreboard
    if (received < expected_count) begin
      if ({dec_last, dec_data} !== expected[received % pass_count][64:0])
        fail($sformatf("beat %0d is %b %016h, expected %b %016h", received, dec_last, dec_data,
                       expected[received % pass_count][64], expected[received % pass_count][63:0]));
    end else begin
      fail($sformatf("beat %0d is %b %016h, none expected", received, dec_last, dec_data));
    end
    received <= received + 1;

    // Beat timing
    if (beat_in_position == 0) begin
      position_start <= cycle;
      last_start <= cycle;
      if (positions < MAX_POSITIONS)
        starts[positions] <= cycle;
      if (last_start >= 0 && cycle - last_start != STEP && cycle - last_start < PAUSED_STEP)
        fail($sformatf("position %0d starts %0d cycles after the one before", positions, cycle - last_start));
    end else begin
      offset = int'(cycle - position_start);
      if (offset != offsets[beat_in_position])
        fail($sformatf("beat %0d of position %0d at offset %0d, expected %0d", beat_in_position, positions, offset,
                       offsets[beat_in_position]));
    end
    if (dec_last === 1'b1 && beat_in_position != 7)
      fail($sformatf("dec_last on beat %0d of a position", beat_in_position));

    // Accounts
    ones = $countones(dec_data);
    if (beat_in_position < 7) begin
      beat_in_position <= beat_in_position + 1;
      position_bits <= position_bits + ones;
    end else begin
      beat_in_position <= 0;
      position_bits <= 0;
      close_position(position_bits + ones, dec_last === 1'b1);
    end
  endtask

  task automatic close_position(input int ones, input bit last);
    positions <= positions + 1;
    bit_errors <= bit_errors + ones;
    if (ones > 0) begin
      failed_positions <= failed_positions + 1;
      if (!burst_open) begin
        bursts <= bursts + 1;
        burst_first <= positions;
        burst_first_errors <= ones;
      end
    end
    burst_open <= ones > 0 && !last;
    if (last)
      streams <= streams + 1;
  endtask

endmodule
