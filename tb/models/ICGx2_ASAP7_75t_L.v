// ============================================================================
// ICGx2_ASAP7_75t_L.v
// Simulation model of the library clock gate, for own runs
// ============================================================================
module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */

  // Latch is open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
