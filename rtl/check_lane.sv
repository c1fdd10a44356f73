// One check-node lane: Q, running minimum, new message and posterior of one row.
module check_lane (
  input  logic       q_clk,
  input  logic       min_clk,
  input  logic       final_clk,
  input  logic       delay_clk,
  input  logic       write_clk,
  input  logic       outgoing_clk,
  input  logic       rst_n,                  // bound assertions only

  input  logic [3:0] offset,

  // Q STAGE
  input  logic [6:0] posterior,
  input  logic [7:0] record_signs,
  input  logic [7:0] record_magnitudes,      // {m2, m1}
  input  logic [2:0] record_index,
  input  logic [2:0] q_slot,
  input  logic       q_flagged,

  // MINIMUM STAGE
  input  logic [2:0] min_slot,
  output logic [7:0] final_signs,
  output logic [7:0] final_magnitudes,       // {m2, m1}
  output logic [2:0] final_index,

  // WRITE STAGE
  input  logic [2:0] write_slot,
  input  logic       write_flagged,
  input  logic       write_incoming,
  input  logic [6:0] incoming,
  output logic [6:0] write_data,
  output logic [6:0] outgoing,
  output logic       row_parity
);

  localparam logic [6:0] KNOWN_ZERO = 7'd63;
  localparam logic [5:0] MAGNITUDE_LIMIT = 6'd12;

  // Q = P - R
  logic [3:0] old_magnitude;
  logic       old_negative;
  logic [6:0] q_next;
  logic [6:0] q;

  assign old_magnitude = record_index == q_slot ? record_magnitudes[7:4] : record_magnitudes[3:0];
  assign old_negative = record_signs[q_slot];

  always_comb begin
    if (q_flagged) begin
      q_next = KNOWN_ZERO;
    end else if (old_negative) begin
      q_next = posterior + 7'(old_magnitude);
    end else begin
      q_next = posterior - 7'(old_magnitude);
    end
  end

  always_ff @(posedge q_clk) begin
    q <= q_next;
  end

  // RUNNING MINIMUM
  // Ties keep the earlier slot, since only a strictly smaller magnitude replaces min1.
  logic [5:0] q_magnitude;
  logic [5:0] min1;
  logic [5:0] min2;
  logic [2:0] min_index;
  logic [6:0] sign_history;                  // Q signs of slots 0 to 6
  logic [5:0] min1_next;
  logic [5:0] min2_next;
  logic [2:0] min_index_next;

  assign q_magnitude = q[6] ? 6'(-q) : q[5:0];

  always_comb begin
    min1_next = min1;
    min2_next = min2;
    min_index_next = min_index;
    if (min_slot == 3'd0) begin
      min1_next = q_magnitude;
      min2_next = 6'd63;
      min_index_next = 3'd0;
    end else if (q_magnitude < min1) begin
      min1_next = q_magnitude;
      min2_next = min1;
      min_index_next = min_slot;
    end else if (q_magnitude < min2) begin
      min2_next = q_magnitude;
    end
  end

  always_ff @(posedge min_clk) begin
    min1 <= min1_next;
    min2 <= min2_next;
    min_index <= min_index_next;
    sign_history <= {q[6], sign_history[6:1]};
  end

  // FINAL RECORD
  // Loaded with the update of slot 7, after offset and clip, so it holds the new
  // message magnitudes.
  function automatic logic [3:0] clipped(input logic [5:0] magnitude, input logic [3:0] offset_value);
    logic [5:0] reduced;
    reduced = magnitude - 6'(offset_value);
    if (magnitude <= 6'(offset_value)) begin
      return 4'd0;
    end else if (reduced > MAGNITUDE_LIMIT) begin
      return 4'(MAGNITUDE_LIMIT);
    end else begin
      return reduced[3:0];
    end
  endfunction

  logic [7:0] all_signs;
  logic       sign_parity;

  assign all_signs = {q[6], sign_history};
  assign sign_parity = ^all_signs;

  always_ff @(posedge final_clk) begin
    final_signs <= all_signs ^ {8{sign_parity}};
    final_magnitudes <= {clipped(min2_next, offset), clipped(min1_next, offset)};
    final_index <= min_index_next;
  end

  // Q DELAY LINE
  logic [6:0] q_delayed [8];

  always_ff @(posedge delay_clk) begin
    q_delayed[0] <= q;
    for (int stage = 1; stage < 8; stage++) begin
      q_delayed[stage] <= q_delayed[stage-1];
    end
  end

  // P' = Q + R'
  logic [3:0] new_magnitude;
  logic       new_negative;
  logic [6:0] posterior_next;

  assign new_magnitude = final_index == write_slot ? final_magnitudes[7:4] : final_magnitudes[3:0];
  assign new_negative = final_signs[write_slot];

  always_comb begin
    if (write_flagged) begin
      posterior_next = KNOWN_ZERO;
    end else if (new_negative) begin
      posterior_next = q_delayed[7] - 7'(new_magnitude);
    end else begin
      posterior_next = q_delayed[7] + 7'(new_magnitude);
    end
  end

  always_ff @(posedge write_clk) begin
    write_data <= write_incoming ? incoming : posterior_next;
    row_parity <= (write_slot != 3'd0 && row_parity) ^ posterior_next[6];
  end

  always_ff @(posedge outgoing_clk) begin
    outgoing <= posterior_next;
  end

  // ARITHMETIC BOUNDS
  // Clipping every message to 12 keeps |P| within 63, so neither sum may wrap or reach -64.
  // The guards are antecedents, sampled at the edge as the sums are. A disable iff reads its
  // condition's current values, which the edge's own updates may already have changed, so the
  // check would then judge a flagged position's sum.
  int q_sum;
  int posterior_sum;

  assign q_sum = int'($signed(posterior)) + (old_negative ? int'(old_magnitude) : -int'(old_magnitude));
  assign posterior_sum = int'($signed(q_delayed[7])) + (new_negative ? -int'(new_magnitude) : int'(new_magnitude));

  q_bound: assert property (@(posedge q_clk)
    (rst_n === 1'b1 && q_flagged === 1'b0) |-> (q_sum <= 63 && q_sum >= -63));

  posterior_bound: assert property (@(posedge write_clk)
    (rst_n === 1'b1 && write_flagged === 1'b0 && write_incoming === 1'b0) |-> (posterior_sum <= 63 && posterior_sum >= -63));

endmodule
