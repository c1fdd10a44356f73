// Decision checker against the all-zero codeword, with counters and freeze control.
module decision_checker (
  input  logic        clk,
  input  logic        reset,

  // DECISIONS
  input  logic        dec_valid,
  input  logic [63:0] dec_data,
  input  logic        end_valid,
  input  logic        end_real,
  input  logic        end_last,
  input  logic [15:0] end_index,

  // FINISHED POSITIONS
  output logic        finish_valid,
  output logic        finish_failed,
  output logic        finish_last,
  output logic [9:0]  finish_errors,
  output logic [15:0] finish_index,

  // CONTROL
  input  logic        freeze_on_failure,
  input  logic [15:0] freeze_length,
  input  logic        command_freeze,
  input  logic        command_rearm,
  input  logic        command_clear,

  // BURST IN PROGRESS
  input  logic        burst_open,
  input  logic [15:0] burst_length,

  // STATUS AND COUNTERS
  output logic        frozen,
  output logic [15:0] frozen_position,
  output logic [31:0] positions,
  output logic [31:0] failed_positions,
  output logic [31:0] bit_errors
);

  logic        finish_real;

  function automatic logic [3:0] ones_in_byte(logic [7:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      count = count + 4'(bits[bit_number]);
    end
    return count;
  endfunction

  // BYTE COUNTS
  logic [3:0]  byte_count [8];
  logic        count_valid;
  logic        count_end;
  logic        count_real;
  logic        count_last;
  logic [15:0] count_index;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      byte_count[part] <= ones_in_byte(dec_data[8*part +: 8]);
    end
  end

  // BEAT COUNT
  logic [6:0]  beat_count;
  logic        sum_valid;
  logic        sum_end;
  logic        sum_real;
  logic        sum_last;
  logic [15:0] sum_index;

  always_ff @(posedge clk) begin
    logic [6:0] total;
    total = 7'd0;
    for (int part = 0; part < 8; part++) begin
      total = total + 7'(byte_count[part]);
    end
    beat_count <= total;
  end

  // POSITION ERRORS
  // The final beat of a real position and its end event travel together.
  logic [9:0] position_errors;
  logic [9:0] errors_with_beat;

  assign errors_with_beat = position_errors + (sum_valid ? 10'(beat_count) : 10'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
      count_end <= 1'b0;
      count_real <= 1'b0;
      count_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_end <= 1'b0;
      sum_real <= 1'b0;
      sum_last <= 1'b0;
      position_errors <= 10'd0;
      finish_valid <= 1'b0;
      finish_real <= 1'b0;
      finish_failed <= 1'b0;
      finish_last <= 1'b0;
    end else begin
      count_valid <= dec_valid;
      count_end <= end_valid;
      count_real <= end_real;
      count_last <= end_last;
      sum_valid <= count_valid;
      sum_end <= count_end;
      sum_real <= count_real;
      sum_last <= count_last;
      position_errors <= sum_end ? 10'd0 : errors_with_beat;
      finish_valid <= sum_end;
      finish_real <= sum_end & sum_real;
      finish_failed <= sum_end & sum_real & (errors_with_beat != 10'd0);
      finish_last <= sum_end & sum_last;
    end
  end

  always_ff @(posedge clk) begin
    count_index <= end_index;
    sum_index <= count_index;
    if (sum_end) begin
      finish_errors <= errors_with_beat;
      finish_index <= sum_index;
    end
  end

  // COUNTERS
  function automatic logic [31:0] saturating_add(logic [31:0] value, logic [9:0] amount);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(amount);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset | command_clear) begin
      positions <= 32'd0;
      failed_positions <= 32'd0;
      bit_errors <= 32'd0;
    end else if (finish_real) begin
      positions <= saturating_add(positions, 10'd1);
      failed_positions <= saturating_add(failed_positions, 10'(finish_failed));
      bit_errors <= saturating_add(bit_errors, finish_errors);
    end
  end

  // FREEZE
  // A rearm acts before a freeze carried by the same command, and a failure in
  // the same cycle as either acts after it, so the freeze is at the failure.
  logic [15:0] last_decided;
  logic        frozen_after_rearm;
  logic [15:0] length_with_position;
  logic [15:0] length_threshold;
  logic        length_reached;

  assign frozen_after_rearm = frozen & ~command_rearm;

  // The burst ring has not yet counted the position that finishes now, so it is
  // added here, saturating as the ring does. A threshold of 0 acts as 1.
  assign length_with_position = ~burst_open ? 16'd1
                              : (burst_length == 16'hFFFF) ? burst_length
                              : burst_length + 16'd1;
  assign length_threshold = (freeze_length == 16'd0) ? 16'd1 : freeze_length;
  assign length_reached = length_with_position >= length_threshold;

  always_ff @(posedge clk) begin
    if (reset) begin
      frozen <= 1'b0;
      frozen_position <= 16'd0;
      last_decided <= 16'd0;
    end else begin
      if (finish_real) begin
        last_decided <= finish_index;
      end

      if (finish_failed & freeze_on_failure & length_reached & ~frozen_after_rearm) begin
        frozen <= 1'b1;
        frozen_position <= finish_index;
      end else if (command_freeze & ~frozen_after_rearm) begin
        frozen <= 1'b1;
        frozen_position <= last_decided;
      end else if (command_rearm) begin
        frozen <= 1'b0;
      end
    end
  end

endmodule
