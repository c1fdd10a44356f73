// AXI4-Lite register block in the AXI clock domain.
module register_block (
  input  logic        axi_clk,
  input  logic        axi_reset_request,
  input  logic        output_hold,
  input  logic        core_reset,

  // AXI4-LITE
  // verilator lint_off UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  // verilator lint_on UNUSEDSIGNAL

  // LOCAL REGISTERS
  output logic        freeze_on_failure,
  output logic [3:0]  offset,
  output logic [15:0] freeze_length,

  // CORE REQUESTS
  output logic        request_toggle,
  output logic [11:0] request_address,
  output logic [2:0]  request_command,
  output logic [1:0]  request_tag,
  input  logic        response_toggle,
  input  logic [1:0]  response_tag,
  input  logic [56:0] response_data
);

  localparam logic [31:0] ID = 32'h4C44_5043;

  // RESPONSE CODES
  // Only OKAY (00) and SLVERR (10) are answered, so one register bit holds each code.
  logic bresp_error;
  logic rresp_error;

  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

  // DOMAIN RESET
  logic axi_reset;

  always_ff @(posedge axi_clk) begin
    axi_reset <= axi_reset_request;
  end

  // ADDRESS MAP (word addresses)
  function automatic logic local_read(logic [13:0] word);
    return (word <= 14'h0002) | (word == 14'h0006);
  endfunction

  function automatic logic local_write(logic [13:0] word);
    return (word == 14'h0001) | (word == 14'h0002) | (word == 14'h0006);
  endfunction

  function automatic logic burst_entry(logic [13:9] word_high);
    return word_high == 5'b00010;
  endfunction

  function automatic logic core_read(logic [13:0] word);
    return (word >= 14'h0003) & (word <= 14'h0005)
         | ((word >= 14'h0008) & (word <= 14'h000B))
         | burst_entry(word[13:9])
         | (word[13:10] == 4'b0010);
  endfunction

  // READY AND VALID OUTPUTS
  // They are held low while output_hold is set, and the slave's own handshakes
  // use the held values, so it never takes a transfer that the master did not see.
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  assign s_axi_awready = awready_q & ~output_hold;
  assign s_axi_wready = wready_q & ~output_hold;
  assign s_axi_arready = arready_q & ~output_hold;
  assign s_axi_bvalid = bvalid_q & ~output_hold;
  assign s_axi_rvalid = rvalid_q & ~output_hold;

  // HELD ADDRESS AND DATA
  // Only bytes 0 and 1 hold writable bits, so only wdata[15:0] and wstrb[1:0] are kept.
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [13:0] write_word;
  logic [3:0]  write_bits;
  logic [15:4] write_upper_bits;
  logic        write_byte0;
  logic        write_byte1;
  logic [13:0] read_word;

  // SERVICE STATE
  logic        busy;
  logic        busy_read;
  logic        response_seen;
  logic        snapshot_valid;
  logic [7:0]  snapshot_index;
  logic [24:0] snapshot_high;

  logic        read_waiting;
  logic        write_waiting;
  logic        serve_read;
  logic        serve_write;
  logic        snapshot_hit;
  logic        read_to_core;
  logic        write_to_core;
  logic        response_arrived;
  logic        complete;
  logic        abandon;
  logic [31:0] local_value;
  logic        write_handshake;
  logic        read_handshake;

  assign read_waiting = read_address_held & ~rvalid_q;
  assign write_waiting = write_address_held & write_data_held & ~bvalid_q;
  assign serve_read = ~busy & read_waiting;
  assign serve_write = ~busy & ~read_waiting & write_waiting;

  assign snapshot_hit = burst_entry(read_word[13:9]) & read_word[0]
                      & snapshot_valid & (snapshot_index == read_word[8:1]);
  assign read_to_core = serve_read & ~local_read(read_word) & ~snapshot_hit
                      & core_read(read_word) & ~core_reset;
  assign write_to_core = serve_write & (write_word == 14'h0003) & ~core_reset;

  // A response counts only with the tag of the request in service and while
  // the core runs, because the toggle and tag fall back to zero in a core reset.
  assign response_arrived = (response_toggle != response_seen) & (response_tag == request_tag)
                          & ~core_reset;
  assign complete = busy & response_arrived;
  assign abandon = busy & core_reset;

  // Word 6 shares its low address bits with OFFSET, so it is decoded first.
  always_comb begin
    if (read_word == 14'h0006) begin
      local_value = {16'd0, freeze_length};
    end else begin
      case (read_word[1:0])
        2'd0:    local_value = ID;
        2'd1:    local_value = {31'd0, freeze_on_failure};
        default: local_value = {28'd0, offset};
      endcase
    end
  end

  assign write_handshake = s_axi_bvalid & s_axi_bready;
  assign read_handshake = s_axi_rvalid & s_axi_rready;

  // ADDRESS AND DATA CHANNELS
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= write_handshake | ~(write_address_held | (s_axi_awvalid & s_axi_awready));
      wready_q <= write_handshake | ~(write_data_held | (s_axi_wvalid & s_axi_wready));
      arready_q <= read_handshake | ~(read_address_held | (s_axi_arvalid & s_axi_arready));
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      if (write_handshake) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
      end else begin
        if (s_axi_awvalid & s_axi_awready) begin
          write_address_held <= 1'b1;
        end
        if (s_axi_wvalid & s_axi_wready) begin
          write_data_held <= 1'b1;
        end
      end
      if (read_handshake) begin
        read_address_held <= 1'b0;
      end else if (s_axi_arvalid & s_axi_arready) begin
        read_address_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      write_word <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid & s_axi_wready) begin
      write_bits <= s_axi_wdata[3:0];
      write_upper_bits <= s_axi_wdata[15:4];
      write_byte0 <= s_axi_wstrb[0];
      write_byte1 <= s_axi_wstrb[1];
    end
    if (s_axi_arvalid & s_axi_arready) begin
      read_word <= s_axi_araddr[15:2];
    end
  end

  // LOCAL REGISTERS
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      freeze_on_failure <= 1'b1;
      offset <= 4'd1;
    end else if (serve_write & write_byte0) begin
      if (write_word == 14'h0001) begin
        freeze_on_failure <= write_bits[0];
      end
      if (write_word == 14'h0002) begin
        offset <= write_bits;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      freeze_length <= 16'd0;
    end else if (serve_write & (write_word == 14'h0006)) begin
      if (write_byte0) begin
        freeze_length[7:0] <= {write_upper_bits[7:4], write_bits};
      end
      if (write_byte1) begin
        freeze_length[15:8] <= write_upper_bits[15:8];
      end
    end
  end

  // CORE REQUESTS
  // The request registers stay unchanged while a request is in service, so the
  // core reads them directly.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      request_toggle <= 1'b0;
      request_address <= 12'd0;
      request_command <= 3'd0;
      request_tag <= 2'd0;
      busy <= 1'b0;
      busy_read <= 1'b0;
    end else begin
      if (read_to_core | write_to_core) begin
        request_toggle <= ~request_toggle;
        request_address <= read_to_core ? read_word[11:0] : write_word[11:0];
        request_command <= write_to_core ? write_bits[2:0] & {3{write_byte0}} : 3'd0;
        request_tag <= request_tag + 2'd1;
        busy <= 1'b1;
        busy_read <= read_to_core;
      end else if (complete | abandon) begin
        busy <= 1'b0;
      end
    end
  end

  // The seen copy follows the response toggle in every cycle, so a late or
  // mismatched response is dropped.
  always_ff @(posedge axi_clk) begin
    response_seen <= response_toggle;
  end

  // READ RESPONSE
  logic [31:0] core_read_value;

  assign core_read_value = request_address[0] & burst_entry({2'b00, request_address[11:9]})
                         ? {7'd0, response_data[56:32]}
                         : response_data[31:0];

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      rvalid_q <= 1'b0;
      rresp_error <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else if (serve_read & ~read_to_core) begin
      rvalid_q <= 1'b1;
      if (local_read(read_word)) begin
        rresp_error <= 1'b0;
        s_axi_rdata <= local_value;
      end else if (snapshot_hit) begin
        rresp_error <= 1'b0;
        s_axi_rdata <= {7'd0, snapshot_high};
      end else begin
        rresp_error <= 1'b1;
        s_axi_rdata <= 32'd0;
      end
    end else if (busy & busy_read & (complete | abandon)) begin
      rvalid_q <= 1'b1;
      rresp_error <= ~complete;
      s_axi_rdata <= complete ? core_read_value : 32'd0;
    end else if (read_handshake) begin
      rvalid_q <= 1'b0;
      rresp_error <= 1'b0;
      s_axi_rdata <= 32'd0;
    end
  end

  // A successful LO read of a burst entry keeps its upper half for the HI read.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      snapshot_valid <= 1'b0;
      snapshot_index <= 8'd0;
      snapshot_high <= 25'd0;
    end else if (busy & busy_read & complete & burst_entry({2'b00, request_address[11:9]}) & ~request_address[0]) begin
      snapshot_valid <= 1'b1;
      snapshot_index <= request_address[8:1];
      snapshot_high <= response_data[56:32];
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      bvalid_q <= 1'b0;
      bresp_error <= 1'b0;
    end else if (serve_write & ~write_to_core) begin
      bvalid_q <= 1'b1;
      bresp_error <= ~local_write(write_word);
    end else if (busy & ~busy_read & (complete | abandon)) begin
      bvalid_q <= 1'b1;
      bresp_error <= ~complete;
    end else if (write_handshake) begin
      bvalid_q <= 1'b0;
      bresp_error <= 1'b0;
    end
  end

endmodule
