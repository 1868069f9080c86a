// ============================================================================
// evf_reset_pipe.sv
// Reset synchronizers and partition reset pipeline
// ============================================================================
module evf_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  output logic [3:0] tile_rst_n,
  output logic       xbar_rst_n,
  output logic       core_rst_n,
  output logic       core_stage_n,
  output logic       apb_rst_n
);

  logic core_sync_n;

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------
  evf_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  // One flop per partition port. Every partition registers its port once more,
  // so the top's own copy takes the same two stages to keep the slice in step.
  always_ff @(posedge clk) begin
    tile_rst_n   <= {4{core_sync_n}};
    xbar_rst_n   <= core_sync_n;
    core_stage_n <= core_sync_n;
    core_rst_n   <= core_stage_n;
  end

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------
  evf_reset_sync u_apb_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

endmodule
