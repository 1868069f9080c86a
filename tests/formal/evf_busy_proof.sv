// ============================================================================
// evf_busy_proof.sv
// Proof harness of evaluator 3's busy report
// ============================================================================
module evf_busy_proof (
  input logic        clk,
  input logic        pclk,
  input logic        rst_n,
  input logic        presetn,
  input logic        ev3_in_valid,
  input logic [63:0] ev3_in_data,
  input logic        ev3_out_ready,
  input logic        ev3_idle
);

  logic        ev3_in_ready;
  logic        ev3_out_valid;
  logic [63:0] ev3_out_data;
  logic        fifo_busy;
  logic        expander_busy;
  logic        spill_busy;
  logic [1:0]  extend;
  logic        lane_rst_n;
  logic        busy_state;
  logic        core_rst_n;
  logic        tau_rst_n;
  logic [7:0]  snap_lane_busy;
  logic [7:0]  snap_lane_idle;
  logic [3:0]  snap_fabric_busy;

  // The proof script exposes the internal nets below as ports of the
  // flattened top, and makes the inputs left open here free.
  evf_top dut (
    .clk                                    (clk),
    .rst_n                                  (rst_n),
    .pclk                                   (pclk),
    .presetn                                (presetn),
    .scan_en                                (1'b0),
    .ev3_in_valid                           (ev3_in_valid),
    .ev3_in_ready                           (ev3_in_ready),
    .ev3_in_data                            (ev3_in_data),
    .ev3_out_valid                          (ev3_out_valid),
    .ev3_out_ready                          (ev3_out_ready),
    .ev3_out_data                           (ev3_out_data),
    .ev3_idle                               (ev3_idle),
    .\u_tile1.u_lane1.fifo_busy             (fifo_busy),
    .\u_tile1.u_lane1.expander_busy         (expander_busy),
    .\u_tile1.u_lane1.spill_busy            (spill_busy),
    .\u_tile1.u_lane1.u_wheel.extend        (extend),
    .\u_tile1.u_lane1.u_wheel.rst_n         (lane_rst_n),
    .\u_tile1.u_lane1.u_wheel.busy_state    (busy_state),
    .core_rst_n                             (core_rst_n),
    .\u_tau.rst_n                           (tau_rst_n),
    .\u_tau.snap_lane_busy                  (snap_lane_busy),
    .\u_tau.snap_lane_idle                  (snap_lane_idle),
    .\u_tau.snap_fabric_busy                (snap_fabric_busy)
  );

  // ---------------------------------------------------------------------------
  // Start in reset
  // ---------------------------------------------------------------------------
  logic [3:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 4'd8) begin
      edges <= edges + 4'd1;
    end
  end

  always_comb begin
    if (edges != 4'd8) begin
      assume (!rst_n);
    end
  end

  // Shortest core reset pulse of 4 clk cycles, counted at the edges that
  // sample rst_n
  logic [2:0] low_edges;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_edges <= 3'd0;
    end else if (low_edges != 3'd4) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (low_edges != 3'd0 && low_edges != 3'd4) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Idle rule of evaluator 3
  // ---------------------------------------------------------------------------
  // An event may be taken with idle high only at the edge after a released
  // event was taken. The bad run leaves this rule out.
  logic out_taken;

  always_ff @(posedge clk) begin
    out_taken <= ev3_out_valid & ev3_out_ready;
  end

`ifndef UNCONSTRAINED
  always @(posedge clk) begin
    if (ev3_in_valid && ev3_in_ready) begin
      assume (!ev3_idle || out_taken);
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Report stages
  // ---------------------------------------------------------------------------
  // The lane's busy term reaches the time-advance snapshot through the
  // wheel's report flop, the top's alignment flop and the snapshot flop, each
  // with a reset of its own. A mutant that drops the input FIFO's term can
  // change the snapshot bit only if the FIFO term was set while the
  // expander, spill and release-extension terms were clear, and no stage was
  // in reset on the way.
  logic fifo_alone;
  logic differ_report;
  logic differ_aligned;
  logic differ_snapshot;
  logic busy_report;
  logic busy_aligned;
  logic busy_snapshot;

  assign fifo_alone = fifo_busy & !expander_busy & !spill_busy & (extend == 2'd0);

  always_ff @(posedge clk) begin
    differ_report   <= lane_rst_n & fifo_alone;
    differ_aligned  <= core_rst_n & differ_report;
    differ_snapshot <= tau_rst_n & differ_aligned;
    busy_report     <= !lane_rst_n | busy_state;
    busy_aligned    <= core_rst_n & busy_report;
    busy_snapshot   <= !tau_rst_n | busy_aligned;
  end

  // ---------------------------------------------------------------------------
  // Claims
  // ---------------------------------------------------------------------------
  // The stage copy matches evaluator 3's snapshot bit, and whenever that bit
  // could differ, the same snapshot holds evaluator 3 not idle or a table
  // load busy, so it is not quiet.
  always @(posedge clk) begin
    if (edges == 4'd8) begin
      assert (busy_snapshot == snap_lane_busy[3]);
      assert (!differ_snapshot || !snap_lane_idle[3] || snap_fabric_busy[3]);
    end
  end

  // Cover witnesses show that the claim is not vacuous. The bit can differ,
  // also with evaluator 3 idle, where only the table load holds the step.
  always @(posedge clk) begin
    if (edges == 4'd8) begin
      cover (differ_snapshot);
      cover (differ_snapshot && snap_lane_idle[3]);
    end
  end

endmodule
