// ============================================================================
// asap7_clock_gates.v
// Kit clock-gate cells for netlist scan simulation
// ============================================================================

// The kit's Liberty gives these cells as a state table, which Yosys does not
// turn into a model. The enable latch is open while the clock is low, and
// the test enable forces it open.
`define ASAP7_CLOCK_GATE(name)                   \
module name (                                    \
  output wire GCLK,                              \
  input  wire ENA,                               \
  input  wire SE,                                \
  input  wire CLK                                \
);                                               \
  reg enable_latch;                              \
  always @(CLK or ENA or SE) begin               \
    if (!CLK) begin                              \
      enable_latch = ENA | SE;                   \
    end                                          \
  end                                            \
  assign GCLK = CLK & enable_latch;              \
endmodule

// ---------------------------------------------------------------------------
// LVT
// ---------------------------------------------------------------------------
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

// ---------------------------------------------------------------------------
// RVT
// ---------------------------------------------------------------------------
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// ---------------------------------------------------------------------------
// SLVT
// ---------------------------------------------------------------------------
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
