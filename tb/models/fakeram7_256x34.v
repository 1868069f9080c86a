// ============================================================================
// fakeram7_256x34.v
// Simulation model of the 256x34 single-port SRAM macro
// ============================================================================
module fakeram7_256x34 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] mem [0:255];

  // Read data is only defined in the cycle after a read
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 34'bx;
    end else if (ce_in) begin
      rd_out       <= mem[addr_in];
    end else begin
      rd_out       <= 34'bx;
    end
  end

endmodule
