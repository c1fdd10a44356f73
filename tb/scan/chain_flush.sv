module chain_flush #(
  parameter int CHAINS = 4,
  parameter int PATTERN_BITS = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  localparam int MAX_LENGTH = 1 << 16;

  // CHAIN TABLE
  // One line a chain, {inverted, 7'b0, length[23:0]} in hex, from the netlist trace.
  logic [31:0] table_entry [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          longest;

  // PATTERN
  // Each chain has its own 16-bit LFSR sequence, so chains that cross show up too.
  bit          sent [CHAINS][];
  logic [15:0] lfsr [CHAINS];

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;
  string table_file;

  task automatic check_cycle(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      logic expected;
      source = cycle - length[chain] + 1;
      if (source < 0) begin
        continue;
      end
      expected = sent[chain][source] ^ inverted[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = cycle;
        end
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    done = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, table_entry);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_entry[chain]) || table_entry[chain][23:0] == 0 || table_entry[chain][23:0] >= MAX_LENGTH) begin
        $fatal(1, "chain table %s has no valid entry for chain %0d", table_file, chain);
      end
      length[chain] = table_entry[chain][23:0];
      inverted[chain] = table_entry[chain][31];
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[longest + PATTERN_BITS];
    end

    // SHIFT
    // A bit driven before edge n leaves the last flop after edge n + length - 1.
    // scan_in changes and scan_out is sampled at the falling edge.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check_cycle(cycle - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
    end
    @(negedge clk);
    check_cycle(longest + PATTERN_BITS - 1);

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= PATTERN_BITS) begin
        $display("chain %0d: %0d flops, %s, %0d bits compared", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", compared[chain]);
      end else begin
        failed_chains++;
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at cycle %0d", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", mismatches[chain], compared[chain],
                 first_mismatch[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    done = 1'b1;
  end

endmodule
