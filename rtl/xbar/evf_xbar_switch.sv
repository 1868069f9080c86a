// ============================================================================
// evf_xbar_switch.sv
// Crossbar allocator, grant register and output stages
// ============================================================================
module evf_xbar_switch
  import evf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  request,
  output logic [NUM_PORTS-1:0]                 dequeue,
  input  logic [NUM_PORTS-1:0][FLIT_W-1:0]     read_data,
  output logic [NUM_PORTS-1:0]                 out_valid,
  input  logic [NUM_PORTS-1:0]                 out_ready,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]     out_data,
  output logic                                 busy
);

  // Request, grant and select matrices are indexed [output][input]
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] arbiter_grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_q;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]    switch_data;
  logic [NUM_PORTS-1:0]                switch_valid;
  logic [NUM_PORTS-1:0]                available;
  logic [NUM_PORTS-1:0]                output_busy;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_request
    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
      assign output_request[o][i] = request[i][o];
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration and dequeue
  // ---------------------------------------------------------------------------
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_arbiter
    evf_xbar_arbiter #(
      .N (NUM_PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (output_request[o]),
      .enable  (available[o]),
      .grant   (arbiter_grant[o])
    );
  end

  // An input requests one output at most, so it gets one grant at most
  always_comb begin
    dequeue = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      dequeue = dequeue | arbiter_grant[o];
    end
  end

  // ---------------------------------------------------------------------------
  // Grant register
  // ---------------------------------------------------------------------------
  // The grant is registered on the dequeue edge and the flit crosses the
  // switch in the next cycle, which keeps the data select off the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= arbiter_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Data select
  // ---------------------------------------------------------------------------
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_select
    assign switch_valid[o] = |grant_q[o];

    logic [FLIT_W-1:0] selected;

    always_comb begin
      selected = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (grant_q[o][i]) begin
          selected = selected | read_data[i];
        end
      end
    end

    assign switch_data[o] = selected;
  end

  // ---------------------------------------------------------------------------
  // Output stages
  // ---------------------------------------------------------------------------
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    evf_xbar_output u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (switch_valid[o]),
      .in_data   (switch_data[o]),
      .available (available[o]),
      .out_valid (out_valid[o]),
      .out_ready (out_ready[o]),
      .out_data  (out_data[o]),
      .busy      (output_busy[o])
    );
  end

  assign busy = |output_busy | |switch_valid;

endmodule
