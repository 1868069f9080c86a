// ============================================================================
// evf_scan_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================
// SCAN_TOP names the level, SCAN_CHAINS its chain count and SCAN_CYCLES
// the shift length. SCAN_PCLK adds the APB clock, which shifts with clk.
module evf_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  bit                pattern  [CHAINS][CYCLES];
  logic              observed [CHAINS][CYCLES];
  bit   [31:0]       lfsr     [CHAINS];
  int                failures;

  `SCAN_TOP dut (
    .clk      (clk),
`ifdef SCAN_PCLK
    .pclk     (clk),
`endif
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each chain takes its own pseudo-random sequence. The input changes and
  // the output is sampled at the falling edge, so the output in cycle t
  // shows the input of cycle t - L for a chain of L flops.
  initial begin
    failures = 0;
    clk      = 1'b0;
    for (int c = 0; c < CHAINS; c++) lfsr[c] = 32'h1234_5678 ^ (32'(c) * 32'h9E37_79B9);

    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = scan_out[c];
        lfsr[c]        = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        pattern[c][t]  = lfsr[c][0];
        scan_in[c]     = pattern[c][t];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) check_chain(c);
    if (failures == 0) $display("SCAN SHIFT OK: %0d chains", CHAINS);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Length and polarity of each chain
  // ---------------------------------------------------------------------------
  // The shortest delay at which the output repeats the input, inverted or
  // not, over at least 64 cycles after the chain has been flushed.
  task automatic check_chain(int c);
    int  found;
    bit  invert;
    bit  match;
    found = -1;
    for (int length = 1; length <= CYCLES - 64 && found < 0; length++) begin
      invert = observed[c][length] ^ pattern[c][0];
      match  = 1;
      for (int t = length; t < CYCLES && match; t++) begin
        if (observed[c][t] !== (pattern[c][t - length] ^ invert)) match = 0;
      end
      if (match) found = length;
    end
    if (found < 0) begin
      failures++;
      $display("SCAN chain %0d: no shifted copy of its input within %0d cycles", c, CYCLES - 64);
    end else begin
      if (invert) $display("SCAN chain %0d: length %0d, inverted", c, found);
      else $display("SCAN chain %0d: length %0d, true", c, found);
    end
  endtask

endmodule
