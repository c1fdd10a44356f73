// Core side of register requests: commands, status, counters and ring reads.
module core_requests (
  input  logic        clk,
  input  logic        reset,
  input  logic        axi_reset,
  input  logic        axi_rise_next,

  // REQUEST AND RESPONSE
  input  logic        request_toggle,
  input  logic [11:0] request_address,
  input  logic [2:0]  request_command,
  input  logic [1:0]  request_tag,
  output logic        response_toggle,
  output logic [1:0]  response_tag,
  output logic [56:0] response_data,

  // COMMANDS
  output logic        command_freeze,
  output logic        command_rearm,
  output logic        command_clear,

  // STATUS AND COUNTERS
  input  logic        frozen,
  input  logic        stream_open,
  input  logic [15:0] frozen_position,
  input  logic [31:0] positions,
  input  logic [31:0] failed_positions,
  input  logic [31:0] bit_errors,
  input  logic [31:0] bursts,

  // BURST RING
  output logic        burst_read,
  output logic [7:0]  burst_index,
  input  logic        burst_valid,
  input  logic [56:0] burst_data,

  // ENGINE RINGS
  output logic [3:0]  ring_read,
  output logic [7:0]  ring_address,
  input  logic [3:0]  ring_valid,
  input  logic [127:0] ring_data
);

  // ADDRESS DECODE (word addresses)
  logic       is_command;
  logic       is_burst;
  logic       is_engine;
  logic [1:0] engine;
  logic [31:0] register_value;

  assign is_command = request_address == 12'h003;
  assign is_burst = request_address[10];
  assign is_engine = request_address[11];
  assign engine = request_address[9:8];
  assign burst_index = request_address[8:1];
  assign ring_address = request_address[7:0];

  always_comb begin
    case (request_address[3:0])
      4'h4:    register_value = {30'd0, stream_open, frozen};
      4'h5:    register_value = {16'd0, frozen_position};
      4'h8:    register_value = positions;
      4'h9:    register_value = failed_positions;
      4'hA:    register_value = bit_errors;
      4'hB:    register_value = bursts;
      default: register_value = 32'd0;
    endcase
  end

  // REQUEST HANDLING
  // While either domain is in reset the seen copy follows the request toggle,
  // so a request acts only once both domains run. An AXI reset also abandons
  // the request in service. axi_reset is the clk-domain copy that the AXI
  // domain samples, so it leads that domain's own reset by a clk cycle or
  // more. The AXI domain's copy stays unknown until its first axi_clk edge,
  // which can come after the core reset has ended.
  logic seen;
  logic busy;
  logic waiting_burst;
  logic start;
  logic immediate;
  logic burst_done;
  logic engine_done;
  logic [31:0] engine_data;

  assign start = (request_toggle != seen) & ~busy & ~axi_reset;
  assign immediate = start & ~is_burst & ~is_engine;
  assign burst_done = busy & waiting_burst & burst_valid;
  assign engine_done = busy & ~waiting_burst & ring_valid[engine];
  assign engine_data = ring_data[32*engine +: 32];

  always_ff @(posedge clk) begin
    if (reset | axi_reset) begin
      seen <= request_toggle;
    end else if (start) begin
      seen <= request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | axi_reset) begin
      busy <= 1'b0;
      waiting_burst <= 1'b0;
    end else if (start & (is_burst | is_engine)) begin
      busy <= 1'b1;
      waiting_burst <= is_burst;
    end else if (burst_done | engine_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_freeze <= 1'b0;
      command_rearm <= 1'b0;
      command_clear <= 1'b0;
      burst_read <= 1'b0;
      ring_read <= 4'd0;
    end else begin
      command_freeze <= immediate & is_command & request_command[0];
      command_rearm <= immediate & is_command & request_command[1];
      command_clear <= immediate & is_command & request_command[2];
      burst_read <= start & is_burst;
      for (int index = 0; index < 4; index++) begin
        ring_read[index] <= start & is_engine & (engine == 2'(index));
      end
    end
  end

  // RESPONSE
  // The response registers change only on edges where axi_clk does not rise,
  // so a response that is ready on the other edge waits one cycle. The address
  // of the request stays unchanged until its response arrives.
  logic respond;
  logic respond_waiting;
  logic respond_now;
  logic [56:0] response_value;

  assign respond = immediate | burst_done | engine_done;
  assign respond_now = (respond | respond_waiting) & ~axi_rise_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      respond_waiting <= 1'b0;
    end else begin
      respond_waiting <= (respond | respond_waiting) & axi_rise_next;
    end
  end

  always_comb begin
    if (is_burst) begin
      response_value = burst_data;
    end else if (is_engine) begin
      response_value = {25'd0, engine_data};
    end else begin
      response_value = {25'd0, register_value};
    end
  end

  always_ff @(posedge clk) begin
    if (~axi_rise_next) begin
      if (reset) begin
        response_toggle <= 1'b0;
        response_tag <= 2'd0;
      end else if (respond_now) begin
        response_toggle <= ~response_toggle;
        response_tag <= request_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond_now) begin
      response_data <= response_value;
    end
  end

endmodule
