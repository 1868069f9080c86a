// ============================================================================
// evf_xbar_arbiter.sv
// Round-robin arbiter for one crossbar output
// ============================================================================
module evf_xbar_arbiter #(
  parameter int N = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked_request;
  logic [N-1:0] masked_prefix;
  logic [N-1:0] plain_prefix;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;
  logic [N-1:0] mask_next;
  logic         masked_any;

  // Bit k is the OR of bits 0 to k. The loop runs over the log2(N) levels of
  // a parallel prefix, so the depth does not grow with the request index.
  function automatic logic [N-1:0] prefix_or(input logic [N-1:0] value);
    logic [N-1:0] level;
    level = value;
    for (int span = 1; span < N; span = span * 2) begin
      level = level | (level << span);
    end
    return level;
  endfunction

  // ---------------------------------------------------------------------------
  // Masked and plain priority
  // ---------------------------------------------------------------------------
  // The mask holds the requests above the last grant. When none of them is
  // requesting, the plain search from request 0 wraps the pointer around.
  assign masked_request = request & priority_mask;
  assign masked_prefix  = prefix_or(masked_request);
  assign plain_prefix   = prefix_or(request);
  assign masked_any     = masked_prefix[N-1];

  assign masked_grant = masked_request & ~(masked_prefix << 1);
  assign plain_grant  = request & ~(plain_prefix << 1);

  always_comb begin
    grant     = '0;
    mask_next = plain_prefix << 1;
    if (masked_any) begin
      mask_next = masked_prefix << 1;
    end
    if (enable) begin
      grant = masked_any ? masked_grant : plain_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (enable && plain_prefix[N-1]) begin
      priority_mask <= mask_next;
    end
  end

endmodule
