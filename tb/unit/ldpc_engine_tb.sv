// Unit testbench of the engine partition: replays one link of a model case and compares the next.
`timescale 1ns/1ps

module ldpc_engine_tb;
  import ldpc_schedule_pkg::*;

  localparam int BEATS = 20;                 // beats per hand-off
  localparam int LINKS = 5;
  localparam int MAX_HANDOFFS = 1024;
  localparam int MAX_CYCLES = 64 * MAX_HANDOFFS + 256;
  localparam int RESET_CYCLES = 16;
  localparam int LAG = 4;                    // sender start to receiver start

  // SETTINGS
  string case_dir = "tests/cases/short";
  int    engine = 0;
  int    seed = 1;
  int    gap_limit = 0;
  int    reset_at = -1;
  real   period_ns = 1.0;

  function automatic void read_settings();
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("engine=%d", engine));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_limit));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("period_ns=%f", period_ns));
  endfunction

  // CLOCK AND DUT
  logic         clk = 1'b0;
  logic         rst_n;
  logic         hin_valid;
  logic         hin_start;
  logic [511:0] hin_data;
  logic         hout_valid;
  logic         hout_start;
  logic [511:0] hout_data;
  logic [3:0]   cfg_offset;
  logic         cfg_freeze;
  logic         cfg_ring_read;
  logic [7:0]   cfg_ring_address;
  logic         cfg_ring_valid;
  logic [31:0]  cfg_ring_data;
  logic [3:0]   scan_out;

  always #(period_ns / 2.0) clk = !clk;

  ldpc_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hin_valid        (hin_valid),
    .hin_start        (hin_start),
    .hin_data         (hin_data),
    .hout_valid       (hout_valid),
    .hout_start       (hout_start),
    .hout_data        (hout_data),
    .cfg_offset       (cfg_offset),
    .cfg_freeze       (cfg_freeze),
    .cfg_ring_read    (cfg_ring_read),
    .cfg_ring_address (cfg_ring_address),
    .cfg_ring_valid   (cfg_ring_valid),
    .cfg_ring_data    (cfg_ring_data),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // CASE FILES
  logic [511:0] links [LINKS * MAX_HANDOFFS * BEATS];
  logic [31:0]  counts [8];
  logic [31:0]  counters [6];
  logic [31:0]  config_words [2];
  logic [35:0]  rings [4 * 256];
  int           handoffs;

  // TIMETABLE
  // Hand-off beat times from the sender's start: three record beats per layer, then
  // the posterior beat of every last-touch slot.
  int beat_time [BEATS];

  function automatic void build_timetable();
    int count;
    int times [$];
    count = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int word = 0; word < 3; word++) begin
        times.push_back(8 * layer + 2 + word);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (SLOT_AGE[2*(SLOTS*layer+slot) +: 2] == 2'd2) begin
          times.push_back(8 * layer + 14 + slot);
        end
      end
    end
    times.sort();
    if (times.size() != BEATS) begin
      $fatal(1, "slot table gives %0d beats per hand-off", times.size());
    end
    foreach (times[index]) begin
      beat_time[index] = times[index];
    end
  endfunction

  // Idle cycles between hand-offs. Pauses of 1 to 13 cycles are never drawn, because
  // the late posterior beats of one hand-off would meet the first record beats of the next.
  localparam int SHORTEST_PAUSE = 14;

  function automatic int pause();
    if (gap_limit < SHORTEST_PAUSE || $urandom_range(1) == 0) begin
      return 0;
    end
    return $urandom_range(gap_limit, SHORTEST_PAUSE);
  endfunction

  // Sender schedule: for each cycle, the beat that the sender's output register
  // holds after that edge, or -1.
  int sender_beat [MAX_CYCLES];
  bit sender_start [MAX_CYCLES];
  int start_cycle_of [MAX_HANDOFFS];
  int schedule_end;

  function automatic void build_schedule(int first_start);
    int start_cycle;
    int cycle;
    foreach (sender_beat[index]) begin
      sender_beat[index] = -1;
      sender_start[index] = 1'b0;
    end
    start_cycle = first_start;
    for (int handoff = 0; handoff < handoffs; handoff++) begin
      sender_start[start_cycle] = 1'b1;
      start_cycle_of[handoff] = start_cycle;
      for (int beat = 0; beat < BEATS; beat++) begin
        cycle = start_cycle + beat_time[beat];
        if (sender_beat[cycle] != -1) begin
          $fatal(1, "timetable puts two beats on cycle %0d", cycle);
        end
        sender_beat[cycle] = handoff * BEATS + beat;
      end
      start_cycle = start_cycle + 32 + pause();
    end
    schedule_end = start_cycle + 64;
    if (schedule_end + LAG + 2 >= MAX_CYCLES) begin
      $fatal(1, "case too long for the bench");
    end
  endfunction

  // RING PROBES
  // One ring read per step, swept from two cycles before to two cycles after the
  // request that meets the step's ring write (engine edge E46, so a request in the
  // cycle after E45). From that cycle on the read must return the new entry.
  localparam int RING_WRITE_EDGE = 46;

  typedef struct {
    int          request_edge;
    int          address;
    int          offset;
    logic [31:0] entry;
    bit          known;
  } probe_t;

  probe_t probes [$];
  probe_t issued [$];

  // The newest position of step h came with hand-off h - 1. The model's ring holds
  // the last write of each entry, so only that step's probe is checked.
  function automatic logic [17:0] newest_header(int handoff);
    logic [511:0] header_beat;
    header_beat = links[engine * handoffs * BEATS + (handoff - 1) * BEATS + 2];
    return header_beat[209:192];
  endfunction

  function automatic void plan_probes();
    logic [17:0] header;
    logic [35:0] ring_word;
    int          last_write [256];
    probe_t      probe;
    probes.delete();
    foreach (last_write[address]) begin
      last_write[address] = -1;
    end
    for (int handoff = 1; handoff < handoffs; handoff++) begin
      header = newest_header(handoff);
      if (header[16] == 1'b0) begin
        last_write[header[7:0]] = handoff;
      end
    end
    for (int handoff = 1; handoff < handoffs; handoff++) begin
      header = newest_header(handoff);
      if (header[16] == 1'b0) begin
        ring_word = rings[256 * engine + header[7:0]];
        probe.offset = handoff % 5 - 2;
        probe.request_edge = start_cycle_of[handoff] + LAG + RING_WRITE_EDGE - 1 + probe.offset;
        probe.address = header[7:0];
        probe.entry = ring_word[31:0];
        probe.known = ring_word[32] && last_write[header[7:0]] == handoff && counters[4] == 0;
        probes.push_back(probe);
      end
    end
  endfunction

  // COUNTERS
  int errors;
  int beats_seen;
  int probes_checked;
  int cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // LINK DRIVER AND CHECKER
  // The spine station is one register, so the port shows the sender's beat one cycle
  // after the sender's edge. The engine's own beats come LAG edges after the sender's.
  int first_start;
  bit running;

  always @(posedge clk) begin
    int edge_index;
    int sent;
    int expected;
    edge_index = cycle;
    cycle <= cycle + 1;

    // Port values for the coming cycle
    sent = running && edge_index >= 1 ? sender_beat[edge_index - 1] : -1;
    hin_valid <= sent >= 0;
    hin_start <= running && edge_index >= 1 && sender_start[edge_index - 1];
    if (sent >= 0) begin
      hin_data <= links[engine * handoffs * BEATS + sent];
    end else begin
      hin_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    // Ring probe for the coming cycle
    if (running && probes.size() > 0 && probes[0].request_edge == edge_index) begin
      cfg_ring_read <= 1'b1;
      cfg_ring_address <= 8'(probes[0].address);
      issued.push_back(probes[0]);
      void'(probes.pop_front());
    end else if (running) begin
      cfg_ring_read <= 1'b0;
      cfg_ring_address <= 8'($urandom);
    end

    // Engine output after this edge
    if (running && rst_n && edge_index >= LAG) begin
      expected = sender_beat[edge_index - LAG];
      #(period_ns / 10.0);
      if (hout_start !== sender_start[edge_index - LAG]) begin
        fail($sformatf("hout_start %b", hout_start));
      end
      if (expected >= 0) begin
        if (hout_valid !== 1'b1) begin
          fail($sformatf("beat %0d missing", expected));
        end else if (hout_data !== links[(engine + 1) * handoffs * BEATS + expected]) begin
          fail($sformatf("hand-off %0d beat %0d differs\n  got  %0128h\n  want %0128h", expected / BEATS,
                         expected % BEATS, hout_data, links[(engine + 1) * handoffs * BEATS + expected]));
        end
        beats_seen++;
      end else begin
        if (hout_valid !== 1'b0) begin
          fail("beat out of the timetable");
        end
        if (hout_data !== '0) begin
          fail("hout_data not zero between beats");
        end
      end

      // Ring responses come exactly three cycles after the request
      if (issued.size() > 0 && issued[0].request_edge + 3 == edge_index) begin
        if (cfg_ring_valid !== 1'b1) begin
          fail($sformatf("no ring response for entry %0d", issued[0].address));
        end else if (issued[0].known && issued[0].offset >= 0 && cfg_ring_data !== issued[0].entry) begin
          fail($sformatf("ring entry %0d read %0d cycles after its write is %08h, want %08h", issued[0].address,
                         issued[0].offset, cfg_ring_data, issued[0].entry));
        end else if (issued[0].known && issued[0].offset >= 0) begin
          probes_checked++;
        end
        void'(issued.pop_front());
      end else if (cfg_ring_valid !== 1'b0) begin
        fail("ring response without a request");
      end
    end
  end

  // RING DATA HOLD
  // cfg_ring_data may change only with a response. The reset loads the port register
  // up to the first edge after rst_n rises, because the partition registers rst_n.
  localparam int HOLD_AFTER_RESET = 1;

  logic [31:0] ring_data_before;
  int          cycles_since_reset;
  int          holds_checked;

  always @(posedge clk) begin
    #(period_ns / 10.0);
    if (cycles_since_reset >= HOLD_AFTER_RESET && cfg_ring_valid === 1'b0) begin
      if (cfg_ring_data !== ring_data_before) begin
        fail($sformatf("cfg_ring_data went from %08h to %08h without a response", ring_data_before, cfg_ring_data));
      end
      holds_checked++;
    end
    ring_data_before = cfg_ring_data;
    cycles_since_reset = rst_n === 1'b1 ? cycles_since_reset + 1 : 0;
  end

  // RING READ
  task automatic read_ring(input int address, output logic [31:0] data);
    @(negedge clk);
    cfg_ring_read = 1'b1;
    cfg_ring_address = 8'(address);
    @(negedge clk);
    cfg_ring_read = 1'b0;
    cfg_ring_address = 8'($urandom);
    repeat (2) begin
      if (cfg_ring_valid !== 1'b0) begin
        fail("early ring response");
      end
      @(negedge clk);
    end
    if (cfg_ring_valid !== 1'b1) begin
      fail($sformatf("ring read of entry %0d gave no response after three cycles", address));
    end
    data = cfg_ring_data;
    @(negedge clk);
    if (cfg_ring_valid !== 1'b0) begin
      fail("ring response longer than one cycle");
    end
  endtask

  // RUN
  initial begin
    logic [31:0] entry;
    int checked;
    errors = 0;
    beats_seen = 0;
    probes_checked = 0;
    holds_checked = 0;
    cycles_since_reset = 0;
    cycle = 0;
    running = 1'b0;
    rst_n = 1'b0;
    hin_valid = 1'b0;
    hin_start = 1'b0;
    hin_data = '0;
    cfg_freeze = 1'b0;
    cfg_ring_read = 1'b0;
    cfg_ring_address = '0;
    read_settings();
    void'($urandom(seed));

    $readmemh({case_dir, "/count.hex"}, counts);
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/counters.hex"}, counters);
    handoffs = counts[3];
    if (handoffs < 1 || handoffs > MAX_HANDOFFS) begin
      $fatal(1, "case %s: %0d hand-offs per link", case_dir, handoffs);
    end
    $readmemh({case_dir, "/links.hex"}, links, 0, LINKS * handoffs * BEATS - 1);
    $readmemh({case_dir, "/rings.hex"}, rings);
    cfg_offset = config_words[0][3:0];
    build_timetable();

    // Reset, then replay the link from its first hand-off
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    first_start = cycle + 3;
    build_schedule(first_start);
    plan_probes();
    running = 1'b1;

    // Optional reset in mid-traffic: the engine must restart clean from the first hand-off
    if (reset_at > 0) begin
      wait (cycle == first_start + reset_at);
      @(negedge clk);
      rst_n = 1'b0;
      running = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      beats_seen = 0;
      first_start = cycle + 3;
      build_schedule(first_start);
      plan_probes();
      issued.delete();
      running = 1'b1;
    end

    wait (cycle >= schedule_end + LAG + 2);
    @(negedge clk);
    running = 1'b0;

    if (beats_seen != handoffs * BEATS) begin
      fail($sformatf("%0d beats compared, %0d expected", beats_seen, handoffs * BEATS));
    end

    // Unsatisfied-check ring against the model, unless the top froze the rings
    checked = 0;
    if (counters[4] == 0) begin
      for (int address = 0; address < 256; address++) begin
        if (rings[256 * engine + address][32]) begin
          read_ring(address, entry);
          checked++;
          if (entry !== rings[256 * engine + address][31:0]) begin
            fail($sformatf("ring entry %0d is %08h, want %08h", address, entry, rings[256 * engine + address][31:0]));
          end
        end
      end
    end

    if (holds_checked == 0) begin
      fail("cfg_ring_data was never checked between responses");
    end

    $display("engine %0d: %0d hand-offs, %0d beats compared, %0d ring probes and %0d ring entries compared", engine,
             handoffs, beats_seen, probes_checked, checked);
    $display("engine %0d: cfg_ring_data held in %0d cycles without a response", engine, holds_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "engine %0d does not match the model", engine);
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #(period_ns * (MAX_CYCLES + 4000));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
