module protocol_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        axi_rst_n,
  input logic        test_mode,
  input logic        llr_valid,
  input logic        llr_ready,
  input logic        dec_valid,
  input logic        dec_last,
  input logic        axi_clk_out,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp
);

  localparam int CORE_ENTRY = 3;          // clk cycles from rst_n falling to llr_ready low
  localparam int DECISION_ENTRY = 4;      // clk cycles from rst_n falling to dec_valid and dec_last low
  localparam int CORE_HOLD = 2;           // clk cycles after rst_n rises with llr_ready still low
  localparam int CORE_READY = 8;          // clk cycles after rst_n rises to llr_ready high
  localparam int AXI_ENTRY = 8;           // clk cycles from axi_rst_n falling to the slave's outputs low
  localparam int AXI_HOLD = 1;            // axi_clk edges after axi_rst_n rises with the outputs still low
  localparam int ANSWER_LIMIT = 20;       // axi_clk cycles from a request taken to its response
  localparam int CLOCK_SETTLE = 8;        // clk cycles after a reset pin moves before axi_clk_out is judged

  int errors;
  bit started;                    // both resets have acted once
  int core_low;                   // clk edges with rst_n low
  int core_high;                  // clk edges since rst_n rose
  int axi_low;
  int axi_edges_high;             // aclk edges since axi_rst_n rose
  logic axi_clk_before;
  int clock_run;                  // clk edges with axi_clk_out unchanged
  int pins_steady;                // clk edges since either reset pin moved
  logic rst_n_before;
  logic axi_rst_n_before;
  logic test_mode_before;
  logic [4:0] handshake_before;   // awready, wready, arready, bvalid, rvalid in the cycle before
  bit handshake_late;             // they changed at an edge where axi_clk_out did not rise
  logic [4:0] handshake_from;     // their value before that change
  bit ready_seen;
  int read_age;
  int write_age;

  int reads_pending;
  int writes_pending;
  int addresses_taken;
  int data_taken;
  logic bvalid_before;
  logic [1:0] bresp_before;
  logic rvalid_before;
  logic [31:0] rdata_before;
  logic [1:0] rresp_before;

  initial begin
    errors = 0;
    started = 1'b0;
    core_low = 0;
    core_high = 1000;
    axi_low = 0;
    axi_edges_high = 0;
    axi_clk_before = 1'b0;
    clock_run = 0;
    pins_steady = 0;
    rst_n_before = 1'b0;
    axi_rst_n_before = 1'b0;
    test_mode_before = 1'b0;
    handshake_before = '0;
    handshake_late = 1'b0;
    handshake_from = '0;
    ready_seen = 1'b0;
    clear_axi();
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t protocol: %s", $realtime, message);
  endfunction

  function automatic void clear_axi();
    reads_pending = 0;
    writes_pending = 0;
    addresses_taken = 0;
    data_taken = 0;
    bvalid_before = 1'b0;
    bresp_before = '0;
    rvalid_before = 1'b0;
    rdata_before = '0;
    rresp_before = '0;
    read_age = 0;
    write_age = 0;
  endfunction

  function automatic bit core_in_reset(input int entry);
    return core_low >= entry || (core_low == 0 && core_high < CORE_HOLD);
  endfunction

  function automatic bit axi_in_reset();
    return axi_low > AXI_ENTRY || (axi_rst_n === 1'b1 && axi_edges_high < AXI_HOLD);
  endfunction

  function automatic logic [4:0] handshake();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  endfunction

  function automatic bit axi_clk_rose();
    return axi_clk_before === 1'b0 && axi_clk_out === 1'b1;
  endfunction

  // CLK DOMAIN
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_low <= core_low + 1;
      core_high <= 0;
    end else begin
      core_low <= 0;
      core_high <= core_high + 1;
    end
    if (axi_rst_n !== 1'b1)
      axi_low <= axi_low + 1;
    else
      axi_low <= 0;
    if (rst_n === 1'b0 && axi_rst_n === 1'b0 && core_low >= CORE_ENTRY && axi_low >= AXI_ENTRY)
      started <= 1'b1;

    // Test mode bypasses the synchronizers and the divider, so these timings
    // hold in functional mode only.
    if (started && test_mode === 1'b0) begin
      // Reset state of the core's valid outputs
      if (core_in_reset(CORE_ENTRY) && llr_ready !== 1'b0)
        fail($sformatf("core in reset with llr_ready %b", llr_ready));
      if (core_in_reset(DECISION_ENTRY) && (dec_valid !== 1'b0 || dec_last !== 1'b0))
        fail($sformatf("core in reset with dec_valid %b dec_last %b", dec_valid, dec_last));
      if (core_in_reset(CORE_ENTRY) && llr_valid === 1'b1 && llr_ready === 1'b1)
        fail("LLR beat taken during the core reset");

      // Known values
      if (!core_in_reset(CORE_ENTRY) && $isunknown({llr_ready, dec_valid, dec_last}))
        fail($sformatf("unknown core output: llr_ready %b dec_valid %b dec_last %b", llr_ready, dec_valid, dec_last));
      if ($isunknown(axi_clk_out))
        fail("axi_clk_out unknown");

      // llr_ready rises soon after a core reset
      if (core_low == 0 && core_high < CORE_READY && llr_ready === 1'b1)
        ready_seen <= 1'b1;
      if (core_low == 0 && core_high == CORE_READY - 1 && !ready_seen && llr_ready !== 1'b1)
        fail($sformatf("llr_ready still low %0d cycles after the core reset", CORE_READY));

      // axi_clk is clk divided by two; an AXI reset may stretch one low phase,
      // and both resets together stop it low.
      if (pins_steady >= CLOCK_SETTLE && rst_n === rst_n_before && axi_rst_n === axi_rst_n_before) begin
        if (rst_n === 1'b0 && axi_rst_n === 1'b0) begin
          if (axi_clk_out !== 1'b0)
            fail("axi_clk_out runs while both resets are asserted");
        end else if (axi_clk_out === axi_clk_before && (axi_rst_n === 1'b1 || clock_run >= 2)) begin
          fail($sformatf("axi_clk_out held for %0d clk cycles", clock_run + 1));
        end
      end

      // Ready and valid change where axi_clk_out rises, or two clk periods or
      // more before it rises, so the master sees each change a whole period.
      if (handshake_late && axi_clk_rose())
        fail($sformatf("AXI ready and valid outputs went from %05b to %05b one clk period before axi_clk_out rose",
                       handshake_from, handshake_before));
    end
    handshake_late <= started && test_mode === 1'b0 && test_mode_before === 1'b0 && handshake() !== handshake_before
                      && !axi_clk_rose();
    if (core_low > 0 || rst_n !== 1'b1)
      ready_seen <= 1'b0;
    clock_run <= axi_clk_out === axi_clk_before ? clock_run + 1 : 0;
    pins_steady <= rst_n !== rst_n_before || axi_rst_n !== axi_rst_n_before || test_mode !== 1'b0 ? 0 : pins_steady + 1;
    rst_n_before <= rst_n;
    axi_rst_n_before <= axi_rst_n;
    test_mode_before <= test_mode;
    handshake_before <= handshake();
    handshake_from <= handshake_before;
    axi_clk_before <= axi_clk_out;
  end

  // AXI DOMAIN
  always @(posedge axi_clk_out) begin
    if (axi_rst_n !== 1'b1)
      axi_edges_high <= 0;
    else
      axi_edges_high <= axi_edges_high + 1;

    if (!started || test_mode !== 1'b0) begin
      clear_axi();
    end else if (axi_rst_n !== 1'b1 || axi_in_reset()) begin
      if (axi_in_reset() && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI in reset with awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      // Requests from before the reset never get a response.
      clear_axi();
    end else begin
      check_axi();
    end
  end

  task automatic check_axi();
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("unknown AXI handshake output");

    // Responses stay up and steady until taken
    if (bvalid_before && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_before))
      fail("bvalid or bresp changed before bready");
    if (rvalid_before && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== rresp_before || s_axi_rdata !== rdata_before))
      fail("rvalid, rresp or rdata changed before rready");

    // Responses only to requests
    if (s_axi_bvalid === 1'b1 && writes_pending == 0)
      fail("write response without a write");
    if (s_axi_rvalid === 1'b1 && reads_pending == 0)
      fail("read response without a read");

    // Every request answered in time
    read_age = reads_pending > 0 && s_axi_rvalid !== 1'b1 ? read_age + 1 : 0;
    write_age = writes_pending > 0 && s_axi_bvalid !== 1'b1 ? write_age + 1 : 0;
    if (read_age > ANSWER_LIMIT || write_age > ANSWER_LIMIT)
      fail($sformatf("request waiting for %0d axi_clk cycles", read_age > write_age ? read_age : write_age));

    // Bookkeeping after the checks
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
      addresses_taken++;
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      data_taken++;
    while (addresses_taken > 0 && data_taken > 0) begin
      addresses_taken--;
      data_taken--;
      writes_pending++;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      if (writes_pending > 0)
        writes_pending--;
      bvalid_before = 1'b0;
    end else begin
      bvalid_before = s_axi_bvalid === 1'b1;
      bresp_before = s_axi_bresp;
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
      reads_pending++;
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      if (reads_pending > 0)
        reads_pending--;
      rvalid_before = 1'b0;
    end else begin
      rvalid_before = s_axi_rvalid === 1'b1;
      rdata_before = s_axi_rdata;
      rresp_before = s_axi_rresp;
    end
  endtask

endmodule
