// ============================================================================
// evf_tau.sv
// Time-advance unit: snapshot, minimum and time broadcast
// ============================================================================
module evf_tau (
  input  logic            clk,
  input  logic            stage_rst_n,
  input  logic            scan_en,
  input  logic [7:0]      lane_busy,
  input  logic [7:0]      lane_idle,
  input  logic [7:0]      lane_epoch,
  input  logic [7:0]      lane_next_valid,
  input  logic [7:0][4:0] lane_next_offset,
  input  logic [3:0]      fabric_busy,
  input  logic            store_busy,
  input  logic            store_epoch,
  input  logic            store_earliest_valid,
  input  logic [31:0]     store_earliest_offset,
  input  logic            store_overflow,
  input  logic [31:0]     safe_time,
  output logic [31:0]     time_now,
  output logic            time_epoch,
  output logic            advance,
  output logic [31:0]     step,
  output logic            quiet
);

  // The last stage of the core reset pipeline is taken here, beside the
  // unit's synchronous resets, so that the shared stage in the south region
  // does not drive them across the die. The unit leaves reset in the same
  // cycle as the rest of the top.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= stage_rst_n;
  end

  // Snapshot
  logic [31:0]     safe_difference;
  logic [7:0]      snap_lane_busy;
  logic [7:0]      snap_lane_idle;
  logic [7:0]      snap_lane_epoch;
  logic [7:0]      snap_lane_valid;
  logic [7:0][4:0] snap_lane_offset;
  logic [3:0]      snap_fabric_busy;
  logic            snap_store_busy;
  logic            snap_store_epoch;
  logic            snap_store_valid;
  logic [31:0]     snap_store_offset;
  logic            snap_overflow;
  logic [31:0]     snap_safe_offset;

  // First minimum stage
  logic            quiet_now;
  logic [7:0][7:0] lane_beats;
  logic [7:0]      lane_wins;
  logic [7:0][4:0] lane_picked;
  logic [4:0]      lane_nearest;
  logic [7:0]      lane_under_store;
  logic [7:0]      lane_under_safe;
  logic            store_near;
  logic            safe_near;
  logic            first_quiet;
  logic            first_lane_valid;
  logic [4:0]      first_lane_offset;
  logic            first_store_valid;
  logic [31:0]     first_store_offset;
  logic [31:0]     first_safe_offset;
  logic            first_lane_within_store;
  logic            first_lane_within_safe;
  logic            first_store_within_safe;
  logic            first_store_nonzero;
  logic            first_safe_nonzero;

  // Second minimum stage
  logic            take_lane;
  logic            take_store;
  logic [31:0]     step_next;
  logic            step_nonzero;
  logic            advance_next;

  // Broadcast
  logic            time_clock;

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  // Every input arrives two flops after the state it reports, so this register
  // holds one consistent cycle of the whole slice. The safe time is stored as
  // an offset from the time in force at capture. A snapshot taken before a
  // broadcast has settled fails the epoch test, so the offset it holds is
  // never used against a later time. A safe offset behind now is not clamped
  // here. It counts as 0 in the compares below, which never take it as a step.
  assign safe_difference = safe_time - time_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_lane_busy   <= '1;
      snap_lane_idle   <= '0;
      snap_lane_epoch  <= '0;
      snap_lane_valid  <= '0;
      snap_fabric_busy <= '1;
      snap_store_busy  <= 1'b1;
      snap_store_epoch <= 1'b0;
      snap_store_valid <= 1'b0;
      snap_overflow    <= 1'b0;
    end else begin
      snap_lane_busy   <= lane_busy;
      snap_lane_idle   <= lane_idle;
      snap_lane_epoch  <= lane_epoch;
      snap_lane_valid  <= lane_next_valid;
      snap_fabric_busy <= fabric_busy;
      snap_store_busy  <= store_busy;
      snap_store_epoch <= store_epoch;
      snap_store_valid <= store_earliest_valid;
      snap_overflow    <= store_overflow;
    end
  end

  always_ff @(posedge clk) begin
    snap_lane_offset  <= lane_next_offset;
    snap_store_offset <= store_earliest_offset;
    snap_safe_offset  <= safe_difference;
  end

  // ---------------------------------------------------------------------------
  // First minimum stage
  // ---------------------------------------------------------------------------
  // Lane minimum
  // Every lane is compared with every other at once, so the nearest is found
  // by one compare and one select instead of a three-level tree. A tie goes to
  // the lower lane, so exactly one valid lane wins.
  for (genvar i = 0; i < 8; i++) begin : g_lane
    for (genvar j = 0; j < 8; j++) begin : g_rival
      if (j == i) begin : g_self
        assign lane_beats[i][j] = snap_lane_valid[i];
      end else if (j > i) begin : g_above
        assign lane_beats[i][j] = snap_lane_valid[i]
                                & (~snap_lane_valid[j] | (snap_lane_offset[i] <= snap_lane_offset[j]));
      end else begin : g_below
        assign lane_beats[i][j] = snap_lane_valid[i]
                                & (~snap_lane_valid[j] | (snap_lane_offset[i] < snap_lane_offset[j]));
      end
    end

    assign lane_wins[i]   = &lane_beats[i];
    assign lane_picked[i] = snap_lane_offset[i] & {5{lane_wins[i]}};

    // The nearest lane is within a bound exactly when some valid lane is, so
    // every lane is compared with the bounds alongside the minimum.
    assign lane_under_store[i] = snap_lane_valid[i] & (snap_lane_offset[i] <= snap_store_offset[4:0]);
    assign lane_under_safe[i]  = snap_lane_valid[i] & (snap_lane_offset[i] <= snap_safe_offset[4:0]);
  end

  always_comb begin
    lane_nearest = '0;
    for (int i = 0; i < 8; i++) begin
      lane_nearest = lane_nearest | lane_picked[i];
    end
  end

  // Offsets under 32
  assign store_near = snap_store_offset[31:5] == '0;
  assign safe_near  = snap_safe_offset[31:5] == '0;

  // A report whose epoch is not the current one belongs to a time that has been
  // left, so it never counts as quiet.
  assign quiet_now = ~|snap_lane_busy
                   & ~|snap_fabric_busy
                   & ~snap_store_busy
                   & (&snap_lane_idle)
                   & (snap_lane_epoch == {8{time_epoch}})
                   & (snap_store_epoch == time_epoch)
                   & ~snap_overflow;

  // The decision already in the second stage is broadcast at this edge, so the
  // one behind it, taken on the same old time, is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_quiet       <= 1'b0;
      first_lane_valid  <= 1'b0;
      first_store_valid <= 1'b0;
      quiet             <= 1'b0;
    end else begin
      first_quiet       <= quiet_now & ~advance;
      first_lane_valid  <= |snap_lane_valid;
      first_store_valid <= snap_store_valid;
      quiet             <= quiet_now;
    end
  end

  always_ff @(posedge clk) begin
    first_lane_offset       <= lane_nearest;
    first_store_offset      <= snap_store_offset;
    first_safe_offset       <= snap_safe_offset;
    first_lane_within_store <= ~store_near | (|lane_under_store);
    first_lane_within_safe  <= ~snap_safe_offset[31] & (~safe_near | (|lane_under_safe));
    first_store_within_safe <= ~snap_safe_offset[31] & (snap_store_offset <= snap_safe_offset);
    first_store_nonzero     <= snap_store_offset != '0;
    first_safe_nonzero      <= ~snap_safe_offset[31] & (snap_safe_offset != '0);
  end

  // ---------------------------------------------------------------------------
  // Second minimum stage
  // ---------------------------------------------------------------------------
  assign take_lane  = first_lane_valid
                    & (~first_store_valid | first_lane_within_store)
                    & first_lane_within_safe;
  assign take_store = first_store_valid
                    & (~first_lane_valid | ~first_lane_within_store)
                    & first_store_within_safe;

  always_comb begin
    if (take_lane) begin
      step_next    = {27'd0, first_lane_offset};
      step_nonzero = first_lane_offset != '0;
    end else if (take_store) begin
      step_next    = first_store_offset;
      step_nonzero = first_store_nonzero;
    end else begin
      step_next    = first_safe_offset;
      step_nonzero = first_safe_nonzero;
    end
  end

  assign advance_next = first_quiet
                      & (first_lane_valid | first_store_valid)
                      & step_nonzero
                      & ~advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    step <= step_next;
  end

  // ---------------------------------------------------------------------------
  // Broadcast
  // ---------------------------------------------------------------------------
  evf_clock_gate u_time_gate (
    .clk     (clk),
    .en      (advance),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (time_clock)
  );

  always_ff @(posedge time_clock) begin
    if (!rst_n) begin
      time_now   <= '0;
      time_epoch <= 1'b0;
    end else begin
      time_now   <= time_now + step;
      time_epoch <= ~time_epoch;
    end
  end

endmodule
