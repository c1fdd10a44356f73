// Window-decoder cluster: input buffer, four chained engines, decision checker and registers.
module ldpc_cluster
  import handoff_pkg::*;
(
  // CLOCK AND CORE RESET
  input  logic         clk,
  input  logic         rst_n,

  // LLR STREAM
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [159:0] llr_data,
  input  logic         llr_first,
  input  logic         llr_last,

  // DECISIONS
  output logic         dec_valid,
  output logic [63:0]  dec_data,
  output logic         dec_last,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         axi_rst_n,
  output logic         axi_clk_out,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int ENGINES = 4;

  // RESETS
  logic core_reset;
  logic core_reset_next;
  logic axi_reset_request;
  // verilator lint_off UNUSEDSIGNAL
  logic axi_reset_request_next;
  // verilator lint_on UNUSEDSIGNAL
  logic axi_rise_next;
  logic core_reset_to_axi;
  logic axi_reset_to_axi;
  logic axi_output_hold;

  reset_sync u_reset_sync_core (
    .clk        (clk),
    .reset_n    (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset),
    .reset_next (core_reset_next)
  );

  reset_sync u_reset_sync_axi (
    .clk        (clk),
    .reset_n    (axi_rst_n),
    .test_mode  (test_mode),
    .reset      (axi_reset_request),
    .reset_next (axi_reset_request_next)
  );

  // AXI CLOCK
  // The divider is cleared for one cycle as an AXI reset begins and then runs,
  // so the AXI domain is clocked through its reset and restarts at a fixed phase.
  logic divider_clear;
  logic divided_clk;
  logic axi_clk;

  axi_reset_control u_axi_reset_control (
    .clk               (clk),
    .core_reset        (core_reset),
    .axi_reset_request (axi_reset_request),
    .divider_clear     (divider_clear),
    .rise_next         (axi_rise_next),
    .core_reset_to_axi (core_reset_to_axi),
    .axi_reset_to_axi  (axi_reset_to_axi),
    .output_hold       (axi_output_hold)
  );

  clock_divider u_clock_divider (
    .clk         (clk),
    .clear       (divider_clear),
    .divided_clk (divided_clk)
  );

  clock_mux u_clock_mux (
    .clk_functional (divided_clk),
    .clk_test       (clk),
    .test_mode      (test_mode),
    .clk_out        (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // The multicycle on the AXI output hold in the top's constraints rests on this rule: a change of
  // the hold that comes at an edge where axi_clk does not rise is not followed by a rise of axi_clk
  // at the next clk edge, so the master sees every change a whole axi_clk period before it samples.
  output_hold_edge: assert property (@(posedge clk) disable iff (test_mode !== 1'b0)
    $changed(axi_output_hold) && !$rose(divided_clk) |=> !$rose(divided_clk));

  // INPUT BUFFER AND FEEDER
  logic         position_ready;
  logic         position_first;
  logic         position_last;
  logic         take_position;
  logic         read_request;
  logic         read_last;
  logic [255:0] read_data;
  logic         stream_open;

  llr_packer u_llr_packer (
    .clk            (clk),
    .reset          (core_reset),
    .reset_next     (core_reset_next),
    .scan_en        (scan_en),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_first      (llr_first),
    .llr_last       (llr_last),
    .position_ready (position_ready),
    .position_first (position_first),
    .position_last  (position_last),
    .take_position  (take_position),
    .read_request   (read_request),
    .read_last      (read_last),
    .read_data      (read_data),
    .stream_open    (stream_open)
  );

  logic         feeder_valid;
  logic         feeder_start;
  logic [383:0] feeder_data;

  feeder u_feeder (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .position_ready (position_ready),
    .position_first (position_first),
    .position_last  (position_last),
    .take_position  (take_position),
    .read_request   (read_request),
    .read_last      (read_last),
    .read_data      (read_data),
    .hout_valid     (feeder_valid),
    .hout_start     (feeder_start),
    .hout_data      (feeder_data)
  );

  // HAND-OFF CHAIN
  // Link k feeds engine k and link 4 takes engine 3's decisions and header to
  // the decision path. Link 0 carries only the planes that the feeder can set.
  logic         hin_valid [ENGINES];
  logic         hin_start [ENGINES];
  logic [511:0] hin_data [ENGINES];
  logic         hout_valid [ENGINES];
  logic         hout_start [ENGINES];
  logic [511:0] hout_data [ENGINES];
  logic [383:0] link0_data;

  spine_station #(.WIDTH(384)) u_link_station0 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (feeder_valid),
    .in_start  (feeder_start),
    .in_data   (feeder_data),
    .out_valid (hin_valid[0]),
    .out_start (hin_start[0]),
    .out_data  (link0_data)
  );

  assign hin_data[0] = {64'd0, link0_data[383:320], link0_data[319:256], link0_data[319:0]};

  spine_station #(.WIDTH(512)) u_link_station1 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (hout_valid[0]),
    .in_start  (hout_start[0]),
    .in_data   (hout_data[0]),
    .out_valid (hin_valid[1]),
    .out_start (hin_start[1]),
    .out_data  (hin_data[1])
  );

  spine_station #(.WIDTH(512)) u_link_station2 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (hout_valid[1]),
    .in_start  (hout_start[1]),
    .in_data   (hout_data[1]),
    .out_valid (hin_valid[2]),
    .out_start (hin_start[2]),
    .out_data  (hin_data[2])
  );

  spine_station #(.WIDTH(512)) u_link_station3 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (hout_valid[2]),
    .in_start  (hout_start[2]),
    .in_data   (hout_data[2]),
    .out_valid (hin_valid[3]),
    .out_start (hin_start[3]),
    .out_data  (hin_data[3])
  );

  // A final posterior of zero decides a one, like a negative one, so the
  // decision is taken from all seven planes before the station.
  logic [63:0] final_decisions;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      logic [6:0] posterior;
      for (int plane = 0; plane < 7; plane++) begin
        posterior[plane] = hout_data[3][64*plane + lane];
      end
      final_decisions[lane] = posterior[6] | (posterior[5:0] == 6'd0);
    end
  end

  logic        decision_valid;
  logic        decision_start;
  logic [63:0] decision_bits;
  header_t     decision_header;

  spine_station #(.WIDTH(64 + HEADER_WIDTH)) u_link_station4 (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (hout_valid[3]),
    .in_start  (hout_start[3]),
    .in_data   ({final_decisions, hout_data[3][HEADER_BIT +: HEADER_WIDTH]}),
    .out_valid (decision_valid),
    .out_start (decision_start),
    .out_data  ({decision_bits, decision_header})
  );

  // CONFIGURATION STATIONS
  logic [3:0]   offset;
  logic [15:0]  freeze_length;
  logic         freeze_on_failure;
  logic         frozen;
  logic [3:0]   ring_read;
  logic [7:0]   ring_address;
  logic [3:0]   ring_valid;
  logic [127:0] ring_data;
  logic         engine_rst_n [ENGINES];
  logic [3:0]   cfg_offset [ENGINES];
  logic         cfg_freeze [ENGINES];
  logic         cfg_ring_read [ENGINES];
  logic [7:0]   cfg_ring_address [ENGINES];
  logic         cfg_ring_valid [ENGINES];
  logic [31:0]  cfg_ring_data [ENGINES];
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]   engine_scan_out [ENGINES];
  // verilator lint_on UNUSEDSIGNAL

  config_station u_config_station0 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .offset           (offset),
    .freeze           (frozen),
    .ring_read        (ring_read[0]),
    .ring_address     (ring_address),
    .ring_valid       (ring_valid[0]),
    .ring_data        (ring_data[0 +: 32]),
    .engine_rst_n     (engine_rst_n[0]),
    .cfg_offset       (cfg_offset[0]),
    .cfg_freeze       (cfg_freeze[0]),
    .cfg_ring_read    (cfg_ring_read[0]),
    .cfg_ring_address (cfg_ring_address[0]),
    .cfg_ring_valid   (cfg_ring_valid[0]),
    .cfg_ring_data    (cfg_ring_data[0])
  );

  config_station u_config_station1 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .offset           (offset),
    .freeze           (frozen),
    .ring_read        (ring_read[1]),
    .ring_address     (ring_address),
    .ring_valid       (ring_valid[1]),
    .ring_data        (ring_data[32 +: 32]),
    .engine_rst_n     (engine_rst_n[1]),
    .cfg_offset       (cfg_offset[1]),
    .cfg_freeze       (cfg_freeze[1]),
    .cfg_ring_read    (cfg_ring_read[1]),
    .cfg_ring_address (cfg_ring_address[1]),
    .cfg_ring_valid   (cfg_ring_valid[1]),
    .cfg_ring_data    (cfg_ring_data[1])
  );

  config_station u_config_station2 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .offset           (offset),
    .freeze           (frozen),
    .ring_read        (ring_read[2]),
    .ring_address     (ring_address),
    .ring_valid       (ring_valid[2]),
    .ring_data        (ring_data[64 +: 32]),
    .engine_rst_n     (engine_rst_n[2]),
    .cfg_offset       (cfg_offset[2]),
    .cfg_freeze       (cfg_freeze[2]),
    .cfg_ring_read    (cfg_ring_read[2]),
    .cfg_ring_address (cfg_ring_address[2]),
    .cfg_ring_valid   (cfg_ring_valid[2]),
    .cfg_ring_data    (cfg_ring_data[2])
  );

  config_station u_config_station3 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .offset           (offset),
    .freeze           (frozen),
    .ring_read        (ring_read[3]),
    .ring_address     (ring_address),
    .ring_valid       (ring_valid[3]),
    .ring_data        (ring_data[96 +: 32]),
    .engine_rst_n     (engine_rst_n[3]),
    .cfg_offset       (cfg_offset[3]),
    .cfg_freeze       (cfg_freeze[3]),
    .cfg_ring_read    (cfg_ring_read[3]),
    .cfg_ring_address (cfg_ring_address[3]),
    .cfg_ring_valid   (cfg_ring_valid[3]),
    .cfg_ring_data    (cfg_ring_data[3])
  );

  // ENGINES
  ldpc_engine u_engine0 (
    .clk              (clk),
    .rst_n            (engine_rst_n[0]),
    .hin_valid        (hin_valid[0]),
    .hin_start        (hin_start[0]),
    .hin_data         (hin_data[0]),
    .hout_valid       (hout_valid[0]),
    .hout_start       (hout_start[0]),
    .hout_data        (hout_data[0]),
    .cfg_offset       (cfg_offset[0]),
    .cfg_freeze       (cfg_freeze[0]),
    .cfg_ring_read    (cfg_ring_read[0]),
    .cfg_ring_address (cfg_ring_address[0]),
    .cfg_ring_valid   (cfg_ring_valid[0]),
    .cfg_ring_data    (cfg_ring_data[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (engine_scan_out[0])
  );

  ldpc_engine u_engine1 (
    .clk              (clk),
    .rst_n            (engine_rst_n[1]),
    .hin_valid        (hin_valid[1]),
    .hin_start        (hin_start[1]),
    .hin_data         (hin_data[1]),
    .hout_valid       (hout_valid[1]),
    .hout_start       (hout_start[1]),
    .hout_data        (hout_data[1]),
    .cfg_offset       (cfg_offset[1]),
    .cfg_freeze       (cfg_freeze[1]),
    .cfg_ring_read    (cfg_ring_read[1]),
    .cfg_ring_address (cfg_ring_address[1]),
    .cfg_ring_valid   (cfg_ring_valid[1]),
    .cfg_ring_data    (cfg_ring_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (engine_scan_out[1])
  );

  ldpc_engine u_engine2 (
    .clk              (clk),
    .rst_n            (engine_rst_n[2]),
    .hin_valid        (hin_valid[2]),
    .hin_start        (hin_start[2]),
    .hin_data         (hin_data[2]),
    .hout_valid       (hout_valid[2]),
    .hout_start       (hout_start[2]),
    .hout_data        (hout_data[2]),
    .cfg_offset       (cfg_offset[2]),
    .cfg_freeze       (cfg_freeze[2]),
    .cfg_ring_read    (cfg_ring_read[2]),
    .cfg_ring_address (cfg_ring_address[2]),
    .cfg_ring_valid   (cfg_ring_valid[2]),
    .cfg_ring_data    (cfg_ring_data[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (engine_scan_out[2])
  );

  ldpc_engine u_engine3 (
    .clk              (clk),
    .rst_n            (engine_rst_n[3]),
    .hin_valid        (hin_valid[3]),
    .hin_start        (hin_start[3]),
    .hin_data         (hin_data[3]),
    .hout_valid       (hout_valid[3]),
    .hout_start       (hout_start[3]),
    .hout_data        (hout_data[3]),
    .cfg_offset       (cfg_offset[3]),
    .cfg_freeze       (cfg_freeze[3]),
    .cfg_ring_read    (cfg_ring_read[3]),
    .cfg_ring_address (cfg_ring_address[3]),
    .cfg_ring_valid   (cfg_ring_valid[3]),
    .cfg_ring_data    (cfg_ring_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (engine_scan_out[3])
  );

  // DECISIONS
  logic        end_valid;
  logic        end_real;
  logic        end_last;
  logic [15:0] end_index;

  decision_path u_decision_path (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .link_valid  (decision_valid),
    .link_start  (decision_start),
    .link_bits   (decision_bits),
    .link_header (decision_header),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_last    (dec_last),
    .end_valid   (end_valid),
    .end_real    (end_real),
    .end_last    (end_last),
    .end_index   (end_index)
  );

  logic        finish_valid;
  logic        finish_failed;
  logic        finish_last;
  logic [9:0]  finish_errors;
  logic [15:0] finish_index;
  logic        command_freeze;
  logic        command_rearm;
  logic        command_clear;
  logic [15:0] frozen_position;
  logic [31:0] positions;
  logic [31:0] failed_positions;
  logic [31:0] bit_errors;
  logic [31:0] bursts;
  logic        burst_open;
  logic [15:0] burst_length;

  decision_checker u_decision_checker (
    .clk               (clk),
    .reset             (core_reset),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .end_valid         (end_valid),
    .end_real          (end_real),
    .end_last          (end_last),
    .end_index         (end_index),
    .finish_valid      (finish_valid),
    .finish_failed     (finish_failed),
    .finish_last       (finish_last),
    .finish_errors     (finish_errors),
    .finish_index      (finish_index),
    .freeze_on_failure (freeze_on_failure),
    .freeze_length     (freeze_length),
    .command_freeze    (command_freeze),
    .command_rearm     (command_rearm),
    .command_clear     (command_clear),
    .burst_open        (burst_open),
    .burst_length      (burst_length),
    .frozen            (frozen),
    .frozen_position   (frozen_position),
    .positions         (positions),
    .failed_positions  (failed_positions),
    .bit_errors        (bit_errors)
  );

  logic        burst_read;
  logic [7:0]  burst_index;
  logic        burst_valid;
  logic [56:0] burst_data;

  burst_record u_burst_record (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .finish_valid  (finish_valid),
    .finish_failed (finish_failed),
    .finish_last   (finish_last),
    .finish_errors (finish_errors),
    .finish_index  (finish_index),
    .command_clear (command_clear),
    .bursts        (bursts),
    .burst_open    (burst_open),
    .burst_length  (burst_length),
    .read_request  (burst_read),
    .read_index    (burst_index),
    .read_valid    (burst_valid),
    .read_data     (burst_data)
  );

  // REGISTERS
  logic        request_toggle;
  logic [11:0] request_address;
  logic [2:0]  request_command;
  logic [1:0]  request_tag;
  logic        response_toggle;
  logic [1:0]  response_tag;
  logic [56:0] response_data;

  register_block u_register_block (
    .axi_clk           (axi_clk),
    .axi_reset_request (axi_reset_to_axi),
    .output_hold       (axi_output_hold),
    .core_reset        (core_reset_to_axi),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .freeze_on_failure (freeze_on_failure),
    .offset            (offset),
    .freeze_length     (freeze_length),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_command   (request_command),
    .request_tag       (request_tag),
    .response_toggle   (response_toggle),
    .response_tag      (response_tag),
    .response_data     (response_data)
  );

  core_requests u_core_requests (
    .clk              (clk),
    .reset            (core_reset),
    .axi_reset        (axi_reset_to_axi),
    .axi_rise_next    (axi_rise_next),
    .request_toggle   (request_toggle),
    .request_address  (request_address),
    .request_command  (request_command),
    .request_tag      (request_tag),
    .response_toggle  (response_toggle),
    .response_tag     (response_tag),
    .response_data    (response_data),
    .command_freeze   (command_freeze),
    .command_rearm    (command_rearm),
    .command_clear    (command_clear),
    .frozen           (frozen),
    .stream_open      (stream_open),
    .frozen_position  (frozen_position),
    .positions        (positions),
    .failed_positions (failed_positions),
    .bit_errors       (bit_errors),
    .bursts           (bursts),
    .burst_read       (burst_read),
    .burst_index      (burst_index),
    .burst_valid      (burst_valid),
    .burst_data       (burst_data),
    .ring_read        (ring_read),
    .ring_address     (ring_address),
    .ring_valid       (ring_valid),
    .ring_data        (ring_data)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL ties the outputs low.
  assign scan_out = 16'd0;

endmodule
