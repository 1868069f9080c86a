// ============================================================================
// evf_lane.sv
// One evaluator lane: input FIFO, expander and wheel
// ============================================================================
module evf_lane
  import evf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ready_rst_n,
  input  logic               scan_en,
  input  logic [SLICE_W-1:0] slice_id,
  input  logic [TIME_W-1:0]  time_in,
  input  logic               epoch_in,
  input  logic               ev_in_valid,
  output logic               ev_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]  ev_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               ev_out_valid,
  input  logic               ev_out_ready,
  output logic [FLIT_W-1:0]  ev_out_data,
  input  logic               ev_idle,
  output logic               xo_valid,
  input  logic               xo_ready,
  output logic [FLIT_W-1:0]  xo_data,
  input  logic               xi_valid,
  output logic               xi_ready,
  input  logic [FLIT_W-1:0]  xi_data,
  output logic               spill_valid,
  input  logic               spill_pop,
  output logic [FLIT_W-1:0]  spill_data,
  input  logic               spill_busy,
  input  logic               load_index,
  input  logic               load_fanout,
  input  logic [7:0]         load_addr,
  input  logic [FLIT_W-1:0]  load_data,
  output logic               rep_busy,
  output logic               rep_idle,
  output logic               rep_epoch,
  output logic               rep_next_valid,
  output logic [4:0]         rep_next_offset,
  output logic               rep_credit,
  output logic               rep_credit_phase,
  output logic               rep_late
);

  // Net bits above the table index are ignored, so the FIFO keeps only the
  // time, the value and the index.
  localparam int EVENT_W = TIME_W + VALUE_W + EV_INDEX_W;

  logic [EVENT_W-1:0] fifo_in;
  logic [EVENT_W-1:0] fifo_out;
  logic               fifo_valid;
  logic               fifo_pop;
  logic               fifo_busy;
  logic               fifo_refused;
  logic               expander_busy;
  logic [TIME_W-1:0]  lane_time;

  assign fifo_in = {ev_in_data[EV_TIME_LSB +: TIME_W],
                    ev_in_data[EV_VALUE_LSB +: VALUE_W],
                    ev_in_data[EV_NET_LSB +: EV_INDEX_W]};

  // ---------------------------------------------------------------------------
  // Input FIFO
  // ---------------------------------------------------------------------------
  evf_input_fifo #(
    .W (EVENT_W)
  ) u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready_rst_n   (ready_rst_n),
    .scan_en       (scan_en),
    .in_valid      (ev_in_valid),
    .in_ready      (ev_in_ready),
    .in_data       (fifo_in),
    .idle          (ev_idle),
    .release_valid (ev_out_valid),
    .release_ready (ev_out_ready),
    .out_valid     (fifo_valid),
    .out_pop       (fifo_pop),
    .out_data      (fifo_out),
    .busy          (fifo_busy),
    .refused       (fifo_refused)
  );

  // ---------------------------------------------------------------------------
  // Expander
  // ---------------------------------------------------------------------------
  evf_expander #(
    .EVENT_W (EVENT_W)
  ) u_expander (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slice_id    (slice_id),
    .time_now    (lane_time),
    .event_valid (fifo_valid),
    .event_pop   (fifo_pop),
    .event_data  (fifo_out),
    .load_index  (load_index),
    .load_fanout (load_fanout),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .xo_valid    (xo_valid),
    .xo_ready    (xo_ready),
    .xo_data     (xo_data),
    .busy        (expander_busy)
  );

  // ---------------------------------------------------------------------------
  // Wheel
  // ---------------------------------------------------------------------------
  evf_wheel u_wheel (
    .clk              (clk),
    .rst_n            (rst_n),
    .ready_rst_n      (ready_rst_n),
    .scan_en          (scan_en),
    .time_in          (time_in),
    .epoch_in         (epoch_in),
    .time_now         (lane_time),
    .xi_valid         (xi_valid),
    .xi_ready         (xi_ready),
    .xi_data          (xi_data),
    .spill_valid      (spill_valid),
    .spill_pop        (spill_pop),
    .spill_data       (spill_data),
    .ev_out_valid     (ev_out_valid),
    .ev_out_ready     (ev_out_ready),
    .ev_out_data      (ev_out_data),
    .ev_idle          (ev_idle),
    .source_busy      (fifo_busy | fifo_refused | expander_busy | spill_busy),
    .rep_busy         (rep_busy),
    .rep_idle         (rep_idle),
    .rep_epoch        (rep_epoch),
    .rep_next_valid   (rep_next_valid),
    .rep_next_offset  (rep_next_offset),
    .rep_credit       (rep_credit),
    .rep_credit_phase (rep_credit_phase),
    .rep_late         (rep_late)
  );

endmodule
