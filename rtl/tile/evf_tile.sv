// ============================================================================
// evf_tile.sv
// Tile partition with two evaluator lanes
// ============================================================================
module evf_tile
  import evf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]         scan_out,
  input  logic [SLICE_W-1:0] slice_id,
  input  logic [TIME_W-1:0]  time_now,
  input  logic               time_epoch,

  input  logic               ev0_in_valid,
  output logic               ev0_in_ready,
  input  logic [FLIT_W-1:0]  ev0_in_data,
  output logic               ev0_out_valid,
  input  logic               ev0_out_ready,
  output logic [FLIT_W-1:0]  ev0_out_data,
  input  logic               ev0_idle,

  input  logic               ev1_in_valid,
  output logic               ev1_in_ready,
  input  logic [FLIT_W-1:0]  ev1_in_data,
  output logic               ev1_out_valid,
  input  logic               ev1_out_ready,
  output logic [FLIT_W-1:0]  ev1_out_data,
  input  logic               ev1_idle,

  output logic               xo0_valid,
  input  logic               xo0_ready,
  output logic [FLIT_W-1:0]  xo0_data,
  output logic               xo1_valid,
  input  logic               xo1_ready,
  output logic [FLIT_W-1:0]  xo1_data,

  input  logic               xi0_valid,
  output logic               xi0_ready,
  input  logic [FLIT_W-1:0]  xi0_data,
  input  logic               xi1_valid,
  output logic               xi1_ready,
  input  logic [FLIT_W-1:0]  xi1_data,

  output logic               sp_valid,
  input  logic               sp_ready,
  output logic [FLIT_W-1:0]  sp_data,

  output logic               rep0_busy,
  output logic               rep0_idle,
  output logic               rep0_epoch,
  output logic               rep0_next_valid,
  output logic [4:0]         rep0_next_offset,
  output logic               rep0_credit,
  output logic               rep0_credit_phase,
  output logic               rep0_late,

  output logic               rep1_busy,
  output logic               rep1_idle,
  output logic               rep1_epoch,
  output logic               rep1_next_valid,
  output logic [4:0]         rep1_next_offset,
  output logic               rep1_credit,
  output logic               rep1_credit_phase,
  output logic               rep1_late,

  input  logic               tl_valid,
  input  logic               tl_lane,
  input  logic               tl_table,
  input  logic [7:0]         tl_addr,
  input  logic [FLIT_W-1:0]  tl_data,
  output logic               tl_done
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input flops
  // ---------------------------------------------------------------------------
  logic               ready_rst_n;
  logic               core_rst_n;
  logic [SLICE_W-1:0] slice_q;
  logic [TIME_W-1:0]  time_q;
  logic               epoch_q;

  always_ff @(posedge clk) begin
    slice_q <= slice_id;
    time_q  <= time_now;
  end

  // The ready flops of the evaluator and ingress ports take the captured
  // reset, the rest of the tile one cycle later. A synchronously reset ready
  // falls one edge after its reset arrives, so this keeps every ready low
  // in each cycle that the logic behind it spends in reset.
  always_ff @(posedge clk) begin
    ready_rst_n <= rst_n;
    core_rst_n  <= ready_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      epoch_q <= 1'b0;
    end else begin
      epoch_q <= time_epoch;
    end
  end

  // ---------------------------------------------------------------------------
  // Table load
  // ---------------------------------------------------------------------------
  logic              load_valid;
  logic              load_lane;
  logic              load_table;
  logic [7:0]        load_addr;
  logic [FLIT_W-1:0] load_data;
  logic              load_clock;
  logic [1:0]        load_index;
  logic [1:0]        load_fanout;

  evf_clock_gate u_load_gate (
    .clk     (clk),
    .en      (tl_valid),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .gclk    (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_lane  <= tl_lane;
    load_table <= tl_table;
    load_addr  <= tl_addr;
    load_data  <= tl_data;
  end

  // The macro takes the word on the edge after capture, and tl_done rises
  // from that same edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_valid <= 1'b0;
      tl_done    <= 1'b0;
    end else begin
      load_valid <= tl_valid;
      tl_done    <= load_valid;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_load
    assign load_index[l]  = load_valid & (load_lane == 1'(l)) & !load_table;
    assign load_fanout[l] = load_valid & (load_lane == 1'(l)) & load_table;
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [1:0]             lane_spill_valid;
  logic [1:0]             lane_spill_pop;
  logic [1:0][FLIT_W-1:0] lane_spill_data;
  logic                   spill_busy;

  evf_lane u_lane0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ready_rst_n      (ready_rst_n),
    .scan_en          (scan_en),
    .slice_id         (slice_q),
    .time_in          (time_q),
    .epoch_in         (epoch_q),
    .ev_in_valid      (ev0_in_valid),
    .ev_in_ready      (ev0_in_ready),
    .ev_in_data       (ev0_in_data),
    .ev_out_valid     (ev0_out_valid),
    .ev_out_ready     (ev0_out_ready),
    .ev_out_data      (ev0_out_data),
    .ev_idle          (ev0_idle),
    .xo_valid         (xo0_valid),
    .xo_ready         (xo0_ready),
    .xo_data          (xo0_data),
    .xi_valid         (xi0_valid),
    .xi_ready         (xi0_ready),
    .xi_data          (xi0_data),
    .spill_valid      (lane_spill_valid[0]),
    .spill_pop        (lane_spill_pop[0]),
    .spill_data       (lane_spill_data[0]),
    .spill_busy       (spill_busy),
    .load_index       (load_index[0]),
    .load_fanout      (load_fanout[0]),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .rep_busy         (rep0_busy),
    .rep_idle         (rep0_idle),
    .rep_epoch        (rep0_epoch),
    .rep_next_valid   (rep0_next_valid),
    .rep_next_offset  (rep0_next_offset),
    .rep_credit       (rep0_credit),
    .rep_credit_phase (rep0_credit_phase),
    .rep_late         (rep0_late)
  );

  evf_lane u_lane1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ready_rst_n      (ready_rst_n),
    .scan_en          (scan_en),
    .slice_id         (slice_q),
    .time_in          (time_q),
    .epoch_in         (epoch_q),
    .ev_in_valid      (ev1_in_valid),
    .ev_in_ready      (ev1_in_ready),
    .ev_in_data       (ev1_in_data),
    .ev_out_valid     (ev1_out_valid),
    .ev_out_ready     (ev1_out_ready),
    .ev_out_data      (ev1_out_data),
    .ev_idle          (ev1_idle),
    .xo_valid         (xo1_valid),
    .xo_ready         (xo1_ready),
    .xo_data          (xo1_data),
    .xi_valid         (xi1_valid),
    .xi_ready         (xi1_ready),
    .xi_data          (xi1_data),
    .spill_valid      (lane_spill_valid[1]),
    .spill_pop        (lane_spill_pop[1]),
    .spill_data       (lane_spill_data[1]),
    .spill_busy       (spill_busy),
    .load_index       (load_index[1]),
    .load_fanout      (load_fanout[1]),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .rep_busy         (rep1_busy),
    .rep_idle         (rep1_idle),
    .rep_epoch        (rep1_epoch),
    .rep_next_valid   (rep1_next_valid),
    .rep_next_offset  (rep1_next_offset),
    .rep_credit       (rep1_credit),
    .rep_credit_phase (rep1_credit_phase),
    .rep_late         (rep1_late)
  );

  // ---------------------------------------------------------------------------
  // Spill arbiter and tile spill register
  // ---------------------------------------------------------------------------
  logic spill_priority;
  logic spill_choice;
  logic spill_ready;
  logic spill_take;

  assign spill_choice      = lane_spill_valid[1] & (!lane_spill_valid[0] | spill_priority);
  assign spill_take        = (|lane_spill_valid) & spill_ready;
  assign lane_spill_pop[0] = spill_take & !spill_choice;
  assign lane_spill_pop[1] = spill_take & spill_choice;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spill_priority <= 1'b0;
    end else if (spill_take) begin
      spill_priority <= !spill_choice;
    end
  end

  evf_station #(
    .W (FLIT_W)
  ) u_spill (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (|lane_spill_valid),
    .in_ready  (spill_ready),
    .in_data   (lane_spill_data[spill_choice]),
    .out_valid (sp_valid),
    .out_ready (sp_ready),
    .out_data  (sp_data),
    .busy      (spill_busy)
  );

endmodule
