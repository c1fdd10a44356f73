// Testbench of the cluster with one burst that runs past the 65535 stop of its length.
`timescale 1ns/1ps

module long_burst_tb;

  // SIZES AND TIMES
  localparam int LIMIT = 65535;              // burst length where the count stops
  localparam int CLEAN = 5;                  // clean positions ahead of the long burst
  localparam int EXTRA = 32;                 // failed positions offered past the stop
  localparam int FAILED = LIMIT + EXTRA;
  localparam int SHORT_POSITIONS = 4;
  localparam int SHORT_FAILED = 2;           // the short stream's failed position
  localparam int SHORT_ERRORS = 3;
  localparam int EARLY_CHECK = 1000;         // failed positions decided before the mid-burst reads
  localparam int BEATS = 16;                 // LLR beats per position
  localparam int COLUMNS = 8;                // decision beats per position
  localparam int STEP = 32;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 24;
  localparam int DRAIN_CYCLES = 200;         // from the last decision to settled counters and entries
  localparam int STALL_CYCLES = 400;         // without a decision, once the input has paused
  localparam int RATE_FROM = 16;             // first position of the rate window
  localparam longint WATCHDOG_CYCLES = 2_400_000;
  localparam int ERROR_LIMIT = 20;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] OFFSET_ADDRESS = 16'h0008;
  localparam logic [15:0] COMMAND_ADDRESS = 16'h000C;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0010;
  localparam logic [15:0] FROZEN_POSITION_ADDRESS = 16'h0014;
  localparam logic [15:0] FREEZE_LENGTH_ADDRESS = 16'h0018;
  localparam logic [15:0] POSITIONS_ADDRESS = 16'h0020;
  localparam logic [15:0] FAILED_POSITIONS_ADDRESS = 16'h0024;
  localparam logic [15:0] BIT_ERRORS_ADDRESS = 16'h0028;
  localparam logic [15:0] BURSTS_ADDRESS = 16'h002C;
  localparam logic [15:0] BURST_RING_ADDRESS = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] REARM = 32'd2;
  localparam logic [31:0] CLEAR_COUNTERS = 32'd4;
  localparam logic [1:0] OKAY = 2'b00;

  // LLR VALUES
  localparam logic [4:0] ZERO_BIT = 5'b01111;   // +15
  localparam logic [4:0] ONE_BIT = 5'b10001;    // -15

  // SETTINGS
  // The fault run expects the open entry as it would be one failed position after the stop.
  bit fault;

  // CLOCK AND RESETS
  real period_ns;
  logic clk;
  longint cycle;
  logic rst_n;
  logic axi_rst_n;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial
    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic         llr_valid;
  logic         llr_ready;
  logic [159:0] llr_data;
  logic         llr_first;
  logic         llr_last;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         dec_last;
  logic         axi_clk_out;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

  ldpc_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_first     (llr_first),
    .llr_last      (llr_last),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  axi_lite_master axi (
    .clk     (clk),
    .aclk    (axi_clk_out),
    .aresetn (axi_rst_n),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  // VERDICT
  int errors;

  initial
    errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t bench: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + axi.errors;
  endfunction

  task automatic finish();
    int total;
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("testbench found %0d errors", total);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
      $error("testbench stopped by its watchdog");
      $finish;
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
      $error("testbench stopped after %0d errors", total_errors());
      $finish;
    end
  end

  // STIMULUS
  // Stream 0 is short, stream 1 holds the long burst. A failed position has
  // one to three LLRs of the wrong sign at coded bits spread over the position.
  function automatic int error_count(input int stream, input int position);
    if (stream == 0)
      return position == SHORT_FAILED ? SHORT_ERRORS : 0;
    if (position < CLEAN || position >= CLEAN + FAILED)
      return 0;
    return 1 + (position - CLEAN) % 3;
  endfunction

  function automatic int error_bit(input int position, input int number);
    return (37 * position + 171 * number) % 512;
  endfunction

  function automatic logic [159:0] beat_data(input int stream, input int position, input int beat);
    logic [159:0] data;
    int coded_bit;
    data = {32{ZERO_BIT}};
    for (int number = 0; number < error_count(stream, position); number++) begin
      coded_bit = error_bit(position, number);
      if (coded_bit / 32 == beat)
        data[5 * (coded_bit % 32) +: 5] = ONE_BIT;
    end
    return data;
  endfunction

  // With the offset at 15 every check message is 0, so each decision is the sign of its LLR.
  function automatic logic [63:0] column_decisions(input int stream, input int position, input int column);
    logic [63:0] bits;
    int coded_bit;
    bits = '0;
    for (int number = 0; number < error_count(stream, position); number++) begin
      coded_bit = error_bit(position, number);
      if (coded_bit / 64 == column)
        bits[coded_bit % 64] = 1'b1;
    end
    return bits;
  endfunction

  // Bit errors of the long burst's first count failed positions
  function automatic longint burst_errors(input int count);
    longint sum;
    sum = 0;
    for (int position = CLEAN; position < CLEAN + count; position++)
      sum += error_count(1, position);
    return sum;
  endfunction

  // LLR SOURCE
  // Offers positions source_position to source_limit - 1 of the stream at
  // full rate. source_last puts llr_last on the 16th beat of the last one.
  int stream;
  int source_position;
  int source_beat;
  int source_limit;
  bit source_last;

  initial begin
    stream = 0;
    source_position = 0;
    source_beat = 0;
    source_limit = 0;
    source_last = 1'b0;
    llr_valid = 1'b0;
    llr_data = '0;
    llr_first = 1'b0;
    llr_last = 1'b0;
  end

  always @(posedge clk) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      source_beat++;
      if (source_beat == BEATS) begin
        source_beat = 0;
        source_position++;
      end
    end
  end

  always @(negedge clk) begin
    if (source_position < source_limit) begin
      llr_valid <= 1'b1;
      llr_data <= beat_data(stream, source_position, source_beat);
      llr_first <= source_position == 0 && source_beat == 0;
      llr_last <= source_last && source_position == source_limit - 1 && source_beat == BEATS - 1;
    end else begin
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      llr_last <= 1'b0;
    end
  end

  // DECISIONS
  // Counts of the stream's decided positions, from the beats alone
  bit checking;
  int decided;
  int decided_failed;
  longint decided_errors;
  int column;
  int position_ones;
  longint last_decision_cycle;
  longint rate_first_cycle;
  longint rate_last_cycle;
  int rate_last_position;

  initial begin
    checking = 1'b0;
    column = 0;
    rate_first_cycle = -1;
    rate_last_cycle = -1;
    rate_last_position = 0;
    clear_decisions();
  end

  function automatic void clear_decisions();
    decided = 0;
    decided_failed = 0;
    decided_errors = 0;
    position_ones = 0;
    last_decision_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    logic [63:0] wanted;
    bit wanted_last;
    if (checking && dec_valid !== 1'b0) begin
      wanted = column_decisions(stream, decided, column);
      wanted_last = column == COLUMNS - 1 && source_last && decided == source_limit - 1;
      if (dec_valid !== 1'b1 || dec_data !== wanted || dec_last !== wanted_last)
        fail($sformatf("stream %0d position %0d column %0d: dec_valid %b dec_last %b dec_data %016h, expected %b %016h",
                       stream, decided, column, dec_valid, dec_last, dec_data, wanted_last, wanted));
      if (column == 0 && stream == 1 && decided == RATE_FROM)
        rate_first_cycle = cycle;
      if (column == 0 && stream == 1 && decided > RATE_FROM) begin
        rate_last_cycle = cycle;
        rate_last_position = decided;
      end
      last_decision_cycle = cycle;
      position_ones += $countones(dec_data);
      if (column == COLUMNS - 1) begin
        decided++;
        decided_errors += position_ones;
        if (position_ones > 0)
          decided_failed++;
        position_ones = 0;
        column = 0;
      end else begin
        column++;
      end
    end
  end

  // DRIVE POINTS
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic power_on();
    $assertoff;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES + 4);
    $asserton;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    checking = 1'b1;
  endtask

  // REGISTER ACCESS
  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi.read(address, data, response, done);
    if (!done || response !== OKAY)
      fail($sformatf("read of %s: done %0d response %0d", name, done, response));
    else if (data !== value)
      fail($sformatf("%s is %08h, expected %08h", name, data, value));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    axi.expect_write(address, data, strobe, OKAY);
  endtask

  task automatic expect_counters(input int positions, input int failed, input longint bit_errors, input int bursts);
    expect_register(POSITIONS_ADDRESS, 32'(positions), "POSITIONS");
    expect_register(FAILED_POSITIONS_ADDRESS, 32'(failed), "FAILED_POSITIONS");
    expect_register(BIT_ERRORS_ADDRESS, 32'(bit_errors), "BIT_ERRORS");
    expect_register(BURSTS_ADDRESS, 32'(bursts), "BURSTS");
  endtask

  // The LO read takes the whole entry, and the HI read returns its snapshot.
  task automatic expect_entry(input int index, input logic [63:0] value, input string name);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response;
    bit low_done;
    bit high_done;
    axi.read(BURST_RING_ADDRESS + 16'(8 * index), low, response, low_done);
    axi.read(BURST_RING_ADDRESS + 16'(8 * index) + 16'd4, high, response, high_done);
    if (!low_done || !high_done)
      fail($sformatf("read of burst entry %0d cut off", index));
    else if ({high, low} !== value)
      fail($sformatf("%s is %016h, expected %016h", name, {high, low}, value));
  endtask

  function automatic logic [63:0] entry_of(input bit open, input longint bit_errors, input int length,
                                           input int first);
    return {7'd0, open, 24'(bit_errors), 16'(length), 16'(first)};
  endfunction

  // STREAMS
  task automatic start_stream(input int number, input int positions, input bit last);
    stream = number;
    clear_decisions();
    source_beat = 0;
    source_position = 0;
    source_last = last;
    source_limit = positions;
  endtask

  task automatic wait_for_decisions(input int positions);
    while (decided < positions)
      wait_cycles(1);
    wait_cycles(DRAIN_CYCLES);
  endtask

  // The newest positions of a paused stream stay in the chain.
  task automatic wait_for_stall();
    while (source_position < source_limit || cycle - last_decision_cycle < longint'(STALL_CYCLES))
      wait_cycles(1);
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] wanted;
    real rate;
    fault = $test$plusargs("fault");
    $display("NOTE long burst of %0d failed positions, clk period %0.3f ns%s", FAILED, period_ns,
             fault ? ", fault run" : "");
    power_on();

    // RESET VALUES
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(CONTROL_ADDRESS, 32'd1, "CONTROL after power-up");
    expect_register(OFFSET_ADDRESS, 32'd1, "OFFSET after power-up");
    expect_register(FREEZE_LENGTH_ADDRESS, 32'd0, "FREEZE_LENGTH after power-up");
    expect_register(STATUS_ADDRESS, 32'd0, "STATUS after power-up");
    expect_counters(0, 0, 0, 0);
    write_register(OFFSET_ADDRESS, 32'd15, 4'hF);
    expect_register(OFFSET_ADDRESS, 32'd15, "OFFSET");

    // SHORT STREAM
    // FREEZE_LENGTH at its reset value freezes the rings on the first failed position.
    start_stream(0, SHORT_POSITIONS, 1'b1);
    wait_for_decisions(SHORT_POSITIONS);
    expect_counters(SHORT_POSITIONS, 1, SHORT_ERRORS, 1);
    expect_register(STATUS_ADDRESS, 32'h1, "STATUS after the short stream");
    expect_register(FROZEN_POSITION_ADDRESS, 32'(SHORT_FAILED), "FROZEN_POSITION after the short stream");
    expect_entry(0, entry_of(1'b0, SHORT_ERRORS, 1, SHORT_FAILED), "burst entry 0 after the short stream");

    // Re-arm, clear and the highest threshold, between streams
    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS | REARM, 4'hF);
    write_register(FREEZE_LENGTH_ADDRESS, 32'hFFFF_FFFF, 4'b0011);
    expect_register(FREEZE_LENGTH_ADDRESS, 32'h0000_FFFF, "FREEZE_LENGTH");
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after a re-arm");
    expect_register(FROZEN_POSITION_ADDRESS, 32'(SHORT_FAILED), "FROZEN_POSITION after a re-arm");
    expect_counters(0, 0, 0, 0);

    // LONG BURST
    start_stream(1, CLEAN + FAILED, 1'b0);
    while (decided_failed < EARLY_CHECK)
      wait_cycles(1);
    expect_register(STATUS_ADDRESS, 32'h2, "STATUS inside the burst");
    expect_register(FROZEN_POSITION_ADDRESS, 32'(SHORT_FAILED), "FROZEN_POSITION inside the burst");
    expect_entry(0, entry_of(1'b1, error_count(1, CLEAN), 1, CLEAN), "burst entry 0 inside the burst");

    // The input pauses with the burst past its stop. The entry must still be
    // the one written when the length reached its stop.
    wait_for_stall();
    rate = real'(rate_last_cycle - rate_first_cycle) / real'(rate_last_position - RATE_FROM);
    $display("NOTE %0d positions decided before the pause, %0.3f cycles per position", decided, rate);
    if (rate > real'(STEP))
      fail($sformatf("%0.3f cycles per position over %0d positions", rate, rate_last_position - RATE_FROM));
    if (decided_failed <= LIMIT)
      fail($sformatf("only %0d failed positions decided before the pause", decided_failed));
    if (decided_failed != decided - CLEAN || decided_errors != burst_errors(decided_failed))
      fail($sformatf("decisions of %0d failed positions carry %0d bit errors", decided_failed, decided_errors));
    expect_counters(decided, decided_failed, decided_errors, 1);
    expect_register(STATUS_ADDRESS, 32'h3, "STATUS in the pause");
    expect_register(FROZEN_POSITION_ADDRESS, 32'((CLEAN + LIMIT - 1) % 65536), "FROZEN_POSITION in the pause");
    wanted = entry_of(1'b1, burst_errors(fault ? LIMIT + 1 : LIMIT), LIMIT, CLEAN);
    expect_entry(0, wanted, "open burst entry in the pause");

    // A clean last position ends the burst and the stream.
    source_last = 1'b1;
    source_limit = CLEAN + FAILED + 1;
    wait_for_decisions(CLEAN + FAILED + 1);
    expect_counters(CLEAN + FAILED + 1, FAILED, burst_errors(FAILED), 1);
    expect_register(STATUS_ADDRESS, 32'h1, "STATUS after the stream");
    expect_register(FROZEN_POSITION_ADDRESS, 32'((CLEAN + LIMIT - 1) % 65536), "FROZEN_POSITION after the stream");
    expect_entry(0, entry_of(1'b0, burst_errors(FAILED), LIMIT, CLEAN), "burst entry after the stream");
    finish();
  end

endmodule
