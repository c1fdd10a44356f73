module axi_lite_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Inputs change on the falling clk edge after an aclk edge, so they never
  // move on an edge of either clock. Outputs are sampled on the aclk edge.

  localparam int TIMEOUT = 2000;   // aclk cycles without a handshake

  int errors;
  int ready_delay;                 // aclk cycles before bready and rready rise
  bit hold_in_reset;               // keep requests up through a reset
  int address_cycle;               // aclk edge count at the last address handshake
  int aclk_count;
  int latency;                     // aclk edges from the last address handshake to its response

  initial begin
    errors = 0;
    ready_delay = 0;
    hold_in_reset = 1'b0;
    address_cycle = 0;
    aclk_count = 0;
    latency = 0;
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  always @(posedge aclk)
    aclk_count <= aclk_count + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t axi: %s", $realtime, message);
  endfunction

  // DRIVE POINTS
  task automatic next_drive();
    @(posedge aclk);
    @(negedge clk);
  endtask

  function automatic bit aborted();
    return !hold_in_reset && aresetn !== 1'b1;
  endfunction

  task automatic drop_all();
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // READ
  // The caller is at a drive point; the request is up from there on.
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    int waited;
    done = 1'b0;
    data = '0;
    response = '0;
    araddr = address;
    arvalid = 1'b1;

    waited = 0;
    forever begin
      @(posedge aclk);
      if (aborted()) begin
        drop_all();
        return;
      end
      if (arready === 1'b1)
        break;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no arready for address %04h", address));
        drop_all();
        return;
      end
    end
    address_cycle = aclk_count;
    latency = -1;

    @(negedge clk);
    arvalid = 1'b0;
    araddr = 16'hFFFF;
    waited = 0;
    forever begin
      if (waited >= ready_delay)
        rready = 1'b1;
      @(posedge aclk);
      if (aborted()) begin
        drop_all();
        return;
      end
      if (rvalid === 1'b1 && latency < 0)
        latency = aclk_count - address_cycle;
      if (rready && rvalid === 1'b1)
        break;
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no rvalid for address %04h", address));
        drop_all();
        return;
      end
    end
    data = rdata;
    response = rresp;
    done = 1'b1;
    @(negedge clk);
    rready = 1'b0;
  endtask

  // WRITE
  // order 0 offers address and data together, 1 the address first and 2 the
  // data first, the second one gap cycles after the first handshake.
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input int gap, output logic [1:0] response, output bit done);
    int waited;
    bit address_taken;
    bit data_taken;
    done = 1'b0;
    response = '0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    if (order != 2) begin
      awaddr = address;
      awvalid = 1'b1;
    end
    if (order != 1) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end

    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge aclk);
      if (aborted()) begin
        drop_all();
        return;
      end
      if (awvalid && awready === 1'b1)
        address_taken = 1'b1;
      if (wvalid && wready === 1'b1)
        data_taken = 1'b1;
      if (address_taken && data_taken)
        address_cycle = aclk_count;
      @(negedge clk);
      if (address_taken)
        awvalid = 1'b0;
      if (data_taken)
        wvalid = 1'b0;
      if (order == 1 && address_taken && !data_taken && !wvalid) begin
        repeat (gap)
          next_drive();
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      if (order == 2 && data_taken && !address_taken && !awvalid) begin
        repeat (gap)
          next_drive();
        awaddr = address;
        awvalid = 1'b1;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("write to %04h not taken", address));
        drop_all();
        return;
      end
    end
    awaddr = 16'hFFFF;
    wdata = 32'hFFFF_FFFF;
    wstrb = 4'hF;
    latency = -1;

    waited = 0;
    forever begin
      if (waited >= ready_delay)
        bready = 1'b1;
      @(posedge aclk);
      if (aborted()) begin
        drop_all();
        return;
      end
      if (bvalid === 1'b1 && latency < 0)
        latency = aclk_count - address_cycle;
      if (bready && bvalid === 1'b1)
        break;
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no bvalid for address %04h", address));
        drop_all();
        return;
      end
    end
    response = bresp;
    done = 1'b1;
    @(negedge clk);
    bready = 1'b0;
  endtask

  // CHECKED ACCESSES
  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input logic [1:0] wanted);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    read(address, data, response, done);
    if (!done)
      fail($sformatf("read of %04h cut off", address));
    else if (response !== wanted)
      fail($sformatf("read of %04h answered %0d, expected %0d", address, response, wanted));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("read of %04h gave %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] wanted);
    logic [1:0] response;
    bit done;
    write(address, data, strobe, 0, 0, response, done);
    if (!done)
      fail($sformatf("write of %04h cut off", address));
    else if (response !== wanted)
      fail($sformatf("write of %04h answered %0d, expected %0d", address, response, wanted));
  endtask

endmodule
