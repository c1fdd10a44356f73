`timescale 1ns / 1ps

module cluster_xprop_tb;

  localparam int RESET_CYCLES = 16;        // minimum length of each reset, clk cycles
  localparam int RUN_CYCLES = 400;         // clk cycles checked after the power-up reset, at least

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] OFFSET_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0010;
  localparam logic [15:0] POSITIONS_ADDRESS = 16'h0020;
  localparam logic [15:0] BURST_RING_ADDRESS = 16'h1000;
  localparam logic [15:0] ENGINE_RING_ADDRESS = 16'h2000;

  // DUT SIGNALS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic         llr_valid;
  logic         llr_ready;
  logic [159:0] llr_data;
  logic         llr_first;
  logic         llr_last;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         dec_last;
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
  logic         axi_clk_out;
  logic [15:0]  scan_out;

  always #0.5 clk = ~clk;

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
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (axi_clk_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUT CHECK
  // Every clk cycle from the end of the power-up reset, at the falling edge.
  bit          checking = 1'b0;
  int          errors = 0;
  int          checked_cycles = 0;
  int          axi_clock_edges = 0;
  int          rvalid_cycles = 0;
  int          bvalid_cycles = 0;

  function automatic void expect_known(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("%t: %s is unknown", $realtime, name);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("llr_ready", llr_ready);
      expect_known("dec_valid", dec_valid);
      expect_known("dec_last", dec_last);
      expect_known("axi_clk_out", axi_clk_out);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1) begin
        bvalid_cycles++;
        expect_known("s_axi_bresp", s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1) begin
        rvalid_cycles++;
        expect_known("s_axi_rresp", s_axi_rresp);
      end
    end
  end

  always @(posedge axi_clk_out) begin
    if (checking) begin
      axi_clock_edges++;
    end
  end

  // AXI ACCESSES
  // Requests change at the falling clk edge after a rising edge of axi_clk_out
  // and are sampled on that clock.
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    @(posedge axi_clk_out);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    fork
      begin
        do @(posedge axi_clk_out); while (s_axi_awready !== 1'b1);
        @(negedge clk);
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge axi_clk_out); while (s_axi_wready !== 1'b1);
        @(negedge clk);
        s_axi_wvalid = 1'b0;
      end
    join
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge axi_clk_out);
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    $display("write %04h: response %b", address, s_axi_bresp);
  endtask

  task automatic axi_read(logic [15:0] address);
    @(posedge axi_clk_out);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk_out); while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk_out);
    end
    $display("read %04h: %h, response %b", address, s_axi_rdata, s_axi_rresp);
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // TRAFFIC
  task automatic traffic();
    axi_read(ID_ADDRESS);
    axi_write(OFFSET_ADDRESS, 32'h3);
    axi_read(OFFSET_ADDRESS);
    axi_read(STATUS_ADDRESS);
    axi_read(POSITIONS_ADDRESS);
    axi_read(BURST_RING_ADDRESS);
    axi_read(ENGINE_RING_ADDRESS);
  endtask

  // RESETS
  // A reset pin is unknown until the power-up reset, which asserts both pins
  // together for exactly RESET_CYCLES clk cycles (+unknown_cycles=N delays it).
  // +alone then applies the core reset alone and the AXI reset alone, each
  // as long and each followed by traffic.
  task automatic pulse_reset(bit core, bit axi);
    @(negedge clk);
    rst_n = core ? 1'b0 : rst_n;
    axi_rst_n = axi ? 1'b0 : axi_rst_n;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  int  unknown_cycles = 0;
  bit  alone = 1'b0;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("unknown_cycles=%d", unknown_cycles));
    alone = $test$plusargs("alone");

    // Inputs
    rst_n = 1'bx;
    axi_rst_n = 1'bx;
    llr_valid = 1'b0;
    llr_data = 'x;
    llr_first = 1'bx;
    llr_last = 1'bx;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b0;

    // Power-up reset
    repeat (unknown_cycles) @(negedge clk);
    pulse_reset(1'b1, 1'b1);
    checking = 1'b1;
    traffic();

    // Each reset alone
    if (alone) begin
      pulse_reset(1'b1, 1'b0);
      traffic();
      pulse_reset(1'b0, 1'b1);
      traffic();
    end
    while (checked_cycles < RUN_CYCLES) begin
      @(negedge clk);
    end

    // RESULT
    if (axi_clock_edges < checked_cycles / 2 - 4) begin
      errors++;
      $display("axi_clk_out rose %0d times in %0d clk cycles", axi_clock_edges, checked_cycles);
    end
    if (rvalid_cycles == 0 || bvalid_cycles == 0) begin
      errors++;
      $display("no AXI response was seen");
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS: %0d cycles checked after the power-up reset, axi_clk_out rose %0d times",
               checked_cycles, axi_clock_edges);
    end else begin
      $error("FOUR-STATE FAIL: %0d unknown control outputs or missing events", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #10000;
    $error("FOUR-STATE FAIL: the run did not finish, with %0d unknown control outputs", errors);
    $finish;
  end

endmodule
