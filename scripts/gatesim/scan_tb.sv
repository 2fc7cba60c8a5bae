`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam int PATTERN_BITS = 256;
  localparam int MARGIN_BITS = 64;
  localparam int SEARCH_FLOOR = 2048;

  function automatic int longest_chain();
    int longest = SEARCH_FLOOR;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_COMPLETE[chain] && CHAIN_LENGTHS[32*chain +: 32] > longest)
        longest = CHAIN_LENGTHS[32*chain +: 32];
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN_BITS + MARGIN_BITS;

  // one scan clock at every root, resets released, functional inputs left open
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

`ifdef GATESIM_QUADRANT
  mvc_quadrant dut (
    .clk_v    (scan_clk),
    .clk_q    (scan_clk),
    .clk_r    (scan_clk),
    .rst_v_n  (1'b1),
    .rst_q_n  (1'b1),
    .rst_r_n  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  mvc_vault dut (
    .clk_v    (scan_clk),
    .clk_r    (scan_clk),
    .rst_v_n  (1'b1),
    .rst_r_n  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  logic shifted_in [CHAINS][CYCLES];
  logic shifted_out [CHAINS][CYCLES];
  logic [31:0] random_state [CHAINS];

  // xorshift stream per chain
  function automatic logic next_bit(int chain);
    logic [31:0] state = random_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[chain] = state;
    return state[0];
  endfunction

  // twice the offset at which the first pattern bits leave the chain, plus one if inverted, or -1
  function automatic int find_offset(int chain);
    for (int offset = 0; offset + PATTERN_BITS <= CYCLES; offset++)
      for (int inversion = 0; inversion < 2; inversion++) begin
        bit match = 1'b1;
        for (int k = 0; k < PATTERN_BITS && match; k++)
          match = shifted_out[chain][offset + k] === (shifted_in[chain][k] ^ inversion[0]);
        if (match)
          return 2 * offset + inversion;
      end
    return -1;
  endfunction

  function automatic string polarity_name(logic inverts);
    return inverts ? "inverting" : "non-inverting";
  endfunction

  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      random_state[chain] = 32'h9e3779b9 * (chain + 1);

    // scan_in changes mid-cycle, and scan_out is sampled after it, so a chain of N flops delays by exactly N
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain][cycle] = next_bit(chain);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        shifted_out[chain][cycle] = scan_out[chain];
    end

    // declarations in a static block are initialized once, so every chain assigns its own
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int measured;

      length = CHAIN_COMPLETE[chain] ? int'(CHAIN_LENGTHS[32*chain +: 32]) : -1;
      mismatches = 0;
      if (length >= 0)
        for (int cycle = length; cycle < CYCLES; cycle++)
          if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length] ^ CHAIN_INVERTS[chain]))
            mismatches++;

      if (length >= 0 && mismatches == 0) begin
        $display("GATESIM chain %0d: %0d cycles, %0s, %0d bits checked", chain, length,
                 polarity_name(CHAIN_INVERTS[chain]), CYCLES - length);
      end else begin
        string expected;
        failures++;
        measured = find_offset(chain);
        if (length >= 0)
          expected = $sformatf("traced %0d cycles %0s", length, polarity_name(CHAIN_INVERTS[chain]));
        else
          expected = "broken in the trace";
        if (measured >= 0)
          $display("GATESIM chain %0d: FAIL, %0s, pattern seen after %0d cycles %0s", chain, expected, measured / 2,
                   polarity_name(measured[0]));
        else
          $display("GATESIM chain %0d: FAIL, %0s, pattern not seen at scan_out[%0d] in %0d cycles", chain, expected,
                   chain, CYCLES);
      end
    end

    if (failures == 0)
      $display("GATESIM PASS scan: %0d chains shift their pattern with the traced length and polarity", CHAINS);
    else
      $display("GATESIM FAIL scan: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
