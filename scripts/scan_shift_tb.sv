// ============================================================================
// scan_shift_tb.sv  Shift test through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS    = 16;
  localparam int MAX_DEPTH = 4096;

  logic              core_clk;
  logic              aux_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open: with scan_en high every flop loads its scan input
  dpc_unit dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .aux_clk    (aux_clk),
    .aux_rst_n  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (test_mode)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit history [CHAINS][MAX_DEPTH];
  int longest;
  int errors;
  int checked [CHAINS];
  int unsigned state [CHAINS];

  // Both clocks at the 100 MHz shift rate, in phase
  initial begin
    core_clk = 1'b0;
    aux_clk  = 1'b0;
    forever begin
      #5;
      core_clk = ~core_clk;
      aux_clk  = ~aux_clk;
    end
  end

  function automatic bit next_bit(int chain);
    // 32-bit Galois LFSR, one seed per chain
    state[chain] = (state[chain] >> 1) ^ ((state[chain] & 1) ? 32'hA3000000 : 32'h0);
    return state[chain][0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        $display("FAIL no length or polarity given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] >= MAX_DEPTH) begin
        $display("FAIL chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    errors    = 0;

    // Shift for the longest chain and 64 cycles more. Inputs change at the
    // falling edge; the output seen then holds the bit shifted in
    // length cycles before, inverted once for each inverting stage.
    for (int cycle = 0; cycle < longest + 64; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = history[chain][(cycle - length[chain]) % MAX_DEPTH] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors++;
          end
          checked[chain]++;
        end
        history[chain][cycle % MAX_DEPTH] = next_bit(chain);
        scan_in[chain] = history[chain][cycle % MAX_DEPTH];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    end
    if (errors) begin
      $display("scan_shift_errors %0d FAIL", errors);
      $fatal(1);
    end
    $display("scan_shift_errors 0 PASS");
    $finish;
  end

endmodule
