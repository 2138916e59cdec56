// Scan shift driver and checker

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int MAX_CYCLES = 32768
) (
  output logic              clk,
  output logic              shift_edge,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Shift clock of 125 MHz
  localparam real PERIOD_NS = 8.0;
  localparam int WINDOW = 64;

  int length [CHAINS];
  int invert [CHAINS];
  int cycles;
  int failed;
  int passed;
  int unsigned seed;
  bit [31:0] state [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Next bit of a chain's xorshift sequence
  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // Delay and polarity at which the pattern comes out, or -1
  function automatic int find_delay(int chain, output bit inverted);
    int matched;
    for (int delay = 0; delay + WINDOW < cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        matched = 0;
        for (int bit_index = delay; bit_index < cycles; bit_index++) begin
          if ($isunknown(observed[chain][bit_index])
              || observed[chain][bit_index] != (pattern[chain][bit_index - delay] ^ polarity[0])) begin
            break;
          end
          matched++;
        end
        if (matched == cycles - delay) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    clk = 1'b0;
    shift_edge = 1'b0;
    scan_in = '0;

    // Read the expected chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = length[chain] % 2;
      end
      cycles = (2 * length[chain] + WINDOW > cycles) ? 2 * length[chain] + WINDOW : cycles;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
    if (!$value$plusargs("pattern=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (chain + 1);
    end
    $display("scan: shifting %0d cycles through %0d chains, pattern seed %0d", cycles, CHAINS, seed);

    // Shift, with the inputs set in the high phase and the outputs read late in the low phase
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(PERIOD_NS / 4);
      shift_edge = !shift_edge;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = next_bit(chain);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 4);
      clk = 1'b0;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS / 4);
      if (cycle % 4096 == 4095) begin
        $display("scan: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Compare each chain's output with its input, delayed by the length and inverted by every flop
    // The harness passes the polarity, which differs from the length's parity only where an inverter sits in the chain.
    failed = 0;
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknown;
      int unknown_before;
      int first_bad;
      int delay;
      bit inverted;
      bit parity;
      parity = invert[chain][0];
      mismatches = 0;
      unknown = 0;
      unknown_before = 0;
      first_bad = -1;
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        unknown_before += $isunknown(observed[chain][cycle]);
      end
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end else if (observed[chain][cycle] != (pattern[chain][cycle - length[chain]] ^ parity)) begin
          mismatches++;
        end else begin
          continue;
        end
        if (first_bad < 0) begin
          first_bad = cycle;
        end
      end
      if (mismatches == 0 && unknown == 0) begin
        $display("scan: chain %0d length %0d, %0d bits out %0s, passed (%0d unknown bits before it filled)", chain,
                 length[chain], cycles - length[chain], parity ? "inverted" : "as shifted in", unknown_before);
        passed++;
        continue;
      end
      failed++;
      delay = find_delay(chain, inverted);
      $display("scan: chain %0d FAILED: expected length %0d, %0d mismatches and %0d unknown bits from cycle %0d",
               chain, length[chain], mismatches, unknown, first_bad);
      if (delay >= 0) begin
        $display("scan: chain %0d passes the pattern after %0d cycles%s", chain, delay, inverted ? ", inverted" : "");
      end else begin
        $display("scan: chain %0d passes the pattern at no delay", chain);
      end
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
