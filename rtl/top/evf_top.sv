// ============================================================================
// evf_top.sv
// Event fabric slice top level
// ============================================================================
module evf_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0] scan_out,
  input  logic        ev0_in_valid,
  output logic        ev0_in_ready,
  input  logic [63:0] ev0_in_data,
  output logic        ev0_out_valid,
  input  logic        ev0_out_ready,
  output logic [63:0] ev0_out_data,
  input  logic        ev0_idle,
  input  logic        ev1_in_valid,
  output logic        ev1_in_ready,
  input  logic [63:0] ev1_in_data,
  output logic        ev1_out_valid,
  input  logic        ev1_out_ready,
  output logic [63:0] ev1_out_data,
  input  logic        ev1_idle,
  input  logic        ev2_in_valid,
  output logic        ev2_in_ready,
  input  logic [63:0] ev2_in_data,
  output logic        ev2_out_valid,
  input  logic        ev2_out_ready,
  output logic [63:0] ev2_out_data,
  input  logic        ev2_idle,
  input  logic        ev3_in_valid,
  output logic        ev3_in_ready,
  input  logic [63:0] ev3_in_data,
  output logic        ev3_out_valid,
  input  logic        ev3_out_ready,
  output logic [63:0] ev3_out_data,
  input  logic        ev3_idle,
  input  logic        ev4_in_valid,
  output logic        ev4_in_ready,
  input  logic [63:0] ev4_in_data,
  output logic        ev4_out_valid,
  input  logic        ev4_out_ready,
  output logic [63:0] ev4_out_data,
  input  logic        ev4_idle,
  input  logic        ev5_in_valid,
  output logic        ev5_in_ready,
  input  logic [63:0] ev5_in_data,
  output logic        ev5_out_valid,
  input  logic        ev5_out_ready,
  output logic [63:0] ev5_out_data,
  input  logic        ev5_idle,
  input  logic        ev6_in_valid,
  output logic        ev6_in_ready,
  input  logic [63:0] ev6_in_data,
  output logic        ev6_out_valid,
  input  logic        ev6_out_ready,
  output logic [63:0] ev6_out_data,
  input  logic        ev6_idle,
  input  logic        ev7_in_valid,
  output logic        ev7_in_ready,
  input  logic [63:0] ev7_in_data,
  output logic        ev7_out_valid,
  input  logic        ev7_out_ready,
  output logic [63:0] ev7_out_data,
  input  logic        ev7_idle,
  output logic [31:0] time_now,
  output logic        xs_tx_valid,
  output logic [63:0] xs_tx_data,
  input  logic        xs_tx_credit,
  input  logic        xs_tx_up,
  input  logic        xs_rx_valid,
  input  logic [63:0] xs_rx_data,
  output logic        xs_rx_credit,
  output logic        xs_rx_up,
  input  logic [31:0] xs_safe_time,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // Resets
  logic [3:0]       tile_rst_n;
  logic             xbar_rst_n;
  logic             core_rst_n;
  logic             core_stage_n;
  logic             apb_rst_n;

  // Fabric paths
  logic [7:0]       egress_valid;
  logic [7:0]       egress_ready;
  logic [7:0][63:0] egress_data;
  logic [7:0]       ingress_valid;
  logic [7:0]       ingress_ready;
  logic [7:0][63:0] ingress_data;
  logic [3:0]       spill_valid;
  logic [3:0]       spill_ready;
  logic [3:0][63:0] spill_data;
  logic [3:0]       store_spill_valid;
  logic [3:0]       store_spill_ready;
  logic [3:0][63:0] store_spill_data;
  logic [9:0]       xbar_in_valid;
  logic [9:0]       xbar_in_ready;
  logic [9:0][63:0] xbar_in_data;
  logic [9:0]       xbar_out_valid;
  logic [9:0]       xbar_out_ready;
  logic [9:0][63:0] xbar_out_data;
  logic [7:0]       egress_busy;
  logic [7:0]       ingress_busy;
  logic [3:0]       spill_busy;
  logic             far_valid;
  logic             far_ready;
  logic [63:0]      far_data;
  logic             far_busy;

  // Lane reports
  logic [7:0]       lane_busy;
  logic [7:0]       lane_idle;
  logic [7:0]       lane_epoch;
  logic [7:0]       lane_next_valid;
  logic [7:0][4:0]  lane_next_offset;
  logic [7:0]       lane_credit;
  logic [7:0]       lane_credit_phase;
  logic [7:0]       lane_late;
  logic [7:0]       report_lane_busy;
  logic [7:0]       report_lane_idle;
  logic [7:0]       report_lane_epoch;
  logic [7:0]       report_lane_next_valid;
  logic [7:0][4:0]  report_lane_next_offset;
  logic [7:0]       report_lane_credit;
  logic [7:0]       report_lane_credit_phase;

  // Other reports
  logic             xbar_busy;
  logic             store_busy;
  logic             store_epoch;
  logic             store_earliest_valid;
  logic [31:0]      store_earliest_offset;
  logic             store_overflow;
  logic             store_drop;
  logic [4:0]       store_late;
  logic             station_busy;
  logic             station_busy_delay;
  logic             load_busy;
  logic             load_busy_delay;
  logic             report_xbar_busy;
  logic             report_store_busy;
  logic             report_store_epoch;
  logic             report_store_earliest_valid;
  logic [31:0]      report_store_earliest_offset;
  logic             report_store_overflow;
  logic             report_station_busy;
  logic             report_load_busy;
  logic             report_link_busy;
  logic [31:0]      report_safe_time;

  // Time broadcast
  logic             time_epoch;
  logic             time_advance;
  logic [31:0]      time_step;
  logic             core_quiet;
  logic [3:0][31:0] tile_time_now;
  logic [3:0]       tile_time_epoch;

  // Configuration and status
  logic [3:0]       slice_id;
  logic             link_up;
  logic             link_lost;
  logic             link_misroute;
  logic [31:0]      late_count;
  logic [31:0]      drop_count;
  logic [31:0]      misroute_count;

  // Table load
  logic             tl_valid;
  logic [2:0]       tl_evaluator;
  logic             tl_table;
  logic [7:0]       tl_addr;
  logic [63:0]      tl_data;
  logic             tl_done;
  logic [3:0]       tile_tl_valid;
  logic [3:0]       tile_tl_lane;
  logic [3:0]       tile_tl_table;
  logic [3:0][7:0]  tile_tl_addr;
  logic [3:0][63:0] tile_tl_data;
  logic [3:0]       tile_tl_done;

  // Scan chains of the top's own flops are stitched by the flow
  assign scan_out[24:20] = 5'b0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  evf_reset_pipe u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .tile_rst_n (tile_rst_n),
    .xbar_rst_n (xbar_rst_n),
    .core_rst_n   (core_rst_n),
    .core_stage_n (core_stage_n),
    .apb_rst_n    (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  evf_tile u_tile0 (
    .clk               (clk),
    .rst_n             (tile_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .slice_id          (slice_id),
    .time_now          (tile_time_now[0]),
    .time_epoch        (tile_time_epoch[0]),
    .ev0_in_valid      (ev0_in_valid),
    .ev0_in_ready      (ev0_in_ready),
    .ev0_in_data       (ev0_in_data),
    .ev0_out_valid     (ev0_out_valid),
    .ev0_out_ready     (ev0_out_ready),
    .ev0_out_data      (ev0_out_data),
    .ev0_idle          (ev0_idle),
    .ev1_in_valid      (ev1_in_valid),
    .ev1_in_ready      (ev1_in_ready),
    .ev1_in_data       (ev1_in_data),
    .ev1_out_valid     (ev1_out_valid),
    .ev1_out_ready     (ev1_out_ready),
    .ev1_out_data      (ev1_out_data),
    .ev1_idle          (ev1_idle),
    .xo0_valid         (egress_valid[0]),
    .xo0_ready         (egress_ready[0]),
    .xo0_data          (egress_data[0]),
    .xi0_valid         (ingress_valid[0]),
    .xi0_ready         (ingress_ready[0]),
    .xi0_data          (ingress_data[0]),
    .xo1_valid         (egress_valid[1]),
    .xo1_ready         (egress_ready[1]),
    .xo1_data          (egress_data[1]),
    .xi1_valid         (ingress_valid[1]),
    .xi1_ready         (ingress_ready[1]),
    .xi1_data          (ingress_data[1]),
    .sp_valid          (spill_valid[0]),
    .sp_ready          (spill_ready[0]),
    .sp_data           (spill_data[0]),
    .rep0_busy         (lane_busy[0]),
    .rep0_idle         (lane_idle[0]),
    .rep0_epoch        (lane_epoch[0]),
    .rep0_next_valid   (lane_next_valid[0]),
    .rep0_next_offset  (lane_next_offset[0]),
    .rep0_credit       (lane_credit[0]),
    .rep0_credit_phase (lane_credit_phase[0]),
    .rep0_late         (lane_late[0]),
    .rep1_busy         (lane_busy[1]),
    .rep1_idle         (lane_idle[1]),
    .rep1_epoch        (lane_epoch[1]),
    .rep1_next_valid   (lane_next_valid[1]),
    .rep1_next_offset  (lane_next_offset[1]),
    .rep1_credit       (lane_credit[1]),
    .rep1_credit_phase (lane_credit_phase[1]),
    .rep1_late         (lane_late[1]),
    .tl_valid          (tile_tl_valid[0]),
    .tl_lane           (tile_tl_lane[0]),
    .tl_table          (tile_tl_table[0]),
    .tl_addr           (tile_tl_addr[0]),
    .tl_data           (tile_tl_data[0]),
    .tl_done           (tile_tl_done[0])
  );

  evf_tile u_tile1 (
    .clk               (clk),
    .rst_n             (tile_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .slice_id          (slice_id),
    .time_now          (tile_time_now[1]),
    .time_epoch        (tile_time_epoch[1]),
    .ev0_in_valid      (ev2_in_valid),
    .ev0_in_ready      (ev2_in_ready),
    .ev0_in_data       (ev2_in_data),
    .ev0_out_valid     (ev2_out_valid),
    .ev0_out_ready     (ev2_out_ready),
    .ev0_out_data      (ev2_out_data),
    .ev0_idle          (ev2_idle),
    .ev1_in_valid      (ev3_in_valid),
    .ev1_in_ready      (ev3_in_ready),
    .ev1_in_data       (ev3_in_data),
    .ev1_out_valid     (ev3_out_valid),
    .ev1_out_ready     (ev3_out_ready),
    .ev1_out_data      (ev3_out_data),
    .ev1_idle          (ev3_idle),
    .xo0_valid         (egress_valid[2]),
    .xo0_ready         (egress_ready[2]),
    .xo0_data          (egress_data[2]),
    .xi0_valid         (ingress_valid[2]),
    .xi0_ready         (ingress_ready[2]),
    .xi0_data          (ingress_data[2]),
    .xo1_valid         (egress_valid[3]),
    .xo1_ready         (egress_ready[3]),
    .xo1_data          (egress_data[3]),
    .xi1_valid         (ingress_valid[3]),
    .xi1_ready         (ingress_ready[3]),
    .xi1_data          (ingress_data[3]),
    .sp_valid          (spill_valid[1]),
    .sp_ready          (spill_ready[1]),
    .sp_data           (spill_data[1]),
    .rep0_busy         (lane_busy[2]),
    .rep0_idle         (lane_idle[2]),
    .rep0_epoch        (lane_epoch[2]),
    .rep0_next_valid   (lane_next_valid[2]),
    .rep0_next_offset  (lane_next_offset[2]),
    .rep0_credit       (lane_credit[2]),
    .rep0_credit_phase (lane_credit_phase[2]),
    .rep0_late         (lane_late[2]),
    .rep1_busy         (lane_busy[3]),
    .rep1_idle         (lane_idle[3]),
    .rep1_epoch        (lane_epoch[3]),
    .rep1_next_valid   (lane_next_valid[3]),
    .rep1_next_offset  (lane_next_offset[3]),
    .rep1_credit       (lane_credit[3]),
    .rep1_credit_phase (lane_credit_phase[3]),
    .rep1_late         (lane_late[3]),
    .tl_valid          (tile_tl_valid[1]),
    .tl_lane           (tile_tl_lane[1]),
    .tl_table          (tile_tl_table[1]),
    .tl_addr           (tile_tl_addr[1]),
    .tl_data           (tile_tl_data[1]),
    .tl_done           (tile_tl_done[1])
  );

  evf_tile u_tile2 (
    .clk               (clk),
    .rst_n             (tile_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .slice_id          (slice_id),
    .time_now          (tile_time_now[2]),
    .time_epoch        (tile_time_epoch[2]),
    .ev0_in_valid      (ev4_in_valid),
    .ev0_in_ready      (ev4_in_ready),
    .ev0_in_data       (ev4_in_data),
    .ev0_out_valid     (ev4_out_valid),
    .ev0_out_ready     (ev4_out_ready),
    .ev0_out_data      (ev4_out_data),
    .ev0_idle          (ev4_idle),
    .ev1_in_valid      (ev5_in_valid),
    .ev1_in_ready      (ev5_in_ready),
    .ev1_in_data       (ev5_in_data),
    .ev1_out_valid     (ev5_out_valid),
    .ev1_out_ready     (ev5_out_ready),
    .ev1_out_data      (ev5_out_data),
    .ev1_idle          (ev5_idle),
    .xo0_valid         (egress_valid[4]),
    .xo0_ready         (egress_ready[4]),
    .xo0_data          (egress_data[4]),
    .xi0_valid         (ingress_valid[4]),
    .xi0_ready         (ingress_ready[4]),
    .xi0_data          (ingress_data[4]),
    .xo1_valid         (egress_valid[5]),
    .xo1_ready         (egress_ready[5]),
    .xo1_data          (egress_data[5]),
    .xi1_valid         (ingress_valid[5]),
    .xi1_ready         (ingress_ready[5]),
    .xi1_data          (ingress_data[5]),
    .sp_valid          (spill_valid[2]),
    .sp_ready          (spill_ready[2]),
    .sp_data           (spill_data[2]),
    .rep0_busy         (lane_busy[4]),
    .rep0_idle         (lane_idle[4]),
    .rep0_epoch        (lane_epoch[4]),
    .rep0_next_valid   (lane_next_valid[4]),
    .rep0_next_offset  (lane_next_offset[4]),
    .rep0_credit       (lane_credit[4]),
    .rep0_credit_phase (lane_credit_phase[4]),
    .rep0_late         (lane_late[4]),
    .rep1_busy         (lane_busy[5]),
    .rep1_idle         (lane_idle[5]),
    .rep1_epoch        (lane_epoch[5]),
    .rep1_next_valid   (lane_next_valid[5]),
    .rep1_next_offset  (lane_next_offset[5]),
    .rep1_credit       (lane_credit[5]),
    .rep1_credit_phase (lane_credit_phase[5]),
    .rep1_late         (lane_late[5]),
    .tl_valid          (tile_tl_valid[2]),
    .tl_lane           (tile_tl_lane[2]),
    .tl_table          (tile_tl_table[2]),
    .tl_addr           (tile_tl_addr[2]),
    .tl_data           (tile_tl_data[2]),
    .tl_done           (tile_tl_done[2])
  );

  evf_tile u_tile3 (
    .clk               (clk),
    .rst_n             (tile_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .slice_id          (slice_id),
    .time_now          (tile_time_now[3]),
    .time_epoch        (tile_time_epoch[3]),
    .ev0_in_valid      (ev6_in_valid),
    .ev0_in_ready      (ev6_in_ready),
    .ev0_in_data       (ev6_in_data),
    .ev0_out_valid     (ev6_out_valid),
    .ev0_out_ready     (ev6_out_ready),
    .ev0_out_data      (ev6_out_data),
    .ev0_idle          (ev6_idle),
    .ev1_in_valid      (ev7_in_valid),
    .ev1_in_ready      (ev7_in_ready),
    .ev1_in_data       (ev7_in_data),
    .ev1_out_valid     (ev7_out_valid),
    .ev1_out_ready     (ev7_out_ready),
    .ev1_out_data      (ev7_out_data),
    .ev1_idle          (ev7_idle),
    .xo0_valid         (egress_valid[6]),
    .xo0_ready         (egress_ready[6]),
    .xo0_data          (egress_data[6]),
    .xi0_valid         (ingress_valid[6]),
    .xi0_ready         (ingress_ready[6]),
    .xi0_data          (ingress_data[6]),
    .xo1_valid         (egress_valid[7]),
    .xo1_ready         (egress_ready[7]),
    .xo1_data          (egress_data[7]),
    .xi1_valid         (ingress_valid[7]),
    .xi1_ready         (ingress_ready[7]),
    .xi1_data          (ingress_data[7]),
    .sp_valid          (spill_valid[3]),
    .sp_ready          (spill_ready[3]),
    .sp_data           (spill_data[3]),
    .rep0_busy         (lane_busy[6]),
    .rep0_idle         (lane_idle[6]),
    .rep0_epoch        (lane_epoch[6]),
    .rep0_next_valid   (lane_next_valid[6]),
    .rep0_next_offset  (lane_next_offset[6]),
    .rep0_credit       (lane_credit[6]),
    .rep0_credit_phase (lane_credit_phase[6]),
    .rep0_late         (lane_late[6]),
    .rep1_busy         (lane_busy[7]),
    .rep1_idle         (lane_idle[7]),
    .rep1_epoch        (lane_epoch[7]),
    .rep1_next_valid   (lane_next_valid[7]),
    .rep1_next_offset  (lane_next_offset[7]),
    .rep1_credit       (lane_credit[7]),
    .rep1_credit_phase (lane_credit_phase[7]),
    .rep1_late         (lane_late[7]),
    .tl_valid          (tile_tl_valid[3]),
    .tl_lane           (tile_tl_lane[3]),
    .tl_table          (tile_tl_table[3]),
    .tl_addr           (tile_tl_addr[3]),
    .tl_data           (tile_tl_data[3]),
    .tl_done           (tile_tl_done[3])
  );

  // ---------------------------------------------------------------------------
  // Stations
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < 8; k++) begin : g_lane
    evf_station #(
      .W (64)
    ) u_egress (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (egress_valid[k]),
      .in_ready  (egress_ready[k]),
      .in_data   (egress_data[k]),
      .out_valid (xbar_in_valid[k]),
      .out_ready (xbar_in_ready[k]),
      .out_data  (xbar_in_data[k]),
      .busy      (egress_busy[k])
    );

    evf_station #(
      .W (64)
    ) u_ingress (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (xbar_out_valid[k]),
      .in_ready  (xbar_out_ready[k]),
      .in_data   (xbar_out_data[k]),
      .out_valid (ingress_valid[k]),
      .out_ready (ingress_ready[k]),
      .out_data  (ingress_data[k]),
      .busy      (ingress_busy[k])
    );
  end

  for (genvar t = 0; t < 4; t++) begin : g_spill
    evf_station #(
      .W (64)
    ) u_spill (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (spill_valid[t]),
      .in_ready  (spill_ready[t]),
      .in_data   (spill_data[t]),
      .out_valid (store_spill_valid[t]),
      .out_ready (store_spill_ready[t]),
      .out_data  (store_spill_data[t]),
      .busy      (spill_busy[t])
    );
  end

  // The store's ready is not a flop, so a station keeps it off the crossbar's port
  evf_station #(
    .W (64)
  ) u_far (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_out_valid[9]),
    .in_ready  (xbar_out_ready[9]),
    .in_data   (xbar_out_data[9]),
    .out_valid (far_valid),
    .out_ready (far_ready),
    .out_data  (far_data),
    .busy      (far_busy)
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  evf_xbar u_xbar (
    .clk       (clk),
    .rst_n     (xbar_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .in_valid  (xbar_in_valid),
    .in_ready  (xbar_in_ready),
    .in_data   (xbar_in_data),
    .out_valid (xbar_out_valid),
    .out_ready (xbar_out_ready),
    .out_data  (xbar_out_data),
    .busy      (xbar_busy)
  );

  // ---------------------------------------------------------------------------
  // Overflow store
  // ---------------------------------------------------------------------------
  evf_store u_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .time_now        (time_now),
    .time_epoch      (time_epoch),
    .far_valid       (far_valid),
    .far_ready       (far_ready),
    .far_data        (far_data),
    .spill_valid     (store_spill_valid),
    .spill_ready     (store_spill_ready),
    .spill_data      (store_spill_data),
    .rj_valid        (xbar_in_valid[9]),
    .rj_ready        (xbar_in_ready[9]),
    .rj_data         (xbar_in_data[9]),
    .credit          (report_lane_credit),
    .credit_phase    (report_lane_credit_phase),
    .credit_epoch    (report_lane_epoch),
    .busy            (store_busy),
    .epoch           (store_epoch),
    .earliest_valid  (store_earliest_valid),
    .earliest_offset (store_earliest_offset),
    .overflow        (store_overflow),
    .drop            (store_drop),
    .late            (store_late)
  );

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------
  evf_link u_link (
    .clk              (clk),
    .stage_rst_n      (core_stage_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id),
    .time_now         (time_now),
    .time_advance     (time_advance),
    .time_step        (time_step),
    .send_valid       (xbar_out_valid[8]),
    .send_ready       (xbar_out_ready[8]),
    .send_data        (xbar_out_data[8]),
    .recv_valid       (xbar_in_valid[8]),
    .recv_ready       (xbar_in_ready[8]),
    .recv_data        (xbar_in_data[8]),
    .xs_tx_valid      (xs_tx_valid),
    .xs_tx_data       (xs_tx_data),
    .xs_tx_credit     (xs_tx_credit),
    .xs_tx_up         (xs_tx_up),
    .xs_rx_valid      (xs_rx_valid),
    .xs_rx_data       (xs_rx_data),
    .xs_rx_credit     (xs_rx_credit),
    .xs_rx_up         (xs_rx_up),
    .xs_safe_time     (xs_safe_time),
    .report_busy      (report_link_busy),
    .report_safe_time (report_safe_time),
    .peer_up          (link_up),
    .lost             (link_lost),
    .misroute         (link_misroute)
  );

  // ---------------------------------------------------------------------------
  // Report alignment
  // ---------------------------------------------------------------------------
  // Every source reaches the snapshot three edges after the state it reports.
  // Tile, crossbar and store reports leave their own flop, so one stage here.
  // Station and table-load busy are decoded from state, so two stages here.
  // The link delays its own busy and safe time.
  assign station_busy = |egress_busy | |ingress_busy | |spill_busy | far_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      report_lane_busy            <= '0;
      report_lane_idle            <= '0;
      report_lane_epoch           <= '0;
      report_lane_next_valid      <= '0;
      report_lane_credit          <= '0;
      report_lane_credit_phase    <= '0;
      report_xbar_busy            <= 1'b0;
      report_store_busy           <= 1'b0;
      report_store_epoch          <= 1'b0;
      report_store_earliest_valid <= 1'b0;
      report_store_overflow       <= 1'b0;
      station_busy_delay          <= 1'b0;
      report_station_busy         <= 1'b0;
      load_busy_delay             <= 1'b0;
      report_load_busy            <= 1'b0;
    end else begin
      report_lane_busy            <= lane_busy;
      report_lane_idle            <= lane_idle;
      report_lane_epoch           <= lane_epoch;
      report_lane_next_valid      <= lane_next_valid;
      report_lane_credit          <= lane_credit;
      report_lane_credit_phase    <= lane_credit_phase;
      report_xbar_busy            <= xbar_busy;
      report_store_busy           <= store_busy;
      report_store_epoch          <= store_epoch;
      report_store_earliest_valid <= store_earliest_valid;
      report_store_overflow       <= store_overflow;
      station_busy_delay          <= station_busy;
      report_station_busy         <= station_busy_delay;
      load_busy_delay             <= load_busy;
      report_load_busy            <= load_busy_delay;
    end
  end

  always_ff @(posedge clk) begin
    report_lane_next_offset      <= lane_next_offset;
    report_store_earliest_offset <= store_earliest_offset;
  end

  // ---------------------------------------------------------------------------
  // Time advance
  // ---------------------------------------------------------------------------
  evf_tau u_tau (
    .clk                   (clk),
    .stage_rst_n           (core_stage_n),
    .scan_en               (scan_en),
    .lane_busy             (report_lane_busy),
    .lane_idle             (report_lane_idle),
    .lane_epoch            (report_lane_epoch),
    .lane_next_valid       (report_lane_next_valid),
    .lane_next_offset      (report_lane_next_offset),
    .fabric_busy           ({report_load_busy, report_link_busy, report_station_busy, report_xbar_busy}),
    .store_busy            (report_store_busy),
    .store_epoch           (report_store_epoch),
    .store_earliest_valid  (report_store_earliest_valid),
    .store_earliest_offset (report_store_earliest_offset),
    .store_overflow        (report_store_overflow),
    .safe_time             (report_safe_time),
    .time_now              (time_now),
    .time_epoch            (time_epoch),
    .advance               (time_advance),
    .step                  (time_step),
    .quiet                 (core_quiet)
  );

  // The tiles take the time one flop later than the store and the link
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_time_now   <= '0;
      tile_time_epoch <= '0;
    end else begin
      tile_time_now   <= {4{time_now}};
      tile_time_epoch <= {4{time_epoch}};
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  evf_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .late           ({store_late, lane_late}),
    .drop           (store_drop),
    .misroute       (link_misroute),
    .late_count     (late_count),
    .drop_count     (drop_count),
    .misroute_count (misroute_count)
  );

  // ---------------------------------------------------------------------------
  // APB bridge
  // ---------------------------------------------------------------------------
  evf_apb u_apb (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .time_now       (time_now),
    .overflow       (store_overflow),
    .link_lost      (link_lost),
    .link_up        (link_up),
    .quiet          (core_quiet),
    .late_count     (late_count),
    .drop_count     (drop_count),
    .misroute_count (misroute_count),
    .slice_id       (slice_id),
    .tl_valid       (tl_valid),
    .tl_evaluator   (tl_evaluator),
    .tl_table       (tl_table),
    .tl_addr        (tl_addr),
    .tl_data        (tl_data),
    .tl_done        (tl_done),
    .tl_busy        (load_busy)
  );

  // ---------------------------------------------------------------------------
  // Table-load bus
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_tl_valid <= '0;
      tl_done       <= 1'b0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        tile_tl_valid[t] <= tl_valid & (tl_evaluator[2:1] == 2'(t));
      end
      tl_done <= |tile_tl_done;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_load
    logic load_clock;

    evf_clock_gate u_gate (
      .clk     (clk),
      .en      (tl_valid & (tl_evaluator[2:1] == 2'(t))),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .gclk    (load_clock)
    );

    always_ff @(posedge load_clock) begin
      tile_tl_lane[t]  <= tl_evaluator[0];
      tile_tl_table[t] <= tl_table;
      tile_tl_addr[t]  <= tl_addr;
      tile_tl_data[t]  <= tl_data;
    end
  end

endmodule
