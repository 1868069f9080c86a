// ============================================================================
// evf_clock_gate.sv
// Integrated clock gate with reset and scan enable
// ============================================================================
module evf_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  // The domain's reset opens the gate, so gated registers see their synchronous reset
  logic enable;

  assign enable = en | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
