// Unit testbench of the freeze decision: the decision checker with the burst record that measures its bursts.
`timescale 1ns/1ps

module freeze_decision_tb;

  localparam int LIMIT = 65535;              // burst length where the count stops
  localparam int POSITION_CYCLES = 4;        // cycles from one finished position to the next
  localparam int RESET_CYCLES = 16;
  localparam int ERROR_LIMIT = 20;

  // SETTINGS
  // The fault run gives the design a threshold one below the bench's in the limit section.
  bit fault;

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        reset;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic        end_valid;
  logic        end_real;
  logic [15:0] end_index;
  logic        finish_valid;
  logic        finish_failed;
  logic [9:0]  finish_errors;
  logic [15:0] finish_index;
  logic        freeze_on_failure;
  logic [15:0] freeze_length;
  logic        command_freeze;
  logic        command_rearm;
  logic        command_clear;
  logic        burst_open;
  logic        read_request;
  logic [7:0]  read_index;
  logic [15:0] burst_length;
  logic        frozen;
  logic [15:0] frozen_position;
  logic [31:0] positions;
  logic [31:0] failed_positions;
  logic [31:0] bit_errors;
  logic [31:0] bursts;
  logic        finish_last;                 // no position here ends a stream
  logic        read_valid;
  logic [56:0] read_data;

  always #0.5 clk = !clk;

  decision_checker u_checker (
    .clk               (clk),
    .reset             (reset),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .end_valid         (end_valid),
    .end_real          (end_real),
    .end_last          (1'b0),
    .end_index         (end_index),
    .finish_valid      (finish_valid),
    .finish_failed     (finish_failed),
    .finish_last       (finish_last),
    .finish_errors     (finish_errors),
    .finish_index      (finish_index),
    .freeze_on_failure (freeze_on_failure),
    .freeze_length     (freeze_length),
    .command_freeze    (command_freeze),
    .command_rearm     (command_rearm),
    .command_clear     (command_clear),
    .burst_open        (burst_open),
    .burst_length      (burst_length),
    .frozen            (frozen),
    .frozen_position   (frozen_position),
    .positions         (positions),
    .failed_positions  (failed_positions),
    .bit_errors        (bit_errors)
  );

  burst_record u_record (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .finish_valid  (finish_valid),
    .finish_failed (finish_failed),
    .finish_last   (finish_last),
    .finish_errors (finish_errors),
    .finish_index  (finish_index),
    .command_clear (command_clear),
    .bursts        (bursts),
    .burst_open    (burst_open),
    .burst_length  (burst_length),
    .read_request  (read_request),
    .read_index    (read_index),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  // VERDICT
  int errors = 0;
  string section = "reset";

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t %s: %s", $realtime, section, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $error("freeze decision bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // REFERENCE
  // Position ends in flight through the checker, in the order driven
  typedef struct {
    bit          real_position;
    bit          failed;
    logic [15:0] index;
  } position_end_t;

  position_end_t in_flight [$];
  int          threshold;                    // the bench's FREEZE_LENGTH
  int          length;                       // open burst, stopping at LIMIT
  bit          expect_frozen;
  logic [15:0] expect_position;
  logic [15:0] last_decided;
  int          freezes;

  // A re-arm acts first, then a failure that reaches the threshold, then a
  // freeze command at the last position decided before this cycle.
  always @(posedge clk) begin
    position_end_t finished;
    bit held;
    bit reaches;
    if (reset) begin
      in_flight.delete();
      length = 0;
      expect_frozen = 1'b0;
      expect_position = '0;
      last_decided = '0;
    end else begin
      held = expect_frozen && !command_rearm;
      reaches = 1'b0;
      if (finish_valid) begin
        if (in_flight.size() == 0) begin
          fail("a position finished that was not driven");
          finished = '{1'b0, 1'b0, 16'd0};
        end else begin
          finished = in_flight.pop_front();
        end
        if (finished.failed)
          length = length < LIMIT ? length + 1 : LIMIT;
        else
          length = 0;
        reaches = finished.real_position && finished.failed && freeze_on_failure
                  && length >= (threshold > 1 ? threshold : 1);
      end
      if (reaches && !held) begin
        expect_frozen = 1'b1;
        expect_position = finished.index;
        freezes++;
      end else if (command_freeze && !held) begin
        expect_frozen = 1'b1;
        expect_position = last_decided;
        freezes++;
      end else if (command_rearm) begin
        expect_frozen = 1'b0;
      end
      if (finish_valid && finished.real_position)
        last_decided = finished.index;
    end
  end

  always @(negedge clk) begin
    if (!reset && (frozen !== expect_frozen || (expect_frozen && frozen_position !== expect_position)))
      fail($sformatf("frozen %b at %0d, expected %b at %0d (burst of %0d, threshold %0d)", frozen, frozen_position,
                     expect_frozen, expect_position, length, threshold));
  end

  // DRIVERS
  logic [15:0] next_index;

  task automatic set_threshold(input int value);
    threshold = value;
    freeze_length = 16'(value);
  endtask

  // One position, real or known zero, and the cycles to the next one
  task automatic position(input bit failed, input bit real_position = 1'b1);
    dec_valid = real_position;
    dec_data = failed ? 64'h0000_0000_0000_0100 : 64'd0;
    end_valid = 1'b1;
    end_real = real_position;
    end_index = real_position ? next_index : 16'd0;
    in_flight.push_back('{real_position, failed && real_position, end_index});
    if (real_position)
      next_index++;
    @(negedge clk);
    dec_valid = 1'b0;
    dec_data = '0;
    end_valid = 1'b0;
    end_real = 1'b0;
    repeat (POSITION_CYCLES - 1)
      @(negedge clk);
  endtask

  task automatic burst(input int count);
    for (int i = 0; i < count; i++)
      position(1'b1);
  endtask

  task automatic clean(input int count);
    for (int i = 0; i < count; i++)
      position(1'b0);
  endtask

  task automatic known_zero();
    position(1'b0, 1'b0);
  endtask

  // Raises a command for the cycle in which the next position finishes.
  task automatic command_with_next_finish(input bit freeze, input bit rearm);
    while (finish_valid !== 1'b1)
      @(negedge clk);
    command_freeze = freeze;
    command_rearm = rearm;
    @(negedge clk);
    command_freeze = 1'b0;
    command_rearm = 1'b0;
  endtask

  task automatic command(input bit freeze, input bit rearm, input bit clear);
    command_freeze = freeze;
    command_rearm = rearm;
    command_clear = clear;
    @(negedge clk);
    command_freeze = 1'b0;
    command_rearm = 1'b0;
    command_clear = 1'b0;
  endtask

  task automatic read_entry(input logic [7:0] index, output logic [56:0] entry);
    read_request = 1'b1;
    read_index = index;
    @(negedge clk);
    read_request = 1'b0;
    for (int waited = 0; read_valid !== 1'b1 && waited < 8; waited++)
      @(negedge clk);
    if (read_valid !== 1'b1)
      fail($sformatf("no response to a read of burst entry %0d", index));
    entry = read_data;
  endtask

  task automatic drain();
    repeat (8)
      @(negedge clk);
  endtask

  task automatic expect_freezes(input int count);
    drain();
    if (freezes != count)
      fail($sformatf("%0d freezes, expected %0d", freezes, count));
    freezes = 0;
  endtask

  task automatic do_reset();
    reset = 1'b1;
    repeat (RESET_CYCLES)
      @(negedge clk);
    reset = 1'b0;
    next_index = '0;
  endtask

  // SEQUENCE
  initial begin
    logic [15:0] first;
    logic [56:0] entry;
    fault = $test$plusargs("fault");
    dec_valid = 1'b0;
    dec_data = '0;
    end_valid = 1'b0;
    end_real = 1'b0;
    end_index = '0;
    freeze_on_failure = 1'b1;
    command_freeze = 1'b0;
    command_rearm = 1'b0;
    command_clear = 1'b0;
    read_request = 1'b0;
    read_index = '0;
    freezes = 0;
    set_threshold(0);
    @(negedge clk);
    do_reset();

    // Thresholds 0 and 1 freeze at the first failure
    section = "thresholds 0 and 1";
    clean(3);
    burst(1);
    expect_freezes(1);
    command(1'b0, 1'b1, 1'b0);
    set_threshold(1);
    clean(1);
    burst(2);
    expect_freezes(1);
    command(1'b0, 1'b1, 1'b0);

    // Bursts of N - 1 and N, cut by known-zero positions
    for (int n = 2; n <= 5; n++) begin
      section = $sformatf("threshold %0d", n);
      set_threshold(n);
      clean(1);
      burst(n - 1);
      clean(1);
      burst(n - 1);
      known_zero();
      burst(n - 1);
      expect_freezes(0);
      burst(1);
      expect_freezes(1);
      burst(2);
      command(1'b0, 1'b1, 1'b0);
      burst(1);
      expect_freezes(1);
      clean(1);
      command(1'b0, 1'b1, 1'b0);
    end

    // Commands in the cycle in which a failed position finishes
    section = "commands with a failure";
    set_threshold(3);
    clean(2);
    fork
      burst(2);
      command_with_next_finish(1'b1, 1'b0);
    join
    expect_freezes(1);
    command(1'b0, 1'b1, 1'b0);
    fork
      burst(1);
      command_with_next_finish(1'b1, 1'b0);
    join
    expect_freezes(1);
    fork
      burst(1);
      command_with_next_finish(1'b0, 1'b1);
    join
    expect_freezes(1);
    fork
      burst(1);
      command_with_next_finish(1'b1, 1'b1);
    join
    expect_freezes(1);
    clean(1);
    command(1'b0, 1'b1, 1'b0);

    // Freeze on failure clear
    section = "freeze on failure clear";
    freeze_on_failure = 1'b0;
    burst(4);
    expect_freezes(0);
    freeze_on_failure = 1'b1;
    burst(1);
    expect_freezes(1);
    clean(1);
    command(1'b0, 1'b1, 1'b0);

    // A clear keeps the burst, and a reset ends it
    section = "clear and reset";
    burst(2);
    command(1'b0, 1'b0, 1'b1);
    burst(1);
    expect_freezes(1);
    command(1'b0, 1'b1, 1'b0);
    clean(1);
    burst(2);
    do_reset();
    burst(2);
    expect_freezes(0);
    burst(1);
    expect_freezes(1);
    clean(1);
    command(1'b0, 1'b1, 1'b0);

    // The limit: a burst one short, then a burst past the count's stop. A
    // re-arm there lets the next failed position freeze again.
    section = "limit";
    set_threshold(LIMIT);
    if (fault)
      freeze_length = 16'(LIMIT - 1);
    clean(1);
    burst(LIMIT - 1);
    expect_freezes(0);
    clean(1);
    first = next_index;
    burst(LIMIT);
    expect_freezes(1);
    burst(2);
    command(1'b0, 1'b1, 1'b0);
    burst(1);
    expect_freezes(1);
    if (frozen_position !== next_index - 16'd1 || burst_length !== 16'(LIMIT))
      fail($sformatf("frozen at %0d with a burst length of %0d after a re-arm past the limit", frozen_position,
                     burst_length));

    // The open entry is rewritten once, when its length reaches the limit
    read_entry(8'(bursts - 1), entry);
    if (entry !== {1'b1, 24'(LIMIT), 16'(LIMIT), first})
      fail($sformatf("open burst entry %014h past the limit, expected %014h", entry,
                     {1'b1, 24'(LIMIT), 16'(LIMIT), first}));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("freeze decision bench found %0d errors", errors);
    end
    $finish;
  end

endmodule
