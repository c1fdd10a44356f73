module ldpc_cluster_tb;

  // SIZES AND TIMES
  localparam int ENGINES = 4;
  localparam int RING_ENTRIES = 256;
  localparam int MAX_BURSTS = 4096;
  localparam int RESET_CYCLES = 16;          // minimum length of either reset
  localparam int CORE_ENTRY = 3;             // from rst_n falling to the core in reset
  localparam int SETTLE_CYCLES = 24;         // from a reset's release to a working design
  localparam int DRAIN_CYCLES = 200;         // from the last decision to settled counters and bursts
  localparam int ENTRY_WRITE_CYCLES = 16;    // from a position's last beat to its burst entry
  localparam int WATCHDOG_CYCLES = 200_000;
  localparam int ERROR_LIMIT = 40;
  localparam int REPLAYS = 44;               // passes that take the burst pointer past 128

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
  localparam logic [15:0] ENGINE_RING_ADDRESS = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] FREEZE = 32'd1;
  localparam logic [31:0] REARM = 32'd2;
  localparam logic [31:0] CLEAR_COUNTERS = 32'd4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  initial begin
    cycle = 0;
    test_mode = 1'b0;
  end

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
  logic         test_mode;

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
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // BENCH PARTS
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

  llr_driver llr (
    .clk       (clk),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_first (llr_first),
    .llr_last  (llr_last)
  );

  decision_monitor monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_last  (dec_last)
  );

  protocol_checker protocol (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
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
    return errors + axi.errors + monitor.errors + protocol.errors;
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
    if (cycle == longint'(WATCHDOG_CYCLES)) begin
      $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
      $finish;
    end
  end

  // CASE FILES
  string case_name;
  logic [31:0] config_words [0:2];           // offset, freeze_on_failure, freeze_length
  logic [31:0] counter_words [0:5];          // positions, failed, bit errors, bursts, frozen, frozen position
  logic [63:0] burst_words [0:MAX_BURSTS-1];
  logic [35:0] ring_words [0:ENGINES*RING_ENTRIES-1];
  logic [31:0] count_words [0:7];            // LLR beats, decision beats, bursts, hand-offs per link
  int beat_count;
  int decision_count;
  int burst_count;

  task automatic load_case(input string name);
    string directory;
    case_name = name;
    directory = {"tests/cases/", name};
    for (int i = 0; i < 8; i++)
      count_words[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "/count.hex"}, count_words);
    config_words[2] = '0;
    $readmemh({directory, "/config.hex"}, config_words);
    $readmemh({directory, "/counters.hex"}, counter_words);
    for (int i = 0; i < MAX_BURSTS; i++)
      burst_words[i] = '0;
    if (count_words[2] > 0 && count_words[2] != 32'hFFFF_FFFF)
      $readmemh({directory, "/bursts.hex"}, burst_words);
    for (int i = 0; i < ENGINES * RING_ENTRIES; i++)
      ring_words[i] = '0;
    $readmemh({directory, "/rings.hex"}, ring_words);
    if (count_words[0] == 32'hFFFF_FFFF || count_words[1] == 32'hFFFF_FFFF || count_words[2] > MAX_BURSTS) begin
      fail($sformatf("case %s has no readable count.hex", name));
      finish();
    end
    beat_count = int'(count_words[0]);
    decision_count = int'(count_words[1]);
    burst_count = int'(count_words[2]);
    llr.load(directory, beat_count);
    monitor.load(directory, decision_count);
    check_case();
    $display("NOTE case %s: %0d LLR beats, %0d decision beats, %0d bursts, offset %0d", name, beat_count,
             decision_count, burst_count, config_words[0]);
  endtask

  // Line of another case's count.hex
  function automatic logic [31:0] count_of(input string name, input int line);
    logic [31:0] words [0:7];
    for (int i = 0; i < 8; i++)
      words[i] = '0;
    $readmemh({"tests/cases/", name, "/count.hex"}, words);
    return words[line];
  endfunction

  // The model's counters must follow from its own decisions.
  task automatic check_case();
    int positions;
    int failed;
    longint bits;
    int ones;
    positions = decision_count / 8;
    failed = 0;
    bits = 0;
    if (decision_count % 8 != 0)
      fail($sformatf("case %s has %0d decision beats, not whole positions", case_name, decision_count));
    for (int p = 0; p < positions; p++) begin
      ones = 0;
      for (int j = 0; j < 8; j++)
        ones += $countones(monitor.expected[8 * p + j][63:0]);
      bits += ones;
      if (ones > 0)
        failed++;
    end
    if (counter_words[0] != 32'(positions) || counter_words[1] != 32'(failed) || counter_words[2] != 32'(bits)
        || counter_words[3] != 32'(burst_count))
      fail($sformatf("case %s: counters %0d %0d %0d %0d do not follow from its decisions (%0d %0d %0d, %0d bursts)",
                     case_name, counter_words[0], counter_words[1], counter_words[2], counter_words[3], positions,
                     failed, bits, burst_count));
  endtask

  // STATUS[1] after the first beats of the stimulus have been taken
  function automatic bit stream_open_after(input int beats);
    bit open;
    open = 1'b0;
    for (int i = 0; i < beats && i < beat_count; i++) begin
      if (llr.stimulus[i][164])
        open = 1'b1;
      if (llr.stimulus[i][160])
        open = 1'b0;
    end
    return open;
  endfunction

  // Index of the last position of the last stream
  function automatic int last_position_index();
    int index;
    int in_position;
    index = -1;
    in_position = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (llr.stimulus[i][164]) begin
        index = -1;
        in_position = 0;
      end
      in_position++;
      if (in_position == 16) begin
        index++;
        in_position = 0;
      end
    end
    return index;
  endfunction

  // DRIVE POINTS
  // Every bench input changes on a falling clk edge.
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
    @(negedge clk);
  endtask

  // Assertions stay off until the power-on reset has reached every register,
  // because a random start state can break them before that.
  task automatic power_on();
    $assertoff;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES + 4);
    $asserton;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic core_reset_for(input int cycles);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // Releases axi_rst_n after a clk edge of the given parity, unless it is
  // negative, by choosing the cycle in which it falls.
  task automatic axi_reset_for(input int cycles, input int parity);
    if (parity >= 0)
      while ((cycle + longint'(cycles)) % 2 != longint'(parity))
        wait_cycles(1);
    axi_rst_n = 1'b0;
    wait_cycles(cycles);
    axi_rst_n = 1'b1;
  endtask

  task automatic both_reset_for(input int cycles);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // Kinds: 0 core, 1 AXI, 2 both
  task automatic reset_of_kind(input int kind, input int parity);
    case (kind)
      0: core_reset_for(RESET_CYCLES);
      1: axi_reset_for(RESET_CYCLES, parity);
      default: both_reset_for(RESET_CYCLES);
    endcase
  endtask

  // REGISTER ACCESS
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi.read(address, data, response, done);
    if (!done || response !== OKAY)
      fail($sformatf("read of %04h: done %0d response %0d", address, done, response));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    axi.expect_write(address, data, 4'hF, OKAY);
  endtask

  task automatic configure();
    write_register(OFFSET_ADDRESS, config_words[0]);
    write_register(CONTROL_ADDRESS, config_words[1]);
  endtask

  task automatic expect_frozen(input bit frozen, input string when);
    logic [31:0] value;
    read_register(STATUS_ADDRESS, value);
    if (value[0] !== frozen)
      fail($sformatf("STATUS frozen is %b %s", value[0], when));
  endtask

  task automatic expect_frozen_position(input int position, input string when);
    logic [31:0] value;
    read_register(FROZEN_POSITION_ADDRESS, value);
    if (value !== 32'(position[15:0]))
      fail($sformatf("FROZEN_POSITION is %0d %s, expected %0d", value, when, position[15:0]));
  endtask

  // A core address right after a core reset answers SLVERR or its reset value.
  task automatic read_after_core_reset(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi.read(address, data, response, done);
    if (!done || !(response === SLVERR || response === OKAY) || data !== '0)
      fail($sformatf("read of %04h after a core reset: done %0d response %0d data %08h", address, done,
                     response, data));
  endtask

  function automatic logic [15:0] engine_ring_address(input int engine, input int entry);
    return ENGINE_RING_ADDRESS + 16'(engine * 'h400) + 16'(4 * entry);
  endfunction

  function automatic logic [15:0] burst_address(input int index);
    return BURST_RING_ADDRESS + 16'(8 * (index % RING_ENTRIES));
  endfunction

  task automatic read_burst(input int index, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    read_register(burst_address(index), low);
    read_register(burst_address(index) + 16'd4, high);
    entry = {high, low};
  endtask

  // STREAMS
  task automatic wait_for_decisions();
    int waited;
    waited = 0;
    while (monitor.received < monitor.expected_count && waited < 20_000 + 64 * monitor.expected_count) begin
      wait_cycles(1);
      waited++;
    end
    if (monitor.received < monitor.expected_count)
      fail($sformatf("case %s: %0d of %0d decision beats after %0d cycles", case_name, monitor.received,
                     monitor.expected_count, waited));
    wait_cycles(DRAIN_CYCLES);
  endtask

  // Reads STATUS in mid-stream, while no beat with a flag is taken.
  task automatic check_stream_open();
    logic [31:0] value;
    int sent_before;
    int sent_after;
    wait_cycles(1);
    while (llr.sent < beat_count / 2 && llr.busy)
      wait_cycles(1);
    sent_before = llr.sent;
    read_register(STATUS_ADDRESS, value);
    sent_after = llr.sent;
    if (stream_open_after(sent_before) == stream_open_after(sent_after + 1)
        && value[1] !== stream_open_after(sent_before))
      fail($sformatf("STATUS stream open is %b after beat %0d", value[1], sent_before));
  endtask

  task automatic run_stream();
    fork
      llr.play(0, beat_count);
      check_stream_open();
    join
    wait_for_decisions();
  endtask

  task automatic check_counters();
    logic [31:0] value;
    string names [0:3];
    names[0] = "POSITIONS";
    names[1] = "FAILED_POSITIONS";
    names[2] = "BIT_ERRORS";
    names[3] = "BURSTS";
    for (int i = 0; i < 4; i++) begin
      read_register(POSITIONS_ADDRESS + 16'(4 * i), value);
      if (value !== counter_words[i])
        fail($sformatf("case %s: %s is %0d, the model has %0d", case_name, names[i], value, counter_words[i]));
    end
    read_register(STATUS_ADDRESS, value);
    if (value !== {30'd0, stream_open_after(beat_count), counter_words[4][0]})
      fail($sformatf("case %s: STATUS is %08h, expected frozen %b and stream open %b", case_name, value,
                     counter_words[4][0], stream_open_after(beat_count)));
    if (counter_words[4][0])
      expect_frozen_position(int'(counter_words[5]), {"in case ", case_name});

    // The bench's own count from the beats
    if (monitor.positions != int'(counter_words[0]) || monitor.failed_positions != int'(counter_words[1])
        || monitor.bit_errors != longint'(counter_words[2]) || monitor.bursts != int'(counter_words[3]))
      fail($sformatf("case %s: beats on dec_* count %0d positions, %0d failed, %0d bit errors, %0d bursts",
                     case_name, monitor.positions, monitor.failed_positions, monitor.bit_errors, monitor.bursts));
  endtask

  task automatic check_bursts();
    logic [63:0] entry;
    int first;
    first = burst_count > RING_ENTRIES ? burst_count - RING_ENTRIES : 0;
    for (int i = first; i < burst_count; i++) begin
      read_burst(i, entry);
      if (entry !== burst_words[i])
        fail($sformatf("case %s: burst %0d is %016h, the model has %016h", case_name, i, entry, burst_words[i]));
    end
  endtask

  task automatic check_rings();
    logic [31:0] value;
    int checked;
    checked = 0;
    for (int k = 0; k < ENGINES; k++) begin
      for (int i = 0; i < RING_ENTRIES; i++) begin
        if (ring_words[RING_ENTRIES * k + i][32]) begin
          read_register(engine_ring_address(k, i), value);
          checked++;
          if (value !== ring_words[RING_ENTRIES * k + i][31:0])
            fail($sformatf("case %s: engine %0d ring entry %0d is %08h, the model has %08h", case_name, k, i,
                           value, ring_words[RING_ENTRIES * k + i][31:0]));
        end
      end
    end
    $display("NOTE case %s: %0d ring entries compared", case_name, checked);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure();
    run_stream();
    check_counters();
    check_bursts();
  endtask

  // Also gives the cycles from the first beat offered to the first decision beat.
  task automatic run_timed_case(input string name, output int latency);
    longint offered;
    load_case(name);
    configure();
    offered = cycle + 1;
    run_stream();
    latency = int'(monitor.starts[0] - offered);
    check_counters();
    check_bursts();
  endtask

  // Plays the loaded case in the background until some positions are decided.
  task automatic start_traffic(input int positions);
    fork
      llr.play(0, beat_count);
    join_none
    while (monitor.positions < positions)
      wait_cycles(1);
  endtask

  task automatic stop_traffic();
    llr.stop_request = 1'b1;
    while (llr.busy)
      wait_cycles(1);
    llr.stop_request = 1'b0;
  endtask

  // Waits for the first burst that the model gives three positions or more,
  // and for its entry to be written at its first position.
  task automatic wait_for_open_burst(output int index);
    index = -1;
    while (index < 0 && monitor.received < decision_count) begin
      wait_cycles(1);
      if (monitor.burst_open && monitor.bursts > 0 && burst_words[monitor.bursts - 1][31:16] >= 16'd3) begin
        index = monitor.bursts - 1;
        wait_cycles(ENTRY_WRITE_CYCLES);
      end
    end
  endtask

  // An open burst's entry as written at its first position
  function automatic logic [63:0] open_entry(input int index);
    return {7'd0, 1'b1, 24'(monitor.burst_first_errors), 16'd1, burst_words[index][15:0]};
  endfunction

  // TESTS
  // Reads POSITIONS and the newest ring entries while positions are decided.
  // A count includes a position within ENTRY_WRITE_CYCLES of its last beat,
  // and every engine has written a position's entry before it is decided.
  task automatic read_during_stream();
    int decided;
    int position;
    logic [31:0] value;
    logic [35:0] wanted;
    while (monitor.received < decision_count) begin
      decided = monitor.positions;
      wait_cycles(ENTRY_WRITE_CYCLES);
      read_register(POSITIONS_ADDRESS, value);
      if (value < 32'(decided) || value > 32'(monitor.positions))
        fail($sformatf("POSITIONS read %0d while %0d to %0d positions were decided", value, decided,
                       monitor.positions));
      if (decided > 0) begin
        position = decided - 1;
        wanted = ring_words[RING_ENTRIES * (position % ENGINES) + position % RING_ENTRIES];
        read_register(engine_ring_address(position % ENGINES, position % RING_ENTRIES), value);
        if (wanted[32] && value !== wanted[31:0])
          fail($sformatf("engine %0d ring entry %0d reads %08h in mid-stream, the model has %08h",
                         position % ENGINES, position % RING_ENTRIES, value, wanted[31:0]));
      end
    end
  endtask

  task automatic test_workload();
    int window;
    real rate;
    load_case("workload");
    configure();
    fork
      run_stream();
      read_during_stream();
    join
    window = monitor.positions - 16;
    if (window < 64) begin
      fail($sformatf("workload has %0d positions, too few for a window of 64", monitor.positions));
    end else begin
      rate = monitor.rate(8, window);
      $display("FIGURE cycles_per_position %0.3f", rate);
      $display("FIGURE workload_start_ns %0.1f", (real'(monitor.starts[8]) + 0.5) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", (real'(monitor.starts[8 + window]) + 0.5) * period_ns);
      if (rate > 32.0)
        fail($sformatf("%0.3f cycles per position over %0d positions, the specification allows 32", rate, window));
    end
    check_counters();
    check_bursts();
    check_rings();
  endtask

  task automatic test_gaps();
    int short_gaps;
    int long_gaps;
    load_case("gaps");
    short_gaps = 0;
    long_gaps = 0;
    for (int i = 1; i < beat_count; i++) begin
      if (llr.gap_of(i) >= 1 && llr.gap_of(i) <= 8)
        short_gaps++;
      if (llr.gap_of(i) >= 32 && llr.gap_of(i) <= 64)
        long_gaps++;
    end
    if (short_gaps == 0 || long_gaps == 0)
      fail($sformatf("case gaps has %0d gaps of 1 to 8 cycles and %0d of 32 to 64", short_gaps, long_gaps));
    configure();
    run_stream();
    check_counters();
    check_bursts();
  endtask

  task automatic test_restart();
    int restarts;
    int mid_position;
    int in_position;
    load_case("restart");
    restarts = 0;
    mid_position = 0;
    in_position = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (llr.stimulus[i][164] && i > 0) begin
        restarts++;
        if (in_position != 0)
          mid_position++;
        in_position = 0;
      end
      in_position = (in_position + 1) % 16;
    end
    if (restarts < 2 || mid_position < 1)
      fail($sformatf("case restart has %0d restarts, %0d of them mid-position", restarts, mid_position));
    configure();
    run_stream();
    check_counters();
    check_bursts();

    // Beats outside a stream, early ends, and a last stream left open, which
    // keeps its newest positions in the chain
    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS);
    load_case("early_end");
    configure();
    run_stream();
    check_counters();
    check_bursts();
  endtask

  task automatic test_leftover();
    logic [63:0] entry;
    run_case("leftover");
    if (counter_words[1] != 1 || burst_count != 1)
      fail($sformatf("case leftover has %0d failed positions and %0d bursts", counter_words[1], burst_count));
    read_burst(0, entry);
    if (entry[31:16] !== 16'd1 || entry[56] !== 1'b0)
      fail($sformatf("a leftover error gave burst entry %016h, not one closed burst of length 1", entry));
  endtask

  // Reads an entry while its burst is open. The HI half must then come from
  // the LO read's snapshot even after the burst has ended and been rewritten.
  task automatic read_open_burst();
    int index;
    int bursts;
    logic [31:0] high;
    logic [63:0] entry;
    logic [63:0] wanted;
    wait_for_open_burst(index);
    if (index < 0) begin
      fail("no burst of three positions or more to read while open");
      return;
    end
    bursts = monitor.bursts;
    wanted = open_entry(index);
    read_burst(index, entry);
    if (entry !== wanted)
      fail($sformatf("open burst %0d reads %016h, expected %016h", index, entry, wanted));
    if (!monitor.burst_open || monitor.bursts != bursts)
      fail("the burst ended before its entry was read");
    while (monitor.burst_open && monitor.bursts == bursts)
      wait_cycles(1);
    wait_cycles(DRAIN_CYCLES);
    read_register(burst_address(index) + 16'd4, high);
    if (high !== wanted[63:32])
      fail($sformatf("burst %0d HI after its rewrite reads %08h, expected %08h from the snapshot", index, high,
                     wanted[63:32]));
  endtask

  task automatic test_burst_end();
    logic [31:0] value;
    logic [63:0] entry;
    logic [31:0] pass_counters [0:5];
    logic [63:0] pass_bursts [0:2];
    int total;
    load_case("burst_end");
    if (burst_count < 2)
      fail($sformatf("case burst_end has %0d bursts", burst_count));
    configure();
    fork
      run_stream();
      read_open_burst();
    join
    check_counters();
    check_bursts();

    // Passes of burst_end and leftover, three bursts each, until entries
    // that differ have used every bit of the ring's address
    for (int i = 0; i < 6; i++)
      pass_counters[i] = '0;
    $readmemh("tests/cases/leftover/counters.hex", pass_counters);
    $readmemh("tests/cases/leftover/bursts.hex", pass_bursts, 2, 2);
    pass_bursts[0] = burst_words[0];
    pass_bursts[1] = burst_words[1];
    if (burst_count != 2 || pass_counters[3] != 1)
      fail("burst_end and leftover do not give three bursts a pass");
    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS);
    write_register(CONTROL_ADDRESS, 32'd0);
    llr.append("tests/cases/leftover", int'(count_of("leftover", 0)));
    monitor.load({"tests/cases/", case_name}, decision_count);
    monitor.append("tests/cases/leftover", int'(count_of("leftover", 1)));
    monitor.expect_passes(REPLAYS);
    for (int pass = 0; pass < REPLAYS; pass++)
      llr.play(0, llr.beat_count);
    wait_for_decisions();
    for (int i = 0; i < 4; i++) begin
      read_register(POSITIONS_ADDRESS + 16'(4 * i), value);
      if (value !== REPLAYS * (counter_words[i] + pass_counters[i]))
        fail($sformatf("counter %04h is %0d after %0d passes, expected %0d", POSITIONS_ADDRESS + 16'(4 * i), value,
                       REPLAYS, REPLAYS * (counter_words[i] + pass_counters[i])));
    end
    total = 3 * REPLAYS;
    for (int i = total > RING_ENTRIES ? total - RING_ENTRIES : 0; i < total; i++) begin
      read_burst(i, entry);
      if (entry !== pass_bursts[i % 3])
        fail($sformatf("burst %0d is %016h after %0d passes, the model has %016h", i, entry, REPLAYS,
                       pass_bursts[i % 3]));
    end
  endtask

  task automatic test_freeze();
    int last;
    load_case("freeze");
    if (config_words[1] != 1 || counter_words[4] != 1)
      fail("case freeze does not freeze on failure");
    configure();
    run_stream();
    check_counters();
    check_bursts();
    check_rings();
    last = last_position_index();

    // Commands
    write_register(COMMAND_ADDRESS, FREEZE);
    expect_frozen_position(int'(counter_words[5]), "after a freeze command while frozen");
    write_register(COMMAND_ADDRESS, REARM | FREEZE);
    expect_frozen(1'b1, "after re-arm and freeze together");
    expect_frozen_position(last, "after re-arm and freeze together");
    write_register(COMMAND_ADDRESS, REARM);
    expect_frozen(1'b0, "after a re-arm");
    expect_frozen_position(last, "after a re-arm");
    write_register(COMMAND_ADDRESS, FREEZE);
    expect_frozen(1'b1, "after a freeze command");
    write_register(COMMAND_ADDRESS, REARM);

    // Cleared counters, then the same stream again
    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS);
    for (int i = 0; i < 4; i++)
      axi.expect_read(POSITIONS_ADDRESS + 16'(4 * i), 32'd0, '1, OKAY);
    monitor.load({"tests/cases/", case_name}, decision_count);
    llr.sent = 0;
    run_stream();
    check_counters();
    check_bursts();
    check_rings();

    // Once more without freezing, so that every ring entry is written. Each
    // entry must hold the last position of the stream at its address.
    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS | REARM);
    write_register(CONTROL_ADDRESS, 32'd0);
    monitor.load({"tests/cases/", case_name}, decision_count);
    llr.sent = 0;
    play_with_ring_reads();
    counter_words[4] = '0;
    check_counters();
    check_bursts();
    check_full_rings(decision_count / 8);

    // The same pass one cycle later, so that the steps take the other phase
    // of axi_clk
    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS);
    monitor.load({"tests/cases/", case_name}, decision_count);
    llr.sent = 0;
    wait_cycles(1);
    play_with_ring_reads();
    check_counters();
    check_bursts();
  endtask

  // Plays the loaded case at full rate and reads entry 8 of each engine's
  // ring at every even cycle of the step in turn, so that some read meets
  // the ring's write. Every read must give the entry of position 8.
  task automatic play_with_ring_reads();
    fork
      llr.play(0, beat_count);
      sweep_ring_reads(8);
    join
    wait_for_decisions();
  endtask

  task automatic sweep_ring_reads(input int entry);
    logic [31:0] first;
    logic [31:0] value;
    longint step_base;
    while (monitor.positions <= entry)
      wait_cycles(1);
    step_base = monitor.starts[0];
    for (int k = 0; k < ENGINES; k++) begin
      read_register(engine_ring_address(k, entry), first);
      if (first[15:0] !== 16'(entry))
        fail($sformatf("engine %0d ring entry %0d reads %08h", k, entry, first));
      for (int phase = 0; phase < 32; phase += 2) begin
        while ((cycle - step_base) % 32 != longint'(phase))
          wait_cycles(1);
        read_register(engine_ring_address(k, entry), value);
        if (value !== first)
          fail($sformatf("engine %0d ring entry %0d reads %08h at cycle %0d of the step, before that %08h", k,
                         entry, value, phase, first));
      end
    end
    if (llr.sent >= beat_count)
      fail("the ring reads outlasted the stream");
  endtask

  task automatic check_full_rings(input int positions);
    logic [31:0] value;
    logic [35:0] wanted;
    int position;
    for (int k = 0; k < ENGINES; k++) begin
      for (int i = 0; i < RING_ENTRIES && i < positions; i++) begin
        position = i + RING_ENTRIES * ((positions - 1 - i) / RING_ENTRIES);
        wanted = ring_words[RING_ENTRIES * k + i];
        read_register(engine_ring_address(k, i), value);
        if (value[15:0] !== 16'(position) || value[31:25] !== '0 || value[24:16] > 9'd256)
          fail($sformatf("engine %0d ring entry %0d is %08h, expected an entry of position %0d", k, i, value,
                         position));
        else if (wanted[32] && wanted[15:0] == 16'(position) && value !== wanted[31:0])
          fail($sformatf("engine %0d ring entry %0d is %08h, the model has %08h", k, i, value, wanted[31:0]));
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int index;
    int entry;
    int latency;
    int limit;
    longint started;
    logic [31:0] wanted;
    logic [63:0] open;
    logic [63:0] value;
    int reference;
    int delay;

    // Decision latency of a stream that follows a drained one
    run_case("short");
    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS);
    run_timed_case("short", reference);

    // Core reset in mid-traffic while a burst is open, with a core read in
    // the first cycle after it. Beats without llr_first are offered through
    // the reset, and those taken after it are outside any stream.
    load_case("burst_end");
    configure();
    fork
      llr.play(0, beat_count);
    join_none
    wait_for_open_burst(index);
    if (index < 0)
      fail("no burst of three positions or more to reset while open");
    open = open_entry(index);
    stop_traffic();
    limit = llr.next_first(1);
    if (limit > 49)
      limit = 49;
    fork
      begin
        core_reset_for(RESET_CYCLES);
        read_after_core_reset(POSITIONS_ADDRESS);
      end
      begin
        wait_cycles(CORE_ENTRY);
        monitor.expect_nothing();
      end
      llr.play(1, limit);
    join
    wait_cycles(SETTLE_CYCLES);
    read_burst(index, value);
    if (value !== open)
      fail($sformatf("open burst %0d reads %016h after a core reset, expected %016h", index, value, open));
    axi.expect_read(STATUS_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_read(BURSTS_ADDRESS, 32'd0, '1, OKAY);

    // Core addresses answer at once during a core reset, except a HI read
    // found in the snapshot.
    read_register(burst_address(index), data);
    fork
      core_reset_for(4 * RESET_CYCLES);
      begin
        wait_cycles(CORE_ENTRY + 2);
        axi.expect_read(POSITIONS_ADDRESS, '0, '1, SLVERR);
        if (axi.latency > 4)
          fail($sformatf("SLVERR during a core reset after %0d axi_clk cycles", axi.latency));
        axi.expect_write(COMMAND_ADDRESS, FREEZE, 4'hF, SLVERR);
        axi.expect_read(burst_address(index) + 16'd4, open[63:32], '1, OKAY);
        axi.expect_read(burst_address(index + 1) + 16'd4, '0, '1, SLVERR);
        axi.expect_read(ID_ADDRESS, ID_VALUE, '1, OKAY);
        axi.expect_read(OFFSET_ADDRESS, config_words[0], '1, OKAY);
      end
    join
    wait_cycles(SETTLE_CYCLES);
    expect_frozen(1'b0, "after a freeze command during a core reset");

    // Ring read latency from an entry written before the resets
    entry = 1;
    started = cycle;
    read_register(engine_ring_address(0, entry), wanted);
    latency = int'(cycle - started);
    if (wanted[15:0] !== 16'(entry) || wanted[31:25] !== '0)
      fail($sformatf("engine 0 ring entry %0d holds %08h", entry, wanted));

    // Core reset started in every cycle of a ring read
    for (int delay = 0; delay <= latency + 2; delay++) begin
      fork
        begin
          axi.read(engine_ring_address(0, entry), data, response, done);
          if (!done || !(response === SLVERR && data === '0 || response === OKAY && data === wanted))
            fail($sformatf("ring read cut by a core reset after %0d cycles: response %0d data %08h", delay,
                           response, data));
        end
        begin
          wait_cycles(delay);
          core_reset_for(RESET_CYCLES);
        end
      join
      read_after_core_reset(BIT_ERRORS_ADDRESS);
      wait_cycles(SETTLE_CYCLES);
    end

    // A core reset while a stream is fed, then the stream again. It decodes
    // as the model does, and as soon as after a drained stream, because the
    // reset empties the chain.
    load_case("short");
    fork
      llr.play(0, beat_count);
    join_none
    while (llr.sent < 64)
      wait_cycles(1);
    stop_traffic();
    monitor.expect_nothing();
    core_reset_for(RESET_CYCLES);
    wait_cycles(SETTLE_CYCLES);
    run_timed_case("short", delay);
    check_rings();
    $display("NOTE first decision %0d cycles after the first beat, %0d after a drained stream", delay, reference);
    if (delay != reference)
      fail($sformatf("first decision %0d cycles after the first beat following a core reset, %0d after a drained stream",
                     delay, reference));
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int released;
    load_case("leftover");
    if (config_words[0] != 1 || config_words[1] != 1)
      fail("case leftover does not use the reset values of OFFSET and CONTROL");
    configure();
    start_traffic(4);

    // Released on an odd cycle, with a ring read cut off
    fork
      axi.read(engine_ring_address(0, 0), data, response, done);
      begin
        wait_cycles(3);
        axi_reset_for(RESET_CYCLES, 1);
      end
    join
    released = axi.aclk_count;
    axi.expect_read(OFFSET_ADDRESS, 32'd1, '1, OKAY);
    if (axi.address_cycle - released > 8)
      fail($sformatf("a read offered at the AXI reset's release was taken after %0d axi_clk cycles",
                     axi.address_cycle - released));
    axi.expect_read(CONTROL_ADDRESS, 32'd1, '1, OKAY);
    axi.expect_read(ID_ADDRESS, ID_VALUE, '1, OKAY);
    while (monitor.positions < 12)
      wait_cycles(1);

    // Released on an even cycle, with a write cut off and a read offered
    // through the reset
    fork
      axi.write(CONTROL_ADDRESS, 32'd1, 4'hF, 0, 0, response, done);
      begin
        wait_cycles(1);
        axi_reset_for(RESET_CYCLES, 0);
      end
      begin
        wait_cycles(8);
        axi.hold_in_reset = 1'b1;
        axi.expect_read(ID_ADDRESS, ID_VALUE, '1, OKAY);
        axi.hold_in_reset = 1'b0;
      end
    join
    axi.expect_write(OFFSET_ADDRESS, 32'd1, 4'hF, OKAY);
    axi.expect_read(OFFSET_ADDRESS, 32'd1, '1, OKAY);

    while (llr.busy)
      wait_cycles(1);
    wait_for_decisions();
    check_counters();
    check_bursts();
  endtask

  task automatic rearm();
    write_register(COMMAND_ADDRESS, REARM);
    expect_frozen(1'b0, "after a re-arm");
  endtask

  task automatic test_both_resets();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    bit done;
    longint started;
    int latency;

    // Both resets together, then accesses at once
    both_reset_for(RESET_CYCLES);
    axi.expect_read(ID_ADDRESS, ID_VALUE, '1, OKAY);
    read_after_core_reset(POSITIONS_ADDRESS);
    wait_cycles(SETTLE_CYCLES);
    write_register(COMMAND_ADDRESS, FREEZE);
    expect_frozen_position(0, "after a freeze command with no position decided");
    rearm();

    // A stream gives the rings known values
    run_case("short");

    // Length of a command write
    started = cycle;
    write_register(COMMAND_ADDRESS, FREEZE);
    latency = int'(cycle - started);
    rearm();

    // Each reset started in each cycle of a command write. The command may
    // act or not, but never after the reset.
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= latency + 2; delay++) begin
        fork
          axi.write(COMMAND_ADDRESS, FREEZE, 4'hF, 0, 0, response, done);
          begin
            wait_cycles(delay);
            reset_of_kind(kind, -1);
          end
        join
        wait_cycles(SETTLE_CYCLES);
        read_register(STATUS_ADDRESS, status);
        if (kind != 1 && status[0] !== 1'b0)
          fail($sformatf("frozen after a freeze command cut by reset kind %0d after %0d cycles", kind, delay));
        wait_cycles(64);
        read_register(STATUS_ADDRESS, data);
        if (data[0] !== status[0])
          fail($sformatf("STATUS frozen went from %b to %b after reset kind %0d at cycle %0d", status[0], data[0],
                         kind, delay));
        if (data[0]) begin
          rearm();
          wait_cycles(64);
          expect_frozen(1'b0, $sformatf("after a re-arm following reset kind %0d at cycle %0d", kind, delay));
        end
      end
    end

    // Each reset started in each cycle of a ring read, then a core read at once
    started = cycle;
    read_register(engine_ring_address(1, 2), data);
    latency = int'(cycle - started);
    for (int kind = 1; kind < 3; kind++) begin
      for (int delay = 0; delay <= latency + 2; delay++) begin
        fork
          axi.read(engine_ring_address(1, 2), data, response, done);
          begin
            wait_cycles(delay);
            reset_of_kind(kind, -1);
          end
        join
        read_after_core_reset(POSITIONS_ADDRESS);
        wait_cycles(SETTLE_CYCLES);
      end
    end
  endtask

  task automatic test_clean();
    run_case("clean");
    if (counter_words[2] != 0 || monitor.bit_errors != 0)
      fail("bit errors with every LLR at +15");

    // With the offset at 15 every message is 0 and each decision is its LLR's
    // sign, zero deciding a one. Whole layers of rows are left unsatisfied.
    load_case("pass_through");
    if (config_words[0] != 15 || !zero_llr_in_every_lane())
      fail("case pass_through needs offset 15 and a zero LLR in every lane");
    for (int beat = 0; beat < decision_count; beat++)
      if (monitor.expected[beat][63:0] !== sign_decisions(beat))
        fail($sformatf("case pass_through: decision beat %0d is not the sign of its LLRs", beat));
    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS);
    configure();
    run_stream();
    check_counters();
    check_bursts();
    check_rings();
  endtask

  // LLR of bit i of column j of position p, clipped at -15
  function automatic int llr_of(input int position, input int column, input int lane);
    int bit_number;
    logic [4:0] value;
    bit_number = 512 * position + 64 * column + lane;
    value = llr.stimulus[bit_number / 32][5 * (bit_number % 32) +: 5];
    return $signed(value) < -15 ? -15 : int'($signed(value));
  endfunction

  function automatic logic [63:0] sign_decisions(input int beat);
    logic [63:0] bits;
    for (int lane = 0; lane < 64; lane++)
      bits[lane] = llr_of(beat / 8, beat % 8, lane) <= 0;
    return bits;
  endfunction

  function automatic bit zero_llr_in_every_lane();
    bit found;
    for (int lane = 0; lane < 64; lane++) begin
      found = 1'b0;
      for (int beat = 0; beat < decision_count; beat++)
        if (llr_of(beat / 8, beat % 8, lane) == 0)
          found = 1'b1;
      if (!found)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_registers();
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_done;
    bit write_done;
    logic [15:0] unused [0:6];

    // Reset values
    axi.expect_read(ID_ADDRESS, ID_VALUE, '1, OKAY);
    if (axi.latency > 4)
      fail($sformatf("local read answered after %0d axi_clk cycles", axi.latency));
    axi.expect_read(CONTROL_ADDRESS, 32'd1, '1, OKAY);
    axi.expect_read(OFFSET_ADDRESS, 32'd1, '1, OKAY);
    axi.expect_read(COMMAND_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_read(STATUS_ADDRESS, 32'd0, '1, OKAY);
    if (axi.latency > 16)
      fail($sformatf("core read answered after %0d axi_clk cycles", axi.latency));
    axi.expect_read(FROZEN_POSITION_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_read(POSITIONS_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_read(FAILED_POSITIONS_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_read(BIT_ERRORS_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_read(BURSTS_ADDRESS, 32'd0, '1, OKAY);

    // Fields, with unused bits reading 0
    for (int value = 0; value < 16; value++) begin
      axi.expect_write(OFFSET_ADDRESS, 32'hFFFF_FFF0 | 32'(value), 4'hF, OKAY);
      axi.expect_read(OFFSET_ADDRESS, 32'(value), '1, OKAY);
    end
    axi.expect_write(CONTROL_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
    axi.expect_read(CONTROL_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_write(CONTROL_ADDRESS, 32'd1, 4'hF, OKAY);
    axi.expect_read(CONTROL_ADDRESS, 32'd1, '1, OKAY);

    // FREEZE_LENGTH, byte by byte
    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'd0, '1, OKAY);
    if (axi.latency > 4)
      fail($sformatf("FREEZE_LENGTH read answered after %0d axi_clk cycles", axi.latency));
    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_FFFF, '1, OKAY);
    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'h0000_0000, 4'h1, OKAY);
    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_FF00, '1, OKAY);
    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'h1234_5678, 4'h2, OKAY);
    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_5600, '1, OKAY);
    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'hFFFF_FFFF, 4'hC, OKAY);
    axi.expect_write(FREEZE_LENGTH_ADDRESS, 32'hFFFF_FFFF, 4'h0, OKAY);
    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_5600, '1, OKAY);
    axi.expect_write(FREEZE_LENGTH_ADDRESS + 16'd3, 32'hA5A5_A5A5, 4'h1, OKAY);
    axi.expect_read(FREEZE_LENGTH_ADDRESS + 16'd2, 32'h0000_56A5, '1, OKAY);
    axi.expect_read(CONTROL_ADDRESS, 32'd1, '1, OKAY);
    axi.expect_read(OFFSET_ADDRESS, 32'd15, '1, OKAY);

    // Address bits 1:0 are ignored
    axi.expect_read(ID_ADDRESS + 16'd3, ID_VALUE, '1, OKAY);
    axi.expect_write(OFFSET_ADDRESS + 16'd2, 32'd6, 4'hF, OKAY);
    axi.expect_read(OFFSET_ADDRESS + 16'd1, 32'd6, '1, OKAY);

    // Byte strobes
    axi.expect_write(OFFSET_ADDRESS, 32'd7, 4'h0, OKAY);
    axi.expect_read(OFFSET_ADDRESS, 32'd6, '1, OKAY);
    axi.expect_write(OFFSET_ADDRESS, 32'h0707_0707, 4'hE, OKAY);
    axi.expect_read(OFFSET_ADDRESS, 32'd6, '1, OKAY);
    axi.expect_write(OFFSET_ADDRESS, 32'h0000_0007, 4'h1, OKAY);
    axi.expect_read(OFFSET_ADDRESS, 32'd7, '1, OKAY);
    axi.expect_write(CONTROL_ADDRESS, 32'd0, 4'h0, OKAY);
    axi.expect_read(CONTROL_ADDRESS, 32'd1, '1, OKAY);
    axi.expect_write(COMMAND_ADDRESS, FREEZE, 4'hE, OKAY);
    axi.expect_read(STATUS_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_write(COMMAND_ADDRESS, FREEZE, 4'h1, OKAY);
    axi.expect_read(STATUS_ADDRESS, 32'd1, '1, OKAY);
    axi.expect_write(COMMAND_ADDRESS, REARM, 4'h1, OKAY);
    axi.expect_read(STATUS_ADDRESS, 32'd0, '1, OKAY);

    // Address and data in either order, with gaps
    for (int order = 1; order <= 2; order++) begin
      for (int gap = 0; gap <= 3; gap += 3) begin
        axi.write(OFFSET_ADDRESS, 32'(4 * order + gap), 4'hF, order, gap, write_response, write_done);
        if (!write_done || write_response !== OKAY)
          fail($sformatf("write in order %0d with gap %0d: response %0d", order, gap, write_response));
        axi.expect_read(OFFSET_ADDRESS, 32'(4 * order + gap), '1, OKAY);
      end
    end

    // Responses held while the master is not ready
    axi.ready_delay = 3;
    axi.expect_read(ID_ADDRESS, ID_VALUE, '1, OKAY);
    axi.expect_read(POSITIONS_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_write(OFFSET_ADDRESS, 32'd9, 4'hF, OKAY);
    axi.expect_write(COMMAND_ADDRESS, 32'd0, 4'hF, OKAY);
    axi.ready_delay = 0;

    // A read and a write offered together: the read goes first
    fork
      axi.read(OFFSET_ADDRESS, read_data, read_response, read_done);
      axi.write(OFFSET_ADDRESS, 32'd3, 4'hF, 0, 0, write_response, write_done);
    join
    if (!read_done || read_response !== OKAY || read_data !== 32'd9)
      fail($sformatf("read beside a write gave %08h, response %0d; the old value is 9", read_data, read_response));
    if (!write_done || write_response !== OKAY)
      fail($sformatf("write beside a read answered %0d", write_response));
    axi.expect_read(OFFSET_ADDRESS, 32'd3, '1, OKAY);
    fork
      axi.read(STATUS_ADDRESS, read_data, read_response, read_done);
      axi.write(COMMAND_ADDRESS, FREEZE, 4'hF, 0, 0, write_response, write_done);
    join
    if (!read_done || read_response !== OKAY || read_data !== 32'd0 || !write_done || write_response !== OKAY)
      fail($sformatf("STATUS read beside a freeze command gave %08h, response %0d", read_data, read_response));
    axi.expect_read(STATUS_ADDRESS, 32'd1, '1, OKAY);
    axi.expect_write(COMMAND_ADDRESS, REARM, 4'hF, OKAY);

    // Read-only registers keep their values
    axi.expect_write(ID_ADDRESS, 32'd0, 4'hF, SLVERR);
    axi.expect_read(ID_ADDRESS, ID_VALUE, '1, OKAY);
    axi.expect_write(STATUS_ADDRESS, 32'd1, 4'hF, SLVERR);
    axi.expect_write(FROZEN_POSITION_ADDRESS, 32'd5, 4'hF, SLVERR);
    axi.expect_write(POSITIONS_ADDRESS, 32'd5, 4'hF, SLVERR);
    axi.expect_write(BURSTS_ADDRESS, 32'd5, 4'hF, SLVERR);
    axi.expect_write(burst_address(3), 32'd5, 4'hF, SLVERR);
    axi.expect_write(engine_ring_address(2, 7), 32'd5, 4'hF, SLVERR);
    axi.expect_read(STATUS_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_read(FROZEN_POSITION_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_read(POSITIONS_ADDRESS, 32'd0, '1, OKAY);
    axi.expect_read(BURSTS_ADDRESS, 32'd0, '1, OKAY);

    // Addresses outside the map
    unused[0] = 16'h001C;
    unused[1] = 16'h0030;
    unused[2] = 16'h0FFC;
    unused[3] = 16'h1800;
    unused[4] = 16'h1FFC;
    unused[5] = 16'h3000;
    unused[6] = 16'hFFFC;
    for (int i = 0; i < 7; i++) begin
      axi.expect_read(unused[i], 32'd0, '1, SLVERR);
      if (axi.latency > 4)
        fail($sformatf("SLVERR for %04h after %0d axi_clk cycles", unused[i], axi.latency));
      axi.expect_write(unused[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    axi.expect_read(OFFSET_ADDRESS, 32'd3, '1, OKAY);
    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'h0000_56A5, '1, OKAY);

    // Entries never written answer with undefined data
    for (int k = 0; k < ENGINES; k++)
      axi.expect_read(engine_ring_address(k, 255), 32'd0, 32'd0, OKAY);
    axi.expect_read(burst_address(255), 32'd0, 32'd0, OKAY);
    axi.expect_read(burst_address(255) + 16'd4, 32'd0, 32'd0, OKAY);
    axi.expect_read(burst_address(254) + 16'd4, 32'd0, 32'd0, OKAY);

    // Test mode takes axi_clk from clk and bypasses the reset synchronizers
    if (llr_ready !== 1'b1)
      fail("llr_ready low before test mode");
    test_mode = 1'b1;
    wait_cycles(4);
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (axi_clk_out !== 1'b1)
        fail("axi_clk_out low in the high phase of clk in test mode");
      @(negedge clk);
      #(period_ns / 4.0);
      if (axi_clk_out !== 1'b0)
        fail("axi_clk_out high in the low phase of clk in test mode");
    end
    @(negedge clk);
    if (llr_ready !== 1'b1)
      fail("llr_ready low in test mode with rst_n high");
    rst_n = 1'b0;
    wait_cycles(1);
    if (llr_ready !== 1'b0)
      fail("llr_ready still high one cycle into a core reset in test mode");
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    if (llr_ready !== 1'b1)
      fail("llr_ready still low four cycles after a core reset in test mode");
    test_mode = 1'b0;
    power_on();
    axi.expect_read(OFFSET_ADDRESS, 32'd1, '1, OKAY);
    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'd0, '1, OKAY);
  endtask

  // FREEZE AT A BURST LENGTH
  localparam int SWEEP_STEPS = 16;           // freeze commands per pass, two cycles apart in the step

  task automatic configure_length();
    configure();
    write_register(FREEZE_LENGTH_ADDRESS, config_words[2]);
  endtask

  task automatic next_case(input string name);
    write_register(COMMAND_ADDRESS, CLEAR_COUNTERS | REARM);
    load_case(name);
  endtask

  // A position is decided up to ENTRY_WRITE_CYCLES after its last beat, so
  // bounds taken from the positions seen on dec_* allow one position more.
  function automatic bit in_range(input logic [31:0] value, input int lowest, input int highest);
    return int'(value) >= lowest && int'(value) <= highest;
  endfunction

  task automatic read_frozen_position(output logic [31:0] value);
    logic [31:0] status;
    read_register(STATUS_ADDRESS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("case %s: not frozen at %0d positions", case_name, monitor.positions));
    read_register(FROZEN_POSITION_ADDRESS, value);
  endtask

  // Re-arms twice inside a burst that is over its threshold, and once after
  // it. Each re-arm inside lets the next failed position freeze.
  task automatic rearm_in_burst(input int burst_end);
    logic [31:0] value;
    int seen_first;
    int seen_last;
    int previous;
    previous = int'(counter_words[5]);
    while (monitor.positions <= previous + 1)
      wait_cycles(1);
    wait_cycles(ENTRY_WRITE_CYCLES);
    expect_frozen_position(previous, "at the threshold");
    for (int i = 0; i < 2; i++) begin
      seen_first = monitor.positions;
      write_register(COMMAND_ADDRESS, REARM);
      seen_last = monitor.positions;
      while (monitor.positions <= seen_last)
        wait_cycles(1);
      wait_cycles(ENTRY_WRITE_CYCLES);
      read_frozen_position(value);
      if (!in_range(value, seen_first - 1, seen_last) || int'(value) <= previous || int'(value) >= burst_end)
        fail($sformatf("re-armed inside a burst between positions %0d and %0d, frozen again at %0d", seen_first,
                       seen_last, value));
      previous = int'(value);
    end
    while (monitor.positions <= burst_end)
      wait_cycles(1);
    rearm();
  endtask

  // Freeze commands swept over the cycles of the step inside a burst, each
  // followed by a re-arm. Every command freezes at the last position decided.
  task automatic sweep_freeze_commands(input int burst_end, output int found [SWEEP_STEPS]);
    logic [31:0] value;
    longint base;
    int seen_first;
    int seen_last;
    while (monitor.positions < 6)
      wait_cycles(1);
    base = monitor.starts[0];
    for (int i = 0; i < SWEEP_STEPS; i++) begin
      while ((cycle - base) % 32 != longint'(2 * i))
        wait_cycles(1);
      seen_first = monitor.positions;
      write_register(COMMAND_ADDRESS, FREEZE);
      seen_last = monitor.positions;
      read_register(FROZEN_POSITION_ADDRESS, value);
      found[i] = int'(value);
      if (!in_range(value, seen_first - 2, seen_last - 1))
        fail($sformatf("freeze command between positions %0d and %0d froze at %0d", seen_first, seen_last, value));
      if (seen_last >= burst_end)
        fail("the freeze commands outlasted the burst");
      rearm();
    end
  endtask

  task automatic test_freeze_length();
    logic [31:0] value;
    int seen_first;
    int seen_last;
    int found [2][2][SWEEP_STEPS];

    // The first write after power-up, with no ring read before it. Bursts
    // shorter than the threshold, and bursts that a stream's end or a
    // restart cuts, do not freeze.
    load_case("length_bursts");
    configure_length();
    run_stream();
    check_counters();
    check_bursts();
    check_rings();

    // Threshold 1 freezes as release 1.0 does
    next_case("leftover");
    configure();
    write_register(FREEZE_LENGTH_ADDRESS, 32'd1);
    run_stream();
    check_counters();
    check_bursts();

    // A new threshold once the last stream's decisions have ended. The
    // stream ends in a burst, which its last position closes with its whole
    // length and bit errors, with no further input.
    next_case("length_change");
    configure_length();
    run_stream();
    check_counters();
    check_bursts();
    next_case("length_two");
    configure_length();
    run_stream();
    check_counters();
    check_bursts();
    check_rings();

    // Re-arm inside a burst over the threshold
    next_case("length_rearm");
    configure_length();
    fork
      llr.play(0, beat_count);
      rearm_in_burst(44);
    join
    wait_for_decisions();
    counter_words[4] = '0;
    check_counters();
    check_bursts();

    // A clear inside a burst keeps its length
    next_case("length_reset");
    configure_length();
    fork
      llr.play(0, beat_count);
      begin
        while (monitor.positions < 6)
          wait_cycles(1);
        write_register(COMMAND_ADDRESS, CLEAR_COUNTERS);
        if (monitor.positions > int'(counter_words[5]))
          fail($sformatf("the clear came after the threshold position %0d", counter_words[5]));
      end
    join
    wait_for_decisions();
    expect_frozen(1'b1, "after a clear inside a burst");
    expect_frozen_position(int'(counter_words[5]), "after a clear inside a burst");
    axi.expect_read(BURSTS_ADDRESS, 32'd0, '1, OKAY);
    check_bursts();
    check_rings();

    // Core reset inside a burst, with FREEZE_LENGTH read in the first cycle
    // after it. The threshold is kept and acts on the next stream.
    next_case("length_reset");
    configure();
    fork
      llr.play(0, beat_count);
    join_none
    while (monitor.positions < 7)
      wait_cycles(1);
    stop_traffic();
    fork
      core_reset_for(RESET_CYCLES);
      begin
        wait_cycles(CORE_ENTRY);
        monitor.expect_nothing();
      end
    join
    axi.expect_read(FREEZE_LENGTH_ADDRESS, config_words[2], '1, OKAY);
    read_after_core_reset(STATUS_ADDRESS);
    wait_cycles(SETTLE_CYCLES);
    load_case("length_reset");
    configure();
    run_stream();
    check_counters();
    check_bursts();

    // AXI reset inside a burst, with FREEZE_LENGTH read in the first cycle
    // after it. Its reset value lets the next failed position freeze.
    next_case("length_reset");
    configure_length();
    fork
      llr.play(0, beat_count);
    join_none
    while (monitor.positions < 7)
      wait_cycles(1);
    seen_first = monitor.positions;
    axi_reset_for(RESET_CYCLES, -1);
    axi.expect_read(FREEZE_LENGTH_ADDRESS, 32'd0, '1, OKAY);
    seen_last = monitor.positions;
    if (seen_last >= int'(counter_words[5]))
      fail($sformatf("the AXI reset ended after the threshold position %0d", counter_words[5]));
    while (llr.busy)
      wait_cycles(1);
    wait_for_decisions();
    read_frozen_position(value);
    if (!in_range(value, seen_first - 1, seen_last))
      fail($sformatf("AXI reset inside a burst between positions %0d and %0d, frozen at %0d", seen_first, seen_last,
                     value));
    counter_words[5] = value;
    check_counters();
    check_bursts();

    // Freeze commands against failed positions below the threshold, and the
    // same commands with freeze_on_failure clear. Each pass starts the stream
    // on a given clk parity, so that both passes of one parity see their
    // commands in the same cycles and the two parities cover every cycle.
    for (int parity = 0; parity < 2; parity++) begin
      for (int control = 0; control < 2; control++) begin
        next_case("length_command");
        configure_length();
        write_register(CONTROL_ADDRESS, 32'(control));
        while (cycle % 2 != longint'(parity))
          wait_cycles(1);
        fork
          llr.play(0, beat_count);
          sweep_freeze_commands(96, found[parity][control]);
        join
        wait_for_decisions();
        check_counters();
        check_bursts();
        $display("NOTE freeze commands of parity %0d with freeze_on_failure %0d froze at %p", parity, control,
                 found[parity][control]);
      end
      for (int i = 0; i < SWEEP_STEPS; i++)
        if (found[parity][1][i] != found[parity][0][i])
          fail($sformatf("freeze command %0d of parity %0d froze at %0d below the threshold, at %0d without %s",
                         i, parity, found[parity][1][i], found[parity][0][i], "freeze on failure"));
    end
  endtask

  // STREAMS WRITTEN BY THE BENCH
  localparam logic [4:0] LLR_ZERO = 5'b01111;   // +15 decides a zero
  localparam logic [4:0] LLR_ONE = 5'b10001;    // -15 decides a one

  // One stream of whole positions, beats back to back, every LLR at +15 before
  // position first_failing and at -15 from there on, so that every position
  // decides 512 zeros or 512 ones. A closed stream ends with llr_last.
  task automatic load_uniform(input string name, input int positions, input int first_failing, input bit closed);
    logic [159:0] data;
    case_name = name;
    beat_count = 16 * positions;
    decision_count = 8 * positions;
    llr.clear(beat_count);
    for (int i = 0; i < beat_count; i++) begin
      data = i / 16 < first_failing ? {32{LLR_ZERO}} : {32{LLR_ONE}};
      llr.put(i, data, i == 0, closed && i == beat_count - 1);
    end
    monitor.clear(decision_count);
    for (int i = 0; i < decision_count; i++)
      monitor.put(i, i / 8 < first_failing ? 64'd0 : '1, closed && i == decision_count - 1);
  endtask

  // STREAM END AND RESET EDGES
  // A stream that ends in a burst of three failed positions. Its last position
  // closes the burst, so the entry holds the whole burst with no further input.
  task automatic test_last_burst();
    logic [63:0] wanted;
    logic [63:0] entry;
    load_uniform("last_burst", 5, 2, 1'b1);
    wanted = {7'd0, 1'b0, 24'(3 * 512), 16'd3, 16'd2};
    fork
      llr.play(0, beat_count);
    join_none
    while (monitor.received < decision_count)
      wait_cycles(1);
    wait_cycles(ENTRY_WRITE_CYCLES);
    read_burst(0, entry);
    if (entry !== wanted)
      fail($sformatf("burst 0 reads %016h after the stream's last position, expected %016h", entry, wanted));
    wait_cycles(1000);
    read_burst(0, entry);
    if (entry !== wanted)
      fail($sformatf("burst 0 reads %016h 1000 cycles later with no input, expected %016h", entry, wanted));
  endtask

  // Plays a stream of 24 failing positions, every decision a one, in the
  // background, and returns the given number of cycles after the first
  // decision beat of its second position.
  task automatic play_to_offset(input string name, input int offset);
    load_uniform(name, 24, 0, 1'b0);
    fork
      llr.play(0, beat_count);
    join_none
    while (!(dec_valid === 1'b1 && monitor.positions == 1 && monitor.beat_in_position == 0))
      wait_cycles(1);
    if (offset > 0)
      wait_cycles(offset);
  endtask

  // Core resets that start in each cycle of a position's step while every
  // decision is a one. The monitor checks dec_data and dec_last whenever
  // dec_valid is low, in the reset too.
  task automatic test_reset_decisions();
    int errors_before;
    int hits;
    hits = 0;
    for (int offset = 0; offset < 32; offset++) begin
      play_to_offset("reset_decisions", offset);
      errors_before = monitor.errors;
      fork
        core_reset_for(RESET_CYCLES);
        stop_traffic();
      join
      wait_cycles(SETTLE_CYCLES);
      if (monitor.errors != errors_before) begin
        hits++;
        fail($sformatf("decision outputs not 0 with dec_valid low, core reset at offset %0d from a first beat",
                       offset));
      end
    end
    $display("NOTE 32 core resets over a position's step, %0d with decision outputs not 0", hits);
  endtask

  // Core resets that start in each cycle of a position's step, one offset per
  // stream, while every position fails with 512 bit errors. Positions finish
  // in the checker once every 32 cycles, so one of the 32 resets starts in the
  // cycle in which a position finishes. The input stops only once the core is
  // in reset. A core reset clears the counters and the last decided position,
  // so after each one the counters and STATUS read 0, and a freeze command
  // freezes at position 0.
  task automatic test_reset_counters();
    logic [31:0] value;
    string names [0:3];
    int hits;
    bit hit;
    names[0] = "POSITIONS";
    names[1] = "FAILED_POSITIONS";
    names[2] = "BIT_ERRORS";
    names[3] = "BURSTS";
    hits = 0;
    for (int offset = 0; offset < 32; offset++) begin
      play_to_offset("reset_counters", offset);
      fork
        core_reset_for(RESET_CYCLES);
        begin
          wait_cycles(CORE_ENTRY + 1);
          stop_traffic();
        end
      join
      wait_cycles(SETTLE_CYCLES);

      hit = 1'b0;
      for (int i = 0; i < 4; i++) begin
        read_register(POSITIONS_ADDRESS + 16'(4 * i), value);
        if (value !== 32'd0) begin
          hit = 1'b1;
          fail($sformatf("%s is %0d after a core reset at offset %0d from a first beat", names[i], value, offset));
        end
      end
      read_register(STATUS_ADDRESS, value);
      if (value !== 32'd0) begin
        hit = 1'b1;
        fail($sformatf("STATUS is %08h after a core reset at offset %0d from a first beat", value, offset));
      end
      write_register(COMMAND_ADDRESS, FREEZE);
      read_register(FROZEN_POSITION_ADDRESS, value);
      if (value !== 32'd0) begin
        hit = 1'b1;
        fail($sformatf("FROZEN_POSITION is %0d after a freeze command, with no position decided since a core %s",
                       value, $sformatf("reset at offset %0d from a first beat", offset)));
      end
      write_register(COMMAND_ADDRESS, REARM);
      expect_frozen(1'b0, "after a re-arm");
      if (hit)
        hits++;
    end
    $display("NOTE 32 core resets over a position's step, %0d with a register not at its reset value", hits);
  endtask

  // AXI resets that start up to 4 cycles before a core reset ends, with the
  // slave idle, on either phase of axi_clk. The protocol checker holds every
  // change of the ready and valid outputs to the edges that the interface
  // allows.
  task automatic test_output_hold();
    int errors_before;
    for (int lead = 0; lead <= 4; lead++) begin
      for (int phase = 0; phase < 2; phase++) begin
        while (axi_clk_out !== 1'(phase))
          wait_cycles(1);
        errors_before = protocol.errors;
        rst_n = 1'b0;
        wait_cycles(RESET_CYCLES);
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
          fail("AXI slave not idle before the AXI reset");
        axi_rst_n = 1'b0;
        if (lead > 0)
          wait_cycles(lead);
        rst_n = 1'b1;
        wait_cycles(RESET_CYCLES - lead);
        axi_rst_n = 1'b1;
        wait_cycles(SETTLE_CYCLES);
        axi.expect_read(ID_ADDRESS, ID_VALUE, '1, OKAY);
        if (protocol.errors != errors_before)
          fail($sformatf("AXI ready or valid off the axi_clk_out rule, axi_rst_n falling %0d clk before rst_n rose, %s",
                         lead, $sformatf("axi_clk_out %0d at the core reset's start", phase)));
      end
    end
  endtask

  task automatic run_test(input string test);
    case (test)
      "workload": test_workload();
      "gaps": test_gaps();
      "restart": test_restart();
      "leftover": test_leftover();
      "burst_end": test_burst_end();
      "freeze": test_freeze();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "clean": test_clean();
      "registers": test_registers();
      "freeze_length": test_freeze_length();
      default: run_short_test(test);
    endcase
  endtask

  task automatic run_short_test(input string test);
    case (test)
      "last_burst": test_last_burst();
      "reset_decisions": test_reset_decisions();
      "output_hold": test_output_hold();
      "reset_counters": test_reset_counters();
      default: fail($sformatf("no test named %s", test));
    endcase
  endtask

  // SEQUENCE
  // A run may add one short test after "+", from power-up again, because the
  // design file allows twelve runs. There is no loop over the names: a loop
  // around all the tests more than doubles the bench's build time.
  initial begin
    string tests;
    string first;
    string second;
    tests = "workload";
    void'($value$plusargs("test=%s", tests));
    first = tests;
    second = "";
    for (int i = 0; i < tests.len(); i++) begin
      if (tests[i] == "+" && second.len() == 0) begin
        first = tests.substr(0, i - 1);
        second = tests.substr(i + 1, tests.len() - 1);
      end
    end
    $display("NOTE test %s, clk period %0.3f ns", first, period_ns);
    power_on();
    run_test(first);
    if (second.len() > 0) begin
      $display("NOTE test %s, clk period %0.3f ns", second, period_ns);
      power_on();
      run_short_test(second);
    end
    finish();
  end

endmodule
