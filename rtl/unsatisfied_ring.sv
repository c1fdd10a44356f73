// Count of unsatisfied rows of the newest position and its ring of 256 entries.
module unsatisfied_ring #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // COUNT
  input  logic [LANES-1:0] row_parity,
  input  logic             parity_done,
  input  logic             count_load,
  input  logic             count_first,
  input  logic             count_last,
  input  logic [16:0]      position,             // {flagged, index} of the newest position
  input  logic             freeze,

  // READ PORT
  input  logic             ring_read,
  input  logic [7:0]       ring_address,
  output logic             ring_valid,
  output logic [31:0]      ring_data
);

  localparam int GROUPS = LANES / 8;

  // CLOCK GATES
  logic partial_clk;
  logic count_clk;
  logic data_clk;
  logic read_latched;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (parity_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_latched || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // ODD ROWS PER GROUP OF EIGHT
  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total + 4'(bits[bit_index]);
    end
    return total;
  endfunction

  logic [3:0] partial [GROUPS];

  always_ff @(posedge partial_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      partial[group] <= ones(row_parity[8*group +: 8]);
    end
  end

  // COUNT OVER FOUR LAYERS
  logic [8:0] layer_count;
  logic [8:0] count;

  always_comb begin
    layer_count = '0;
    for (int group = 0; group < GROUPS; group++) begin
      layer_count = layer_count + 9'(partial[group]);
    end
  end

  always_ff @(posedge count_clk) begin
    count <= (count_first ? 9'd0 : count) + layer_count;
  end

  // PORT REGISTERS
  logic       freeze_held;
  logic       read_held;
  logic [7:0] address_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
    end else begin
      read_held <= ring_read;
    end
  end

  always_ff @(posedge clk) begin
    freeze_held <= freeze;
    address_held <= ring_address;
  end

  // RING PORT
  // A read takes the port first and a pending write waits one cycle, so the answer
  // always comes three cycles after the request. A read of the entry being written
  // is answered with the new entry, as if the write had gone first.
  logic        write_pending;
  logic        write_now;
  logic        bypass;
  logic [31:0] entry;
  logic [31:0] ram_data;

  assign entry = {7'd0, count, position[15:0]};
  assign write_now = write_pending && !read_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_latched <= 1'b0;
      ring_valid <= 1'b0;
    end else begin
      write_pending <= (count_load && count_last && !position[16] && !freeze_held) || (write_pending && read_held);
      read_latched <= read_held;
      ring_valid <= read_latched;
    end
  end

  always_ff @(posedge clk) begin
    bypass <= read_held && write_pending && address_held == position[7:0];
  end

  record_ram u_ring (
    .clk          (clk),
    .enable       (write_now || read_held),
    .write_enable (write_now),
    .address      (write_now ? position[7:0] : address_held),
    .write_data   (entry),
    .read_data    (ram_data)
  );

  always_ff @(posedge data_clk) begin
    ring_data <= bypass ? entry : ram_data;
  end

  // CHECKS
  single_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_held && read_latched));

endmodule
