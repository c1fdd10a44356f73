module llr_driver (
  input  logic         clk,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [159:0] llr_data,
  output logic         llr_first,
  output logic         llr_last
);

  localparam int MAX_BEATS = 16384;

  logic [175:0] stimulus [0:MAX_BEATS-1];   // {gap, 3'b0, first, 3'b0, last, data}
  int beat_count;
  int sent;                                 // beats taken by the design
  bit stop_request;
  bit busy;
  logic [31:0] noise;

  initial begin
    beat_count = 0;
    sent = 0;
    stop_request = 1'b0;
    busy = 1'b0;
    noise = 32'h1234_5678;
    llr_valid = 1'b0;
    llr_data = '0;
    llr_first = 1'b0;
    llr_last = 1'b0;
  end

  task automatic load(input string directory, input int count);
    for (int i = 0; i < MAX_BEATS; i++)
      stimulus[i] = '0;
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    beat_count = count;
    sent = 0;
  endtask

  // Adds the beats of another case after those loaded.
  task automatic append(input string directory, input int count);
    $readmemh({directory, "/stimulus.hex"}, stimulus, beat_count, beat_count + count - 1);
    beat_count += count;
  endtask

  // Beats that the bench writes one by one instead of a case file
  task automatic clear(input int count);
    for (int i = 0; i < MAX_BEATS; i++)
      stimulus[i] = '0;
    beat_count = count;
    sent = 0;
  endtask

  function automatic void put(input int index, input logic [159:0] data, input bit first, input bit last);
    stimulus[index] = {8'd0, 3'd0, first, 3'd0, last, data};
  endfunction

  function automatic int gap_of(input int index);
    return int'(stimulus[index][175:168]);
  endfunction

  // Index of the first beat with llr_first at or after index, or beat_count
  function automatic int next_first(input int index);
    for (int i = index; i < beat_count; i++)
      if (stimulus[i][164])
        return i;
    return beat_count;
  endfunction

  // Idle data is a pseudo-random pattern, so that nothing may take it for a beat.
  task automatic idle_beat();
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    llr_valid = 1'b0;
    llr_data = {5{noise}};
    llr_first = 1'b0;
    llr_last = 1'b0;
  endtask

  // PLAY
  // Beats first to limit - 1 are offered in order from the next falling edge.
  task automatic play(input int first, input int limit);
    int gap;
    busy = 1'b1;
    @(negedge clk);
    for (int i = first; i < limit && !stop_request; i++) begin
      gap = gap_of(i);
      if (gap > 0) begin
        idle_beat();
        repeat (gap)
          @(negedge clk);
      end
      llr_valid = 1'b1;
      llr_data = stimulus[i][159:0];
      llr_first = stimulus[i][164];
      llr_last = stimulus[i][160];
      forever begin
        @(posedge clk);
        if (llr_ready === 1'b1 || stop_request)
          break;
      end
      if (llr_ready === 1'b1)
        sent++;
      @(negedge clk);
    end
    idle_beat();
    busy = 1'b0;
  endtask

endmodule
