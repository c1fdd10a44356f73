// Register station for one engine's reset, configuration and ring reads.
module config_station (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // CORE SIDE
  input  logic [3:0]  offset,
  input  logic        freeze,
  input  logic        ring_read,
  input  logic [7:0]  ring_address,
  output logic        ring_valid,
  output logic [31:0] ring_data,

  // ENGINE SIDE
  output logic        engine_rst_n,
  output logic [3:0]  cfg_offset,
  output logic        cfg_freeze,
  output logic        cfg_ring_read,
  output logic [7:0]  cfg_ring_address,
  input  logic        cfg_ring_valid,
  input  logic [31:0] cfg_ring_data
);

  logic response_clk;

  // TOWARD THE ENGINE
  always_ff @(posedge clk) begin
    engine_rst_n <= ~reset;
    cfg_offset <= offset;
    cfg_ring_address <= ring_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_freeze <= 1'b0;
      cfg_ring_read <= 1'b0;
    end else begin
      cfg_freeze <= freeze;
      cfg_ring_read <= ring_read;
    end
  end

  // FROM THE ENGINE
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= cfg_ring_valid;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (cfg_ring_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    ring_data <= cfg_ring_data;
  end

endmodule
