// ============================================================================
// evf_reset_sync.sv
// Reset synchronizer, synchronous assertion and release
// ============================================================================
module evf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // No asynchronous path: the scan flops of the library have no reset pin
  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_in_n;
    reset_stage2 <= reset_stage1;
  end

  assign rst_out_n = reset_stage2;

endmodule
