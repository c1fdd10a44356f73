diff -ruN a/tb/ldpc_cluster_tb.sv b/tb/ldpc_cluster_tb.sv
--- a/tb/ldpc_cluster_tb.sv
+++ b/tb/ldpc_cluster_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [15:0] COMMAND_ADDRESS = 16'h000C;
   localparam logic [15:0] STATUS_ADDRESS = 16'h0010;
   localparam logic [15:0] FROZEN_POSITION_ADDRESS = 16'h0014;
+  localparam logic [15:0] FREEZE_LENGTH_ADDRESS = 16'h0018;
   localparam logic [15:0] POSITIONS_ADDRESS = 16'h0020;
   localparam logic [15:0] FAILED_POSITIONS_ADDRESS = 16'h0024;
   localparam logic [15:0] BIT_ERRORS_ADDRESS = 16'h0028;
@@ -227,7 +228,7 @@
 
   // CASE FILES
   string case_name;
-  logic [31:0] config_words [0:1];           // offset, freeze_on_failure
+  logic [31:0] config_words [0:2];           // offset, freeze_on_failure, freeze_length
   logic [31:0] counter_words [0:5];          // positions, failed, bit errors, bursts, frozen, frozen position
   logic [63:0] burst_words [0:MAX_BURSTS-1];
   logic [35:0] ring_words [0:ENGINES*RING_ENTRIES-1];
@@ -243,6 +244,7 @@
     for (int i = 0; i < 8; i++)
       count_words[i] = 32'hFFFF_FFFF;
     $readmemh({directory, "/count.hex"}, count_words);
+    config_words[2] = '0;
     $readmemh({directory, "/config.hex"}, config_words);
     $readmemh({directory, "/counters.hex"}, counter_words);
     for (int i = 0; i < MAX_BURSTS; i++)
@@ -1212,7 +1214,7 @@
     logic [1:0] write_response;
     bit read_done;
     bit write_done;
-    logic [15:0] unused [0:7];
+    logic [15:0] unused [0:6];
 
     // Reset values
     axi.expect_read(ID_ADDRESS, ID_VALUE, '1, OKAY);
@@ -1240,6 +1242,24 @@
     axi.expect_write(CONTROL_ADDRESS, 32'd1, 4'hF, OKAY);
     axi.expect_read(CONTROL_ADDRESS, 32'd1, '1, OKAY);
 
+    // FREEZE_LENGTH, byte by byte
+    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'd0, '1, OKAY);
+    if (axi.latency > 4)
+      fail($sformatf("FREEZE_LENGTH read answered after %0d axi_clk cycles", axi.latency));
+    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
+    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_FFFF, '1, OKAY);
+    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'h0000_0000, 4'h1, OKAY);
+    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_FF00, '1, OKAY);
+    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'h1234_5678, 4'h2, OKAY);
+    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_5600, '1, OKAY);
+    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'hFFFF_FFFF, 4'hC, OKAY);
+    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'hFFFF_FFFF, 4'h0, OKAY);
+    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_5600, '1, OKAY);
+    axi.expect_write(FREEZE_LENGTH_ADDRESS + 16'd3, 32'hA5A5_A5A5, 4'h1, OKAY);
+    axi.expect_read(FREEZE_LENGTH_ADDRESS + 16'd2, 32'h0000_56A5, '1, OKAY);
+    axi.expect_read(CONTROL_ADDRESS, 32'd1, '1, OKAY);
+    axi.expect_read(OFFSET_ADDRESS, 32'd15, '1, OKAY);
+
     // Address bits 1:0 are ignored
     axi.expect_read(ID_ADDRESS + 16'd3, ID_VALUE, '1, OKAY);
     axi.expect_write(OFFSET_ADDRESS + 16'd2, 32'd6, 4'hF, OKAY);
@@ -1313,21 +1333,21 @@
     axi.expect_read(BURSTS_ADDRESS, 32'd0, '1, OKAY);
 
     // Addresses outside the map
-    unused[0] = 16'h0018;
-    unused[1] = 16'h001C;
-    unused[2] = 16'h0030;
-    unused[3] = 16'h0FFC;
-    unused[4] = 16'h1800;
-    unused[5] = 16'h1FFC;
-    unused[6] = 16'h3000;
-    unused[7] = 16'hFFFC;
-    for (int i = 0; i < 8; i++) begin
+    unused[0] = 16'h001C;
+    unused[1] = 16'h0030;
+    unused[2] = 16'h0FFC;
+    unused[3] = 16'h1800;
+    unused[4] = 16'h1FFC;
+    unused[5] = 16'h3000;
+    unused[6] = 16'hFFFC;
+    for (int i = 0; i < 7; i++) begin
       axi.expect_read(unused[i], 32'd0, '1, SLVERR);
       if (axi.latency > 4)
         fail($sformatf("SLVERR for %04h after %0d axi_clk cycles", unused[i], axi.latency));
       axi.expect_write(unused[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
     end
     axi.expect_read(OFFSET_ADDRESS, 32'd3, '1, OKAY);
+    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_56A5, '1, OKAY);
 
     // Entries never written answer with undefined data
     for (int k = 0; k < ENGINES; k++)
@@ -1366,6 +1386,242 @@
     test_mode = 1'b0;
     power_on();
     axi.expect_read(OFFSET_ADDRESS, 32'd1, '1, OKAY);
+    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'd0, '1, OKAY);
+  endtask
+
+  // FREEZE AT A BURST LENGTH
+  localparam int SWEEP_STEPS = 16;           // freeze commands per pass, two cycles apart in the step
+
+  task automatic configure_length();
+    configure();
+    write_register(FREEZE_LENGTH_ADDRESS, config_words[2]);
+  endtask
+
+  task automatic next_case(input string name);
+    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS | REARM);
+    load_case(name);
+  endtask
+
+  // A position is decided up to ENTRY_WRITE_CYCLES after its last beat, so
+  // bounds taken from the positions seen on dec_* allow one position more.
+  function automatic bit in_range(input logic [31:0] value, input int lowest, input int highest);
+    return int'(value) >= lowest && int'(value) <= highest;
+  endfunction
+
+  task automatic read_frozen_position(output logic [31:0] value);
+    logic [31:0] status;
+    read_register(STATUS_ADDRESS, status);
+    if (status[0] !== 1'b1)
+      fail($sformatf("case %s: not frozen at %0d positions", case_name, monitor.positions));
+    read_register(FROZEN_POSITION_ADDRESS, value);
+  endtask
+
+  // Re-arms twice inside a burst that is over its threshold, and once after
+  // it. Each re-arm inside lets the next failed position freeze.
+  task automatic rearm_in_burst(input int burst_end);
+    logic [31:0] value;
+    int seen_first;
+    int seen_last;
+    int previous;
+    previous = int'(counter_words[5]);
+    while (monitor.positions <= previous + 1)
+      wait_cycles(1);
+    wait_cycles(ENTRY_WRITE_CYCLES);
+    expect_frozen_position(previous, "at the threshold");
+    for (int i = 0; i < 2; i++) begin
+      seen_first = monitor.positions;
+      write_register(COMMAND_ADDRESS, REARM);
+      seen_last = monitor.positions;
+      while (monitor.positions <= seen_last)
+        wait_cycles(1);
+      wait_cycles(ENTRY_WRITE_CYCLES);
+      read_frozen_position(value);
+      if (!in_range(value, seen_first - 1, seen_last) || int'(value) <= previous || int'(value) >= burst_end)
+        fail($sformatf("re-armed inside a burst between positions %0d and %0d, frozen again at %0d", seen_first,
+                       seen_last, value));
+      previous = int'(value);
+    end
+    while (monitor.positions <= burst_end)
+      wait_cycles(1);
+    rearm();
+  endtask
+
+  // Freeze commands swept over the cycles of the step inside a burst, each
+  // followed by a re-arm. Every command freezes at the last position decided.
+  task automatic sweep_freeze_commands(input int burst_end, output int found [SWEEP_STEPS]);
+    logic [31:0] value;
+    longint base;
+    int seen_first;
+    int seen_last;
+    while (monitor.positions < 6)
+      wait_cycles(1);
+    base = monitor.starts[0];
+    for (int i = 0; i < SWEEP_STEPS; i++) begin
+      while ((cycle - base) % 32 != longint'(2 * i))
+        wait_cycles(1);
+      seen_first = monitor.positions;
+      write_register(COMMAND_ADDRESS, FREEZE);
+      seen_last = monitor.positions;
+      read_register(FROZEN_POSITION_ADDRESS, value);
+      found[i] = int'(value);
+      if (!in_range(value, seen_first - 2, seen_last - 1))
+        fail($sformatf("freeze command between positions %0d and %0d froze at %0d", seen_first, seen_last, value));
+      if (seen_last >= burst_end)
+        fail("the freeze commands outlasted the burst");
+      rearm();
+    end
+  endtask
+
+  task automatic test_freeze_length();
+    logic [31:0] value;
+    int seen_first;
+    int seen_last;
+    int found [2][2][SWEEP_STEPS];
+
+    // The first write after power-up, with no ring read before it. Bursts
+    // shorter than the threshold, and bursts that a stream's end or a
+    // restart cuts, do not freeze.
+    load_case("length_bursts");
+    configure_length();
+    run_stream();
+    check_counters();
+    check_bursts();
+    check_rings();
+
+    // Threshold 1 freezes as release 1.0 does
+    next_case("leftover");
+    configure();
+    write_register(FREEZE_LENGTH_ADDRESS, 32'd1);
+    run_stream();
+    check_counters();
+    check_bursts();
+
+    // A new threshold once the last stream's decisions have ended. The
+    // first stream ends in a burst, which stays open with its first entry
+    // until the next stream pushes known-zero positions out of the chain.
+    next_case("length_change");
+    configure_length();
+    run_stream();
+    check_counters();
+    axi.expect_read(burst_address(0), open_entry(0)[31:0], '1, OKAY);
+    axi.expect_read(burst_address(0) + 16'd4, open_entry(0)[63:32], '1, OKAY);
+    next_case("length_two");
+    configure_length();
+    run_stream();
+    check_counters();
+    check_bursts();
+    check_rings();
+
+    // Re-arm inside a burst over the threshold
+    next_case("length_rearm");
+    configure_length();
+    fork
+      llr.play(0, beat_count);
+      rearm_in_burst(44);
+    join
+    wait_for_decisions();
+    counter_words[4] = '0;
+    check_counters();
+    check_bursts();
+
+    // A clear inside a burst keeps its length
+    next_case("length_reset");
+    configure_length();
+    fork
+      llr.play(0, beat_count);
+      begin
+        while (monitor.positions < 6)
+          wait_cycles(1);
+        write_register(COMMAND_ADDRESS, CLEAR_COUNTERS);
+        if (monitor.positions > int'(counter_words[5]))
+          fail($sformatf("the clear came after the threshold position %0d", counter_words[5]));
+      end
+    join
+    wait_for_decisions();
+    expect_frozen(1'b1, "after a clear inside a burst");
+    expect_frozen_position(int'(counter_words[5]), "after a clear inside a burst");
+    axi.expect_read(BURSTS_ADDRESS, 32'd0, '1, OKAY);
+    check_bursts();
+    check_rings();
+
+    // Core reset inside a burst, with FREEZE_LENGTH read in the first cycle
+    // after it. The threshold is kept and acts on the next stream.
+    next_case("length_reset");
+    configure();
+    fork
+      llr.play(0, beat_count);
+    join_none
+    while (monitor.positions < 7)
+      wait_cycles(1);
+    stop_traffic();
+    fork
+      core_reset_for(RESET_CYCLES);
+      begin
+        wait_cycles(CORE_ENTRY);
+        monitor.expect_nothing();
+      end
+    join
+    axi.expect_read(FREEZE_LENGTH_ADDRESS, config_words[2], '1, OKAY);
+    read_after_core_reset(STATUS_ADDRESS);
+    wait_cycles(SETTLE_CYCLES);
+    load_case("length_reset");
+    configure();
+    run_stream();
+    check_counters();
+    check_bursts();
+
+    // AXI reset inside a burst, with FREEZE_LENGTH read in the first cycle
+    // after it. Its reset value lets the next failed position freeze.
+    next_case("length_reset");
+    configure_length();
+    fork
+      llr.play(0, beat_count);
+    join_none
+    while (monitor.positions < 7)
+      wait_cycles(1);
+    seen_first = monitor.positions;
+    axi_reset_for(RESET_CYCLES, -1);
+    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'd0, '1, OKAY);
+    seen_last = monitor.positions;
+    if (seen_last >= int'(counter_words[5]))
+      fail($sformatf("the AXI reset ended after the threshold position %0d", counter_words[5]));
+    while (llr.busy)
+      wait_cycles(1);
+    wait_for_decisions();
+    read_frozen_position(value);
+    if (!in_range(value, seen_first - 1, seen_last))
+      fail($sformatf("AXI reset inside a burst between positions %0d and %0d, frozen at %0d", seen_first, seen_last,
+                     value));
+    counter_words[5] = value;
+    check_counters();
+    check_bursts();
+
+    // Freeze commands against failed positions below the threshold, and the
+    // same commands with freeze_on_failure clear. Each pass starts the stream
+    // on a given clk parity, so that both passes of one parity see their
+    // commands in the same cycles and the two parities cover every cycle.
+    for (int parity = 0; parity < 2; parity++) begin
+      for (int control = 0; control < 2; control++) begin
+        next_case("length_command");
+        configure_length();
+        write_register(CONTROL_ADDRESS, 32'(control));
+        while (cycle % 2 != longint'(parity))
+          wait_cycles(1);
+        fork
+          llr.play(0, beat_count);
+          sweep_freeze_commands(96, found[parity][control]);
+        join
+        wait_for_decisions();
+        check_counters();
+        check_bursts();
+        $display("NOTE freeze commands of parity %0d with freeze_on_failure %0d froze at %p", parity, control,
+                 found[parity][control]);
+      end
+      for (int i = 0; i < SWEEP_STEPS; i++)
+        if (found[parity][1][i] != found[parity][0][i])
+          fail($sformatf("freeze command %0d of parity %0d froze at %0d below the threshold, at %0d without %s",
+                         i, parity, found[parity][1][i], found[parity][0][i], "freeze on failure"));
+    end
   endtask
 
   // SEQUENCE
@@ -1387,6 +1643,7 @@
       "both_resets": test_both_resets();
       "clean": test_clean();
       "registers": test_registers();
+      "freeze_length": test_freeze_length();
       default: fail($sformatf("no test named %s", test));
     endcase
     finish();
diff -ruN a/tb/unit/freeze_decision_tb.sv b/tb/unit/freeze_decision_tb.sv
--- a/tb/unit/freeze_decision_tb.sv
+++ b/tb/unit/freeze_decision_tb.sv
@@ -0,0 +1,412 @@
+// Unit testbench of the freeze decision: the decision checker with the burst record that measures its bursts.
+`timescale 1ns/1ps
+
+module freeze_decision_tb;
+
+  localparam int LIMIT = 65535;              // burst length where the count stops
+  localparam int POSITION_CYCLES = 4;        // cycles from one finished position to the next
+  localparam int RESET_CYCLES = 16;
+  localparam int ERROR_LIMIT = 20;
+
+  // SETTINGS
+  // The fault run gives the design a threshold one below the bench's in the limit section.
+  bit fault;
+
+  // CLOCK AND DUT
+  logic        clk = 1'b0;
+  logic        reset;
+  logic        dec_valid;
+  logic [63:0] dec_data;
+  logic        end_valid;
+  logic        end_real;
+  logic [15:0] end_index;
+  logic        finish_valid;
+  logic        finish_failed;
+  logic [9:0]  finish_errors;
+  logic [15:0] finish_index;
+  logic        freeze_on_failure;
+  logic [15:0] freeze_length;
+  logic        command_freeze;
+  logic        command_rearm;
+  logic        command_clear;
+  logic        burst_open;
+  logic        read_request;
+  logic [7:0]  read_index;
+  logic [15:0] burst_length;
+  logic        frozen;
+  logic [15:0] frozen_position;
+  logic [31:0] positions;
+  logic [31:0] failed_positions;
+  logic [31:0] bit_errors;
+  logic [31:0] bursts;
+  logic        read_valid;
+  logic [56:0] read_data;
+
+  always #0.5 clk = !clk;
+
+  decision_checker u_checker (
+    .clk               (clk),
+    .reset             (reset),
+    .dec_valid         (dec_valid),
+    .dec_data          (dec_data),
+    .end_valid         (end_valid),
+    .end_real          (end_real),
+    .end_index         (end_index),
+    .finish_valid      (finish_valid),
+    .finish_failed     (finish_failed),
+    .finish_errors     (finish_errors),
+    .finish_index      (finish_index),
+    .freeze_on_failure (freeze_on_failure),
+    .freeze_length     (freeze_length),
+    .command_freeze    (command_freeze),
+    .command_rearm     (command_rearm),
+    .command_clear     (command_clear),
+    .burst_open        (burst_open),
+    .burst_length      (burst_length),
+    .frozen            (frozen),
+    .frozen_position   (frozen_position),
+    .positions         (positions),
+    .failed_positions  (failed_positions),
+    .bit_errors        (bit_errors)
+  );
+
+  burst_record u_record (
+    .clk           (clk),
+    .reset         (reset),
+    .scan_en       (1'b0),
+    .finish_valid  (finish_valid),
+    .finish_failed (finish_failed),
+    .finish_errors (finish_errors),
+    .finish_index  (finish_index),
+    .command_clear (command_clear),
+    .bursts        (bursts),
+    .burst_open    (burst_open),
+    .burst_length  (burst_length),
+    .read_request  (read_request),
+    .read_index    (read_index),
+    .read_valid    (read_valid),
+    .read_data     (read_data)
+  );
+
+  // VERDICT
+  int errors = 0;
+  string section = "reset";
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("ERROR %0t %s: %s", $realtime, section, message);
+    if (errors >= ERROR_LIMIT) begin
+      $display("BENCH FAIL: stopped after %0d errors", errors);
+      $error("freeze decision bench stopped after %0d errors", errors);
+      $finish;
+    end
+  endfunction
+
+  // REFERENCE
+  // Position ends in flight through the checker, in the order driven
+  typedef struct {
+    bit          real_position;
+    bit          failed;
+    logic [15:0] index;
+  } position_end_t;
+
+  position_end_t in_flight [$];
+  int          threshold;                    // the bench's FREEZE_LENGTH
+  int          length;                       // open burst, stopping at LIMIT
+  bit          expect_frozen;
+  logic [15:0] expect_position;
+  logic [15:0] last_decided;
+  int          freezes;
+
+  // A re-arm acts first, then a failure that reaches the threshold, then a
+  // freeze command at the last position decided before this cycle.
+  always @(posedge clk) begin
+    position_end_t finished;
+    bit held;
+    bit reaches;
+    if (reset) begin
+      in_flight.delete();
+      length = 0;
+      expect_frozen = 1'b0;
+      expect_position = '0;
+      last_decided = '0;
+    end else begin
+      held = expect_frozen && !command_rearm;
+      reaches = 1'b0;
+      if (finish_valid) begin
+        if (in_flight.size() == 0) begin
+          fail("a position finished that was not driven");
+          finished = '{1'b0, 1'b0, 16'd0};
+        end else begin
+          finished = in_flight.pop_front();
+        end
+        if (finished.failed)
+          length = length < LIMIT ? length + 1 : LIMIT;
+        else
+          length = 0;
+        reaches = finished.real_position && finished.failed && freeze_on_failure
+                  && length >= (threshold > 1 ? threshold : 1);
+      end
+      if (reaches && !held) begin
+        expect_frozen = 1'b1;
+        expect_position = finished.index;
+        freezes++;
+      end else if (command_freeze && !held) begin
+        expect_frozen = 1'b1;
+        expect_position = last_decided;
+        freezes++;
+      end else if (command_rearm) begin
+        expect_frozen = 1'b0;
+      end
+      if (finish_valid && finished.real_position)
+        last_decided = finished.index;
+    end
+  end
+
+  always @(negedge clk) begin
+    if (!reset && (frozen !== expect_frozen || (expect_frozen && frozen_position !== expect_position)))
+      fail($sformatf("frozen %b at %0d, expected %b at %0d (burst of %0d, threshold %0d)", frozen, frozen_position,
+                     expect_frozen, expect_position, length, threshold));
+  end
+
+  // DRIVERS
+  logic [15:0] next_index;
+
+  task automatic set_threshold(input int value);
+    threshold = value;
+    freeze_length = 16'(value);
+  endtask
+
+  // One position, real or known zero, and the cycles to the next one
+  task automatic position(input bit failed, input bit real_position = 1'b1);
+    dec_valid = real_position;
+    dec_data = failed ? 64'h0000_0000_0000_0100 : 64'd0;
+    end_valid = 1'b1;
+    end_real = real_position;
+    end_index = real_position ? next_index : 16'd0;
+    in_flight.push_back('{real_position, failed && real_position, end_index});
+    if (real_position)
+      next_index++;
+    @(negedge clk);
+    dec_valid = 1'b0;
+    dec_data = '0;
+    end_valid = 1'b0;
+    end_real = 1'b0;
+    repeat (POSITION_CYCLES - 1)
+      @(negedge clk);
+  endtask
+
+  task automatic burst(input int count);
+    for (int i = 0; i < count; i++)
+      position(1'b1);
+  endtask
+
+  task automatic clean(input int count);
+    for (int i = 0; i < count; i++)
+      position(1'b0);
+  endtask
+
+  task automatic known_zero();
+    position(1'b0, 1'b0);
+  endtask
+
+  // Raises a command for the cycle in which the next position finishes.
+  task automatic command_with_next_finish(input bit freeze, input bit rearm);
+    while (finish_valid !== 1'b1)
+      @(negedge clk);
+    command_freeze = freeze;
+    command_rearm = rearm;
+    @(negedge clk);
+    command_freeze = 1'b0;
+    command_rearm = 1'b0;
+  endtask
+
+  task automatic command(input bit freeze, input bit rearm, input bit clear);
+    command_freeze = freeze;
+    command_rearm = rearm;
+    command_clear = clear;
+    @(negedge clk);
+    command_freeze = 1'b0;
+    command_rearm = 1'b0;
+    command_clear = 1'b0;
+  endtask
+
+  task automatic read_entry(input logic [7:0] index, output logic [56:0] entry);
+    read_request = 1'b1;
+    read_index = index;
+    @(negedge clk);
+    read_request = 1'b0;
+    for (int waited = 0; read_valid !== 1'b1 && waited < 8; waited++)
+      @(negedge clk);
+    if (read_valid !== 1'b1)
+      fail($sformatf("no response to a read of burst entry %0d", index));
+    entry = read_data;
+  endtask
+
+  task automatic drain();
+    repeat (8)
+      @(negedge clk);
+  endtask
+
+  task automatic expect_freezes(input int count);
+    drain();
+    if (freezes != count)
+      fail($sformatf("%0d freezes, expected %0d", freezes, count));
+    freezes = 0;
+  endtask
+
+  task automatic do_reset();
+    reset = 1'b1;
+    repeat (RESET_CYCLES)
+      @(negedge clk);
+    reset = 1'b0;
+    next_index = '0;
+  endtask
+
+  // SEQUENCE
+  initial begin
+    logic [15:0] first;
+    logic [56:0] entry;
+    fault = $test$plusargs("fault");
+    dec_valid = 1'b0;
+    dec_data = '0;
+    end_valid = 1'b0;
+    end_real = 1'b0;
+    end_index = '0;
+    freeze_on_failure = 1'b1;
+    command_freeze = 1'b0;
+    command_rearm = 1'b0;
+    command_clear = 1'b0;
+    read_request = 1'b0;
+    read_index = '0;
+    freezes = 0;
+    set_threshold(0);
+    @(negedge clk);
+    do_reset();
+
+    // Thresholds 0 and 1 freeze at the first failure
+    section = "thresholds 0 and 1";
+    clean(3);
+    burst(1);
+    expect_freezes(1);
+    command(1'b0, 1'b1, 1'b0);
+    set_threshold(1);
+    clean(1);
+    burst(2);
+    expect_freezes(1);
+    command(1'b0, 1'b1, 1'b0);
+
+    // Bursts of N - 1 and N, cut by known-zero positions
+    for (int n = 2; n <= 5; n++) begin
+      section = $sformatf("threshold %0d", n);
+      set_threshold(n);
+      clean(1);
+      burst(n - 1);
+      clean(1);
+      burst(n - 1);
+      known_zero();
+      burst(n - 1);
+      expect_freezes(0);
+      burst(1);
+      expect_freezes(1);
+      burst(2);
+      command(1'b0, 1'b1, 1'b0);
+      burst(1);
+      expect_freezes(1);
+      clean(1);
+      command(1'b0, 1'b1, 1'b0);
+    end
+
+    // Commands in the cycle in which a failed position finishes
+    section = "commands with a failure";
+    set_threshold(3);
+    clean(2);
+    fork
+      burst(2);
+      command_with_next_finish(1'b1, 1'b0);
+    join
+    expect_freezes(1);
+    command(1'b0, 1'b1, 1'b0);
+    fork
+      burst(1);
+      command_with_next_finish(1'b1, 1'b0);
+    join
+    expect_freezes(1);
+    fork
+      burst(1);
+      command_with_next_finish(1'b0, 1'b1);
+    join
+    expect_freezes(1);
+    fork
+      burst(1);
+      command_with_next_finish(1'b1, 1'b1);
+    join
+    expect_freezes(1);
+    clean(1);
+    command(1'b0, 1'b1, 1'b0);
+
+    // Freeze on failure clear
+    section = "freeze on failure clear";
+    freeze_on_failure = 1'b0;
+    burst(4);
+    expect_freezes(0);
+    freeze_on_failure = 1'b1;
+    burst(1);
+    expect_freezes(1);
+    clean(1);
+    command(1'b0, 1'b1, 1'b0);
+
+    // A clear keeps the burst, and a reset ends it
+    section = "clear and reset";
+    burst(2);
+    command(1'b0, 1'b0, 1'b1);
+    burst(1);
+    expect_freezes(1);
+    command(1'b0, 1'b1, 1'b0);
+    clean(1);
+    burst(2);
+    do_reset();
+    burst(2);
+    expect_freezes(0);
+    burst(1);
+    expect_freezes(1);
+    clean(1);
+    command(1'b0, 1'b1, 1'b0);
+
+    // The limit: a burst one short, then a burst past the count's stop. A
+    // re-arm there lets the next failed position freeze again.
+    section = "limit";
+    set_threshold(LIMIT);
+    if (fault)
+      freeze_length = 16'(LIMIT - 1);
+    clean(1);
+    burst(LIMIT - 1);
+    expect_freezes(0);
+    clean(1);
+    first = next_index;
+    burst(LIMIT);
+    expect_freezes(1);
+    burst(2);
+    command(1'b0, 1'b1, 1'b0);
+    burst(1);
+    expect_freezes(1);
+    if (frozen_position !== next_index - 16'd1 || burst_length !== 16'(LIMIT))
+      fail($sformatf("frozen at %0d with a burst length of %0d after a re-arm past the limit", frozen_position,
+                     burst_length));
+
+    // The open entry is rewritten once, when its length reaches the limit
+    read_entry(8'(bursts - 1), entry);
+    if (entry !== {1'b1, 24'(LIMIT), 16'(LIMIT), first})
+      fail($sformatf("open burst entry %014h past the limit, expected %014h", entry,
+                     {1'b1, 24'(LIMIT), 16'(LIMIT), first}));
+
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+      $error("freeze decision bench found %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
