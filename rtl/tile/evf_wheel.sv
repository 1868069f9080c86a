// ============================================================================
// evf_wheel.sv
// Timing wheel, release sequence and lane report
// ============================================================================
module evf_wheel
  import evf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ready_rst_n,
  input  logic              scan_en,
  input  logic [TIME_W-1:0] time_in,
  input  logic              epoch_in,
  output logic [TIME_W-1:0] time_now,
  input  logic              xi_valid,
  output logic              xi_ready,
  input  logic [FLIT_W-1:0] xi_data,
  output logic              spill_valid,
  input  logic              spill_pop,
  output logic [FLIT_W-1:0] spill_data,
  output logic              ev_out_valid,
  input  logic              ev_out_ready,
  output logic [FLIT_W-1:0] ev_out_data,
  input  logic              ev_idle,
  input  logic              source_busy,
  output logic              rep_busy,
  output logic              rep_idle,
  output logic              rep_epoch,
  output logic              rep_next_valid,
  output logic [4:0]        rep_next_offset,
  output logic              rep_credit,
  output logic              rep_credit_phase,
  output logic              rep_late
);

  // Gate-level runs start from random state before the reset has acted, and
  // a reset pipeline that starts as 1 then 0 gives one cycle of reset and
  // then one out of it. The assertions therefore arm only after 16 reset
  // cycles in a row, with a pattern that only the reset writes.
  logic [15:0] check_run;
  logic [15:0] check_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_run <= {check_run[14:0], 1'b1};
      if (&check_run) begin
        check_armed <= CHECK_ARMED;
      end
    end else begin
      check_run <= '0;
    end
  end

  localparam int SLOT_W      = $clog2(WHEEL_SLOTS);
  localparam int TURN_W      = TIME_W - SLOT_W;
  localparam int INDEX_W     = $clog2(SLOT_EVENTS);
  localparam int COUNT_W     = INDEX_W + 1;
  localparam int RELEASE_W   = VALUE_W + GATE_W + PIN_W;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_CNT_W = QUEUE_PTR_W + 1;

  localparam logic [1:0] PHASE_FAR  = 2'd0;
  localparam logic [1:0] PHASE_SLOT = 2'd1;
  localparam logic [1:0] PHASE_BACK = 2'd2;

  // ---------------------------------------------------------------------------
  // Lane time
  // ---------------------------------------------------------------------------
  // A turn is one revolution of the wheel (time bits above the slot)
  logic              lane_epoch;
  logic [TIME_W-1:0] lane_time;
  logic [TURN_W-1:0] next_turn;
  logic              time_clock;
  logic              adopt;

  // The current slot is also held one-hot and as the mask of the slots
  // above it, loaded with the time. Compares against the slot then become
  // selects, and the time flops keep a light load.
  logic [WHEEL_SLOTS-1:0] current_onehot;
  logic [WHEEL_SLOTS-1:0] above_mask;
  logic [WHEEL_SLOTS-1:0] below_mask;

  assign adopt = (epoch_in != lane_epoch);

  evf_clock_gate u_time_gate (
    .clk     (clk),
    .en      (adopt),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (time_clock)
  );

  always_ff @(posedge time_clock) begin
    if (!rst_n) begin
      lane_time      <= '0;
      next_turn      <= TURN_W'(1);
      current_onehot <= WHEEL_SLOTS'(1);
      above_mask     <= ~WHEEL_SLOTS'(1);
    end else begin
      lane_time <= time_in;
      next_turn <= time_in[TIME_W-1:SLOT_W] + TURN_W'(1);
      for (int s = 0; s < WHEEL_SLOTS; s++) begin
        current_onehot[s] <= (time_in[SLOT_W-1:0] == SLOT_W'(s));
        above_mask[s]     <= (time_in[SLOT_W-1:0] < SLOT_W'(s));
      end
    end
  end

  assign below_mask = ~(above_mask | current_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_epoch <= 1'b0;
    end else if (adopt) begin
      lane_epoch <= epoch_in;
    end
  end

  assign time_now = lane_time;

  // ---------------------------------------------------------------------------
  // Ingress register
  // ---------------------------------------------------------------------------
  logic              ready_q;
  logic              in_valid;
  logic [FLIT_W-1:0] in_flit;
  logic              in_clock;

  evf_clock_gate u_in_gate (
    .clk     (clk),
    .en      (xi_valid & ready_q),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_flit <= xi_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xi_valid & ready_q;
    end
  end

  assign xi_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------
  // A flit 1 to 31 ahead lies in this turn above the current slot or in the
  // next turn below it. Deciding this by compares keeps the subtractor off
  // the slot count update. The subtractor only separates late flits from
  // spilled ones.
  logic [WHEEL_SLOTS-1:0][COUNT_W-1:0] slot_count;
  logic [WHEEL_SLOTS-1:0]              slot_full;
  logic [WHEEL_SLOTS-1:0]              slot_hit;
  logic [WHEEL_SLOTS-1:0]              slot_take;
  logic [SLOT_W-1:0]                   current_slot;
  logic [TIME_W-1:0]                   in_time;
  logic [TURN_W-1:0]                   in_turn;
  logic [SLOT_W-1:0]                   in_slot;
  logic [COUNT_W-1:0]                  in_slot_count;
  logic [RELEASE_W-1:0]                in_fields;
  logic                                in_reinj;
  logic                                in_mark;
  logic                                in_ahead;
  logic                                in_room;
  logic                                in_candidate;
  logic                                in_fits;
  logic                                in_behind;
  logic                                take_release;
  logic                                take_marker;
  logic                                take_late;
  logic                                take_spill;
  logic                                take_slot;
  logic                                take_other;

  assign current_slot  = lane_time[SLOT_W-1:0];
  assign in_time       = in_flit[FL_TIME_LSB +: TIME_W];
  assign in_turn       = in_time[TIME_W-1:SLOT_W];
  assign in_slot       = in_time[SLOT_W-1:0];
  assign in_slot_count = slot_count[in_slot];
  assign in_reinj      = in_flit[FL_REINJ_BIT];
  assign in_mark       = in_flit[FL_MARK_BIT];
  assign in_fields     = {in_flit[FL_VALUE_LSB +: VALUE_W],
                          in_flit[FL_GATE_LSB +: GATE_W],
                          in_flit[FL_PIN_LSB +: PIN_W]};

  assign in_ahead  = ((in_turn == lane_time[TIME_W-1:SLOT_W]) & above_mask[in_slot])
                   | ((in_turn == next_turn) & below_mask[in_slot]);
  assign in_behind = offset_behind(in_time - lane_time);

  // The slot count update is prepared from the slot bits and the counts
  // alone, and the time compare joins it last. A count never passes 8, so
  // its top bit marks a full slot.
  assign in_candidate = in_valid & !in_reinj;
  assign in_room      = !in_slot_count[INDEX_W];
  assign in_fits      = in_room & in_ahead;

  for (genvar s = 0; s < WHEEL_SLOTS; s++) begin : g_slot_full
    assign slot_full[s] = slot_count[s][INDEX_W];
  end

  always_comb begin
    for (int s = 0; s < WHEEL_SLOTS; s++) begin
      slot_hit[s]  = in_candidate & (in_slot == SLOT_W'(s)) & !slot_full[s];
      slot_take[s] = slot_hit[s] & in_ahead;
    end
  end

  assign take_release = in_valid & in_reinj & !in_mark;
  assign take_marker  = in_valid & in_reinj & in_mark;
  assign take_slot    = in_candidate & in_fits;
  assign take_other   = in_candidate & !in_fits;
  assign take_late    = take_other & in_behind;
  assign take_spill   = take_other & !in_behind;

  // ---------------------------------------------------------------------------
  // Slot write request
  // ---------------------------------------------------------------------------
  logic                         write_valid;
  logic                         write_bank;
  logic [SLOT_W+INDEX_W-2:0]    write_addr;
  logic [RELEASE_W-1:0]         write_fields;
  logic [FLIT_W-1:0]            write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_slot;
    end
  end

  // The address and data are taken for every ingress flit, and only the
  // valid bit waits for the time compare.
  always_ff @(posedge clk) begin
    if (in_candidate) begin
      write_bank   <= in_slot[SLOT_W-1];
      write_addr   <= {in_slot[SLOT_W-2:0], in_slot_count[INDEX_W-1:0]};
      write_fields <= in_fields;
    end
  end

  assign write_word = {{TIME_W{1'b0}},
                       write_fields[GATE_W + PIN_W +: VALUE_W],
                       {(FL_VALUE_LSB - FL_GATE_LSB - GATE_W){1'b0}},
                       write_fields[PIN_W +: GATE_W],
                       write_fields[0 +: PIN_W],
                       {FL_PIN_LSB{1'b0}}};

  // ---------------------------------------------------------------------------
  // Release phases
  // ---------------------------------------------------------------------------
  logic [1:0]                   phase;
  logic [1:0]                   phase_next;
  logic [COUNT_W-1:0]           current_count;
  logic [COUNT_W-1:0]           read_index;
  logic [COUNT_W-1:0]           read_index_next;
  logic                         read_done;
  logic                         read_issue;
  logic                         read_issue_next;
  logic [1:0]                   read_enable;
  logic [SLOT_W+INDEX_W-2:0]    read_addr;
  logic                         read_inflight;
  logic                         read_bank;
  logic                         slot_clear;
  logic [QUEUE_CNT_W-1:0]       queue_count;
  logic [QUEUE_CNT_W-1:0]       queue_count_next;
  logic [QUEUE_CNT_W-1:0]       outstanding;
  logic [QUEUE_CNT_W-1:0]       outstanding_next;
  logic [QUEUE_CNT_W:0]         committed;
  logic [QUEUE_CNT_W:0]         committed_next;
  logic                         room;

  always_comb begin
    current_count = '0;
    for (int s = 0; s < WHEEL_SLOTS; s++) begin
      current_count = current_count | (slot_count[s] & {COUNT_W{current_onehot[s]}});
    end
  end

  assign read_done = (read_index == current_count);

  // Queue entries already promised: held, granted as credits, or being read
  assign committed = (QUEUE_CNT_W+1)'(queue_count) + (QUEUE_CNT_W+1)'(outstanding)
                   + (QUEUE_CNT_W+1)'(read_inflight);

  always_comb begin
    phase_next      = phase;
    read_index_next = read_index;
    if (adopt) begin
      phase_next      = PHASE_FAR;
      read_index_next = '0;
    end else begin
      if (phase == PHASE_FAR && take_marker) begin
        phase_next = PHASE_SLOT;
      end
      if (slot_clear) begin
        phase_next      = PHASE_BACK;
        read_index_next = '0;
      end else if (read_issue) begin
        read_index_next = read_index + COUNT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PHASE_BACK;
      read_index <= '0;
    end else begin
      phase      <= phase_next;
      read_index <= read_index_next;
    end
  end

  // Slot reads are decided one cycle ahead from the next state, so that the
  // macro's read enable and address come straight from flops. The current
  // slot and its count hold for the whole slot phase, because ingress
  // never writes the current slot and the time changes only at an epoch.
  assign committed_next  = (QUEUE_CNT_W+1)'(queue_count_next) + (QUEUE_CNT_W+1)'(outstanding_next)
                         + (QUEUE_CNT_W+1)'(read_issue);
  assign read_issue_next = (phase_next == PHASE_SLOT) & (read_index_next != current_count)
                         & (committed_next < (QUEUE_CNT_W+1)'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable   <= '0;
      slot_clear    <= 1'b0;
      room          <= 1'b1;
      read_inflight <= 1'b0;
    end else begin
      read_enable   <= {2{read_issue_next}} & {current_slot[SLOT_W-1], !current_slot[SLOT_W-1]};
      slot_clear    <= (phase_next == PHASE_SLOT) & (read_index_next == current_count);
      room          <= (committed_next < (QUEUE_CNT_W+1)'(QUEUE_DEPTH));
      read_inflight <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= {current_slot[SLOT_W-2:0], read_index_next[INDEX_W-1:0]};
  end

  assign read_issue = |read_enable;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= read_enable[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Slot counts
  // ---------------------------------------------------------------------------
  // Ingress never writes the current slot (offset 0 spills), so the count
  // increment and the clear after the slot release never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      for (int s = 0; s < WHEEL_SLOTS; s++) begin
        if (slot_clear && current_onehot[s]) begin
          slot_count[s] <= '0;
        end else if (slot_take[s]) begin
          slot_count[s] <= slot_count[s] + COUNT_W'(1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wheel macros
  // ---------------------------------------------------------------------------
  logic [1:0][FLIT_W-1:0] read_word;
  // Slot words hold only value, gate and pin
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FLIT_W-1:0]      read_bank_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RELEASE_W-1:0]   read_fields;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    evf_rf_128x64 u_slots (
      .clk   (clk),
      .ren   (read_enable[b]),
      .raddr (read_addr),
      .rdata (read_word[b]),
      .wen   (write_valid & (write_bank == 1'(b))),
      .waddr (write_addr),
      .wdata (write_word)
    );
  end

  assign read_bank_word = read_word[read_bank];
  assign read_fields    = {read_bank_word[FL_VALUE_LSB +: VALUE_W],
                           read_bank_word[FL_GATE_LSB +: GATE_W],
                           read_bank_word[FL_PIN_LSB +: PIN_W]};

  // ---------------------------------------------------------------------------
  // Release queue
  // ---------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0][RELEASE_W-1:0] queue_data;
  logic [QUEUE_DEPTH-1:0]                queue_clock;
  logic [QUEUE_PTR_W-1:0]                queue_write_pointer;
  logic [QUEUE_PTR_W-1:0]                queue_read_pointer;
  logic [RELEASE_W-1:0]                  queue_in;
  logic                                  queue_push;
  logic                                  queue_pop;
  logic                                  out_ready;
  logic                                  out_busy;
  logic [RELEASE_W-1:0]                  out_fields;

  assign queue_push = take_release | read_inflight;
  assign queue_in   = read_inflight ? read_fields : in_fields;
  assign queue_pop  = (queue_count != '0) & out_ready;

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push && !queue_pop) begin
      queue_count_next = queue_count + QUEUE_CNT_W'(1);
    end else if (queue_pop && !queue_push) begin
      queue_count_next = queue_count - QUEUE_CNT_W'(1);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue_entry
    logic [RELEASE_W-1:0] data_q;

    evf_clock_gate u_gate (
      .clk     (clk),
      .en      (queue_push & (queue_write_pointer == QUEUE_PTR_W'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (queue_clock[e])
    );

    always_ff @(posedge queue_clock[e]) begin
      data_q <= queue_in;
    end

    assign queue_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + QUEUE_PTR_W'(1);
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + QUEUE_PTR_W'(1);
      end
      queue_count <= queue_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Evaluator output register
  // ---------------------------------------------------------------------------
  // ev_out_ready only steers this buffer's own hold logic. The queue pops
  // on the buffer's registered ready. The buffer takes the ready flops'
  // earlier reset, so that no event is offered in the lane's first reset
  // cycle, when the slice's time has already returned to 0.
  evf_station #(
    .W (RELEASE_W)
  ) u_release (
    .clk       (clk),
    .rst_n     (ready_rst_n),
    .scan_en   (scan_en),
    .in_valid  (queue_count != '0),
    .in_ready  (out_ready),
    .in_data   (queue_data[queue_read_pointer]),
    .out_valid (ev_out_valid),
    .out_ready (ev_out_ready),
    .out_data  (out_fields),
    .busy      (out_busy)
  );

  // Released events carry the lane time, which holds while any is pending
  assign ev_out_data = {lane_time,
                        out_fields[GATE_W + PIN_W +: VALUE_W],
                        {(FL_VALUE_LSB - FL_GATE_LSB - GATE_W){1'b0}},
                        out_fields[PIN_W +: GATE_W],
                        out_fields[0 +: PIN_W],
                        {FL_PIN_LSB{1'b0}}};

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // A credit granted on the cycle of the marker would belong to a finished
  // far phase, so none is granted then.
  logic credit_grant;
  logic credit_used;

  assign credit_grant = ((phase == PHASE_FAR) | (phase == PHASE_BACK)) & room & !adopt & !take_marker;
  assign credit_used  = take_release | take_marker;

  always_comb begin
    outstanding_next = outstanding;
    if (adopt || take_marker) begin
      outstanding_next = '0;
    end else if (credit_grant && !credit_used) begin
      outstanding_next = outstanding + QUEUE_CNT_W'(1);
    end else if (credit_used && !credit_grant) begin
      outstanding_next = outstanding - QUEUE_CNT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Spill queue
  // ---------------------------------------------------------------------------
  logic [1:0][FLIT_W-1:0] spill_entry;
  logic [1:0]             spill_clock;
  logic                   spill_write_pointer;
  logic                   spill_read_pointer;
  logic [1:0]             spill_count;
  logic [1:0]             spill_count_next;
  logic [1:0]             spill_base;
  logic                   ready_if_spill;
  logic                   ready_if_kept;
  logic                   spill_leave;

  // Every ingress flit is copied into the free spill entry, and counted
  // only if it spills. The copy then waits for neither the compare nor the
  // subtractor.
  assign spill_leave = spill_pop & spill_valid;

  for (genvar e = 0; e < 2; e++) begin : g_spill_entry
    logic [FLIT_W-1:0] data_q;

    evf_clock_gate u_gate (
      .clk     (clk),
      .en      (in_valid & (spill_write_pointer == 1'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (spill_clock[e])
    );

    always_ff @(posedge spill_clock[e]) begin
      data_q <= in_flit;
    end

    assign spill_entry[e] = data_q;
  end

  always_comb begin
    spill_count_next = spill_count;
    if (take_spill && !spill_leave) begin
      spill_count_next = spill_count + 2'd1;
    end else if (spill_leave && !take_spill) begin
      spill_count_next = spill_count - 2'd1;
    end
  end

  // Ready for the occupancy bound with and without the ingress flit, the
  // flit's class choosing between them last
  assign spill_base     = spill_count - 2'(spill_leave);
  assign ready_if_kept  = (spill_base == 2'd0) | ((spill_base == 2'd1) & !ready_q);
  assign ready_if_spill = (spill_base == 2'd0) & !ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_write_pointer <= 1'b0;
      spill_read_pointer  <= 1'b0;
      spill_count         <= '0;
    end else begin
      if (take_spill) begin
        spill_write_pointer <= !spill_write_pointer;
      end
      if (spill_leave) begin
        spill_read_pointer <= !spill_read_pointer;
      end
      spill_count <= spill_count_next;
    end
  end

  // The class of the flit captured on this edge is not known yet, so ready
  // assumes that it spills: a flit taken while ready is high then always
  // finds a spill entry two edges later. Ready takes the reset one cycle
  // ahead of the wheel, so it is already low in the wheel's first reset cycle.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= take_other ? ready_if_spill : ready_if_kept;
    end
  end

  assign spill_valid = (spill_count != '0);
  assign spill_data  = spill_entry[spill_read_pointer];

  // ---------------------------------------------------------------------------
  // Lane report
  // ---------------------------------------------------------------------------
  // Each report flop holds the lane state after the previous edge. Busy
  // stays high for two cycles after an output transfer, because the
  // evaluator may lower its idle one cycle late.
  logic [1:0]             extend;
  logic                   idle_q;
  logic                   busy_state;
  logic [WHEEL_SLOTS-1:0] slot_occupied;
  logic [WHEEL_SLOTS-1:0] slot_above;
  logic [WHEEL_SLOTS-1:0] slot_below;
  logic [SLOT_W:0]        lowest_above;
  logic [SLOT_W:0]        lowest_below;
  logic                   next_valid;
  logic [SLOT_W-1:0]      next_offset;

  // Lowest set bit as {found, index}, searched in groups of eight to keep
  // the priority chain short
  function automatic logic [SLOT_W:0] lowest_slot(input logic [WHEEL_SLOTS-1:0] bits);
    logic [3:0]      group_any;
    logic [3:0][2:0] group_low;
    logic [1:0]      group;
    group     = '0;
    group_any = '0;
    group_low = '0;
    for (int g = 3; g >= 0; g--) begin
      for (int k = 7; k >= 0; k--) begin
        if (bits[8 * g + k]) begin
          group_any[g] = 1'b1;
          group_low[g] = 3'(k);
        end
      end
      if (group_any[g]) begin
        group = 2'(g);
      end
    end
    return {|group_any, group, group_low[group]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extend <= '0;
      idle_q <= 1'b0;
    end else begin
      if (ev_out_valid && ev_out_ready) begin
        extend <= 2'd2;
      end else if (extend != '0) begin
        extend <= extend - 2'd1;
      end
      idle_q <= ev_idle;
    end
  end

  assign busy_state = source_busy | in_valid | write_valid | (spill_count != '0)
                    | (phase != PHASE_BACK) | read_inflight | (queue_count != '0)
                    | out_busy | (extend != '0);

  // Nearest occupied slot at offset 1 to 31: the lowest one above the
  // current slot, else the lowest one below it, taken modulo the wheel.
  always_comb begin
    for (int s = 0; s < WHEEL_SLOTS; s++) begin
      slot_occupied[s] = (slot_count[s] != '0);
      slot_above[s]    = slot_occupied[s] & above_mask[s];
      slot_below[s]    = slot_occupied[s] & below_mask[s];
    end
  end

  assign lowest_above = lowest_slot(slot_above);
  assign lowest_below = lowest_slot(slot_below);
  assign next_valid   = lowest_above[SLOT_W] | lowest_below[SLOT_W];
  assign next_offset  = (lowest_above[SLOT_W] ? lowest_above[SLOT_W-1:0] : lowest_below[SLOT_W-1:0])
                      - current_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_busy         <= 1'b1;
      rep_idle         <= 1'b0;
      rep_epoch        <= 1'b0;
      rep_next_valid   <= 1'b0;
      rep_next_offset  <= '0;
      rep_credit       <= 1'b0;
      rep_credit_phase <= 1'b0;
      rep_late         <= 1'b0;
    end else begin
      rep_busy         <= busy_state;
      rep_idle         <= idle_q;
      rep_epoch        <= lane_epoch;
      rep_next_valid   <= next_valid;
      rep_next_offset  <= next_offset;
      rep_credit       <= credit_grant;
      rep_credit_phase <= (phase == PHASE_BACK);
      rep_late         <= take_late;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && check_armed == CHECK_ARMED) begin
      assert (committed <= (QUEUE_CNT_W+1)'(QUEUE_DEPTH));
      assert (!(queue_push && queue_count == QUEUE_CNT_W'(QUEUE_DEPTH) && !queue_pop));
      assert (!(credit_used && outstanding == '0));
      assert (!(take_marker && phase != PHASE_FAR));
      assert (!(take_release && read_inflight));
      assert (!(in_valid && spill_count == 2'd2 && !spill_leave));
      assert (!(take_slot && in_slot == current_slot));
      assert (!(in_valid && in_slot_count > COUNT_W'(SLOT_EVENTS)));
      assert (room == (committed < (QUEUE_CNT_W+1)'(QUEUE_DEPTH)));
      assert (read_issue == ((phase == PHASE_SLOT) & !read_done & room));
      assert (slot_clear == ((phase == PHASE_SLOT) & read_done));
      assert (current_onehot == (WHEEL_SLOTS'(1) << current_slot));
      assert (!(read_issue && read_addr != {current_slot[SLOT_W-2:0], read_index[INDEX_W-1:0]}));
      assert (!(read_issue && read_enable[1] != current_slot[SLOT_W-1]));
      assert (!(read_issue && write_valid && write_bank == read_enable[1] && write_addr == read_addr));
    end
  end

endmodule
