// Decision stream and position events taken from the last engine's hand-off.
module decision_path
  import handoff_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // HAND-OFF FROM THE LAST STATION
  input  logic        link_valid,
  input  logic        link_start,
  input  logic [63:0] link_bits,
  input  header_t     link_header,

  // DECISION STREAM
  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic        dec_last,

  // POSITION END, ALIGNED WITH THE DECISION REGISTERS
  output logic        end_valid,
  output logic        end_real,
  output logic        end_last,
  output logic [15:0] end_index
);

  // HAND-OFF FRAME
  // cycle is the sender edge whose beat is on the link now. The start pulse
  // itself arrives while cycle still counts the previous hand-off.
  logic [5:0] cycle;
  logic       overlap;
  header_t    header_current;
  header_t    header_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= 6'd63;
      overlap <= 1'b0;
      header_current <= '0;
      header_previous <= '0;
    end else begin
      if (link_start) begin
        cycle <= 6'd1;
        overlap <= cycle == 6'd32;
        header_previous <= header_current;
      end else begin
        if (cycle != 6'd63) begin
          cycle <= cycle + 6'd1;
        end
        if (cycle == 6'd13) begin
          overlap <= 1'b0;
        end
      end
      if (link_valid & ~link_start & (cycle == 6'(HEADER_EDGE))) begin
        header_current <= link_header;
      end
    end
  end

  // POSTERIOR BEATS
  logic [5:0] cycle_previous;
  logic       current_beat;
  logic       previous_beat;
  logic [2:0] column;
  header_t    owner;
  logic       beat_real;
  logic       final_beat;

  assign cycle_previous = cycle + 6'd32;
  assign current_beat = link_valid & POSTERIOR_EDGES[cycle];
  assign previous_beat = link_valid & overlap & POSTERIOR_EDGES[cycle_previous];
  assign column = current_beat ? POSTERIOR_COLUMN[3*cycle +: 3]
                               : POSTERIOR_COLUMN[3*cycle_previous +: 3];
  assign owner = current_beat ? header_current : header_previous;
  assign beat_real = (current_beat | previous_beat) & ~owner.flagged;
  assign final_beat = (current_beat | previous_beat) & (column == 3'd7);

  // OUTPUT REGISTERS
  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
      end_valid <= 1'b0;
      end_real <= 1'b0;
      end_last <= 1'b0;
    end else begin
      dec_valid <= beat_real;
      dec_last <= beat_real & final_beat & owner.last;
      end_valid <= final_beat;
      end_real <= final_beat & ~owner.flagged;
      end_last <= final_beat & ~owner.flagged & owner.last;
    end
  end

  always_ff @(posedge clk) begin
    if (final_beat) begin
      end_index <= owner.index;
    end
  end

  // dec_data is zero between beats and in a core reset, where engine 3's
  // hand-off can still carry a beat at the first reset edge.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_real | dec_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dec_data <= (beat_real & ~reset) ? link_bits : 64'd0;
  end

endmodule
