`timescale 1ns / 1ps

module cluster_scan_tb;

  logic        clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        done;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  ldpc_cluster dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .llr_valid     (1'b0),
    .llr_ready     (),
    .llr_data      ('0),
    .llr_first     (1'b0),
    .llr_last      (1'b0),
    .dec_valid     (),
    .dec_data      (),
    .dec_last      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .axi_rst_n     (1'b1),
    .axi_clk_out   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  chain_flush #(.CHAINS(16)) u_flush (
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
