// Ring of burst entries for runs of consecutive failed positions.
module burst_record (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // FINISHED POSITIONS
  input  logic        finish_valid,
  input  logic        finish_failed,
  input  logic        finish_last,
  input  logic [9:0]  finish_errors,
  input  logic [15:0] finish_index,

  // COUNTER
  input  logic        command_clear,
  output logic [31:0] bursts,

  // BURST IN PROGRESS
  output logic        burst_open,
  output logic [15:0] burst_length,

  // RING READS
  input  logic        read_request,
  input  logic [7:0]  read_index,
  output logic        read_valid,
  output logic [56:0] read_data
);

  // OPEN BURST
  logic        open;
  logic [15:0] first_position;
  logic [15:0] length;
  logic [23:0] errors;
  logic [7:0]  entry_index;
  logic [7:0]  write_pointer;
  logic        write_pending;

  logic        begins;
  logic        continues;
  logic        ends;
  logic [15:0] length_next;
  logic [24:0] errors_sum;
  logic [23:0] errors_next;
  logic        saturates;

  assign burst_open = open;
  assign burst_length = length;

  assign begins = finish_valid & finish_failed & ~open;
  assign continues = finish_valid & finish_failed & open;
  assign ends = finish_valid & ~finish_failed & open;

  assign length_next = (length == 16'hFFFF) ? length : length + 16'd1;
  assign errors_sum = {1'b0, errors} + 25'(finish_errors);
  assign errors_next = errors_sum[24] ? 24'hFF_FFFF : errors_sum[23:0];
  assign saturates = ((length != 16'hFFFF) & (length_next == 16'hFFFF))
                   | ((errors != 24'hFF_FFFF) & (errors_next == 24'hFF_FFFF));

  // Every real or known-zero position that did not fail ends an open burst, and
  // so does a stream's last position, failed or not: a burst that a stream's
  // last position begins or continues is written closed at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      first_position <= 16'd0;
      length <= 16'd0;
      errors <= 24'd0;
      entry_index <= 8'd0;
    end else if (begins) begin
      open <= ~finish_last;
      first_position <= finish_index;
      length <= 16'd1;
      errors <= 24'(finish_errors);
      entry_index <= write_pointer;
    end else if (continues) begin
      open <= ~finish_last;
      length <= length_next;
      errors <= errors_next;
    end else if (ends) begin
      open <= 1'b0;
    end
  end

  // The pointer equals the low byte of the counter until the counter saturates,
  // and keeps wrapping after that.
  always_ff @(posedge clk) begin
    if (reset | command_clear) begin
      bursts <= 32'd0;
      write_pointer <= 8'd0;
    end else if (begins) begin
      if (bursts != 32'hFFFF_FFFF) begin
        bursts <= bursts + 32'd1;
      end
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // MACRO PORT
  // Entry writes go first and a ring read waits for a free cycle. The entry
  // registers stay unchanged until the next finished position, at least 32
  // cycles later, so the macro takes its write data straight from them.
  logic       read_pending;
  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;
  logic       ram_reading;
  logic       write_now;
  logic       read_now;
  logic [63:0] entry;

  assign write_now = write_pending;
  assign read_now = read_pending & ~write_now;
  assign entry = {7'd0, open, errors, length, first_position};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= 8'd0;
      ram_reading <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_pending <= begins | ends | (continues & (saturates | finish_last));
      read_pending <= read_request | (read_pending & ~read_now);
      ram_enable <= write_now | read_now;
      ram_write <= write_now;
      ram_address <= write_now ? entry_index : read_index;
      ram_reading <= ram_enable & ~ram_write;
      read_valid <= ram_reading;
    end
  end

  // Bits 63:57 of an entry are always written as zero.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] ram_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        capture_clk;

  burst_ram u_burst_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (entry),
    .read_data    (ram_data)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ram_reading | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= ram_data[56:0];
  end

endmodule
