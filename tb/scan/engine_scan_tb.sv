`timescale 1ns / 1ps

module engine_scan_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       done;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  ldpc_engine dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .hin_valid        (1'b0),
    .hin_start        (1'b0),
    .hin_data         ('0),
    .hout_valid       (),
    .hout_start       (),
    .hout_data        (),
    .cfg_offset       (4'd0),
    .cfg_freeze       (1'b0),
    .cfg_ring_read    (1'b0),
    .cfg_ring_address (8'd0),
    .cfg_ring_valid   (),
    .cfg_ring_data    (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  chain_flush #(.CHAINS(4)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
