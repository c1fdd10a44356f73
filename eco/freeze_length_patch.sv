// Gate-level patch of release 1.1 that adds FREEZE_LENGTH to the routed top of release 1.0.
module freeze_length_patch (
  input  logic        axi_clk,

  // AXI WRITE DATA
  input  logic [15:4] write_data,
  input  logic        write_strobe1,
  input  logic        write_valid,
  input  logic        write_ready,

  // REGISTER BLOCK STATE
  // Each register of release 1.0 is reached at its QN pin, so these nets carry complements.
  input  logic        axi_reset_n,
  input  logic        busy_n,
  input  logic        read_address_held_n,
  input  logic        write_address_held_n,
  input  logic        write_data_held_n,
  input  logic        rvalid_n,
  input  logic        bvalid_n,
  input  logic [13:0] read_word_n,
  input  logic [13:0] write_word_n,
  input  logic [3:0]  write_bits_n,
  input  logic        write_byte0_n,

  // RESPONSE REGISTER INPUTS
  input  logic [15:0] rdata_next,
  input  logic        rresp_next,
  input  logic        bresp_next,
  output logic [15:0] rdata_patched,
  output logic        rresp_patched,
  output logic        bresp_patched,

  // FAILURE SEEN BY THE FREEZE
  input  logic        finish_failed_n,
  input  logic        burst_open_n,
  input  logic [15:0] burst_length_n,
  output logic        freeze_failure,
  output logic        freeze_failure_n
);

  localparam logic [13:0] FREEZE_LENGTH_WORD = 14'h0006;

  // HELD WRITE DATA
  logic [15:4] write_upper_bits;
  logic        write_byte1;

  always_ff @(posedge axi_clk) begin
    if (write_valid & write_ready) begin
      write_upper_bits <= write_data;
      write_byte1 <= write_strobe1;
    end
  end

  // SERVICE DECODE
  logic serve_read;
  logic serve_write;
  logic read_waiting;
  logic write_waiting;
  logic read_freeze_length;
  logic write_freeze_length;

  assign read_waiting = ~read_address_held_n & rvalid_n;
  assign write_waiting = ~write_address_held_n & ~write_data_held_n & bvalid_n;
  assign serve_read = busy_n & read_waiting;
  assign serve_write = busy_n & ~read_waiting & write_waiting;
  assign read_freeze_length = axi_reset_n & serve_read & (~read_word_n == FREEZE_LENGTH_WORD);
  assign write_freeze_length = axi_reset_n & serve_write & (~write_word_n == FREEZE_LENGTH_WORD);

  // FREEZE_LENGTH
  logic [15:0] freeze_length;

  always_ff @(posedge axi_clk) begin
    if (~axi_reset_n) begin
      freeze_length <= 16'd0;
    end else if (write_freeze_length) begin
      if (~write_byte0_n) begin
        freeze_length[7:0] <= {write_upper_bits[7:4], ~write_bits_n};
      end
      if (write_byte1) begin
        freeze_length[15:8] <= write_upper_bits[15:8];
      end
    end
  end

  // RESPONSES
  // Word 6 answered SLVERR with zero data in release 1.0, so each data input is 0 where the register is read, and
  // the register's bits are merged in by an OR after the late response data.
  assign rdata_patched = rdata_next | ({16{read_freeze_length}} & freeze_length);
  assign rresp_patched = ~read_freeze_length & rresp_next;
  assign bresp_patched = ~write_freeze_length & bresp_next;

  // BURST LENGTH THRESHOLD
  // The sum has a 17th bit, so a length held at 65535 still reaches every threshold.
  logic [16:0] length_with_failure;
  logic        length_reached;

  assign length_with_failure = {1'b0, ~burst_length_n} + 17'd1;
  assign length_reached = (freeze_length[15:1] == 15'd0) | (~burst_open_n & (length_with_failure >= {1'b0, freeze_length}));

  // FAILURE SEEN BY THE FREEZE
  // Only the freeze logic reads these, in the polarity that each of its inputs took from finish_failed.
  assign freeze_failure = ~finish_failed_n & length_reached;
  assign freeze_failure_n = ~freeze_failure;

endmodule
