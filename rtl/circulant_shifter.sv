// Read-data register and circulant rotation of one posterior group.
module circulant_shifter #(
  parameter int LANES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  read_data_load,
  input  logic                  shift_load,
  input  logic [5:0]            rotate_amount,
  input  logic [6:0][LANES-1:0] memory_data,
  output logic [6:0][LANES-1:0] shifted
);

  // CLOCK GATES
  logic read_data_clk;
  logic shift_clk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // READ DATA REGISTER
  logic [6:0][LANES-1:0] read_data;

  always_ff @(posedge read_data_clk) begin
    read_data <= memory_data;
  end

  // ROTATION
  // Lane r takes stored bit (r + rotate_amount) mod 64 of every plane.
  logic [6:0][LANES-1:0] rotated;

  always_comb begin
    for (int plane = 0; plane < 7; plane++) begin
      rotated[plane] = LANES'({read_data[plane], read_data[plane]} >> rotate_amount);
    end
  end

  always_ff @(posedge shift_clk) begin
    shifted <= rotated;
  end

endmodule
