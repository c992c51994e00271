// ============================================================================
// scan_flush_tb.sv : shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_flush_tb;

  localparam integer CHAINS = `SCAN_CHAINS;
  localparam integer MARGIN = 32;
  localparam integer PERIOD = 40;

  reg               clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Traced length, polarity and group of each chain
  reg [31:0] chain_table [0:3*CHAINS-1];
  integer    length [0:CHAINS-1];
  reg        invert [0:CHAINS-1];
  reg        random [0:CHAINS-1];
  integer    run;
  integer    runs;

  integer span;
  integer sections;
  integer cycles;
  integer longest;
  integer chain;
  integer cycle;
  integer errors;
  integer unknowns;
  integer chain_errors [0:CHAINS-1];
  reg [31:0] state [0:CHAINS-1];
  reg [CHAINS-1:0] applied [0:16383];
  reg expected;
  reg seen;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    $readmemh("scan_chains.hex", chain_table);
    if (!$value$plusargs("run=%d", run))
      run = 0;
    if (!$value$plusargs("runs=%d", runs))
      runs = 1;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ((^chain_table[3 * chain + 2]) === 1'bx || chain_table[3 * chain] == 0) begin
        $display("SCAN FAIL bench: no length for chain %0d in scan_chains.hex", chain);
        $finish;
      end
      length[chain] = chain_table[3 * chain];
      invert[chain] = chain_table[3 * chain + 1][0];
      random[chain] = chain_table[3 * chain + 2] % runs == run;
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h2545f491 ^ (chain * 32'h9e3779b9);
      chain_errors[chain] = 0;
    end

    // Sections longer than any chain, every bit shifted out. Random data
    // costs the most time, so parallel runs share it out by group. A chain
    // outside this run's group shifts zeros, then ones; one inside shifts
    // random bits, then ones, and a single run adds zeros between the two.
    span = longest + MARGIN;
    sections = (runs == 1) ? 3 : 2;
    cycles = sections * span + longest;
    if (cycles > 16384) begin
      $display("SCAN FAIL bench: %0d cycles exceed the pattern store", cycles);
      $finish;
    end
    errors = 0;
    unknowns = 0;

    // Bits are applied and scan_out is sampled at falling edges, so the bit
    // applied in cycle m reaches scan_out in cycle m + length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = applied[cycle - length[chain]][chain] ^ invert[chain];
          seen = scan_out[chain];
          if (seen !== expected) begin
            if (seen !== 1'b0 && seen !== 1'b1)
              unknowns = unknowns + 1;
            errors = errors + 1;
            chain_errors[chain] = chain_errors[chain] + 1;
            if (chain_errors[chain] <= 3)
              $display("SCAN MISMATCH chain %0d cycle %0d: expected %b, scan_out %b", chain, cycle, expected, seen);
          end
        end
      end

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        if (cycle < span)
          applied[cycle][chain] = state[chain][0] & random[chain];
        else
          applied[cycle][chain] = cycle >= (sections - 1) * span;
      end
      scan_in = applied[cycle];
      @(negedge clk);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (random[chain])
        $display("SCAN chain %0d: %0d flops, %0d bits checked (random, %0sones), %0d mismatches", chain,
                 length[chain], cycles - length[chain], (sections == 3) ? "zeros, " : "", chain_errors[chain]);
      else
        $display("SCAN chain %0d: %0d flops, %0d bits checked (zeros, ones), %0d mismatches", chain,
                 length[chain], cycles - length[chain], chain_errors[chain]);
    if (errors == 0)
      $display("SCAN PASS run %0d of %0d, %0d chains, %0d shift cycles", run + 1, runs, CHAINS, cycles);
    else
      $display("SCAN FAIL run %0d of %0d, %0d mismatches, %0d of them unknown", run + 1, runs, errors, unknowns);
    $finish;
  end

endmodule
