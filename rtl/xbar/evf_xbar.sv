// ============================================================================
// evf_xbar.sv
// Ten-port crossbar partition
// ============================================================================
module evf_xbar #(
  parameter int QDEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       scan_out,
  input  logic [9:0]       in_valid,
  output logic [9:0]       in_ready,
  input  logic [9:0][63:0] in_data,
  output logic [9:0]       out_valid,
  input  logic [9:0]       out_ready,
  output logic [9:0][63:0] out_data,
  output logic             busy
);

  // Queue write at capture, grant registered at dequeue, then output register
  logic             reset_n_q;
  logic [9:0][9:0]  request;
  logic [9:0]       dequeue;
  logic [9:0][63:0] read_data;
  logic [9:0]       queue_busy;
  logic             switch_busy;
  logic             busy_q;

  // Chains are stitched by the flow
  assign scan_out = 4'b0;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Input queues
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 10; i++) begin : g_queue
    evf_xbar_queue #(
      .QDEPTH (QDEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (reset_n_q),
      .scan_en   (scan_en),
      .in_valid  (in_valid[i]),
      .in_ready  (in_ready[i]),
      .in_data   (in_data[i]),
      .request   (request[i]),
      .grant     (dequeue[i]),
      .read_data (read_data[i]),
      .busy      (queue_busy[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Switch and output registers
  // ---------------------------------------------------------------------------
  evf_xbar_switch u_switch (
    .clk       (clk),
    .rst_n     (reset_n_q),
    .scan_en   (scan_en),
    .request   (request),
    .dequeue   (dequeue),
    .read_data (read_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .busy      (switch_busy)
  );

  // ---------------------------------------------------------------------------
  // Busy report
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= |queue_busy | switch_busy;
    end
  end

  assign busy = busy_q;

endmodule
