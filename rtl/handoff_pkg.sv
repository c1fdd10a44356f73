// Hand-off timetable of a sending step, derived from the slot schedule.
package handoff_pkg;

  import ldpc_schedule_pkg::*;

  // Edges are counted from the sender's step start (E0), up to E63.
  localparam int EDGES = 64;

  // POSTERIOR BEATS
  // The posterior beat of a column leaves with the write register of its
  // last-touch slot, one edge after E(8l+13+k).
  function automatic int posterior_edge(int column);
    int edge_number;
    edge_number = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        int entry;
        entry = layer * SLOTS + slot;
        if (int'(SLOT_AGE[2*entry +: 2]) == 2 && int'(SLOT_COLUMN[3*entry +: 3]) == column) begin
          edge_number = 8 * layer + 14 + slot;
        end
      end
    end
    return edge_number;
  endfunction

  function automatic logic [EDGES-1:0] posterior_edge_mask();
    logic [EDGES-1:0] mask;
    mask = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      mask[posterior_edge(column)] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [3*EDGES-1:0] posterior_column_table();
    logic [3*EDGES-1:0] table_bits;
    table_bits = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      table_bits[3*posterior_edge(column) +: 3] = 3'(column);
    end
    return table_bits;
  endfunction

  // RECORD BEATS
  // Three beats per layer at E(8l+2) to E(8l+4), the header in layer 0's third.
  function automatic logic [EDGES-1:0] record_edge_mask();
    logic [EDGES-1:0] mask;
    mask = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int beat = 0; beat < 3; beat++) begin
        mask[8 * layer + 2 + beat] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [EDGES-1:0] POSTERIOR_EDGES = posterior_edge_mask();
  localparam logic [3*EDGES-1:0] POSTERIOR_COLUMN = posterior_column_table();
  localparam logic [EDGES-1:0] RECORD_EDGES = record_edge_mask();
  localparam int HEADER_EDGE = 4;

  // HEADER
  localparam int HEADER_BIT = 192;
  localparam int HEADER_WIDTH = 18;

  typedef struct packed {
    logic        last;
    logic        flagged;
    logic [15:0] index;
  } header_t;

endpackage
