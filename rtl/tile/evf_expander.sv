// ============================================================================
// evf_expander.sv
// Fanout expander of one lane
// ============================================================================
module evf_expander
  import evf_pkg::*;
#(
  parameter int EVENT_W = TIME_W + VALUE_W + EV_INDEX_W
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [SLICE_W-1:0] slice_id,
  input  logic [TIME_W-1:0]  time_now,
  input  logic               event_valid,
  output logic               event_pop,
  input  logic [EVENT_W-1:0] event_data,
  input  logic               load_index,
  input  logic               load_fanout,
  input  logic [7:0]         load_addr,
  input  logic [FLIT_W-1:0]  load_data,
  output logic               xo_valid,
  input  logic               xo_ready,
  output logic [FLIT_W-1:0]  xo_data,
  output logic               busy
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

  localparam int INDEX_WORD_W  = 2 * NI_ENTRY_W;
  localparam int FANOUT_WORD_W = 2 * FO_ENTRY_W;

  // The delay is added to the low byte of the time and of the offset from
  // now. The high parts and what their carry changes are prepared while the
  // net-index read is in flight.
  localparam int LOW_W  = FO_DELAY_W;
  localparam int HIGH_W = TIME_W - LOW_W;

  // Offset high part: bit 2 most significant bit, bit 1 rest not zero,
  // bit 0 rest all ones
  localparam int FLAG_W = 3;

  localparam int FAR_BIT = $clog2(FAR_OFFSET);

  // ---------------------------------------------------------------------------
  // Event from the input FIFO
  // ---------------------------------------------------------------------------
  logic [TIME_W-1:0]     event_time;
  logic [VALUE_W-1:0]    event_value;
  logic [EV_INDEX_W-1:0] event_net;

  assign event_time  = event_data[VALUE_W + EV_INDEX_W +: TIME_W];
  assign event_value = event_data[EV_INDEX_W +: VALUE_W];
  assign event_net   = event_data[EV_INDEX_W-1:0];

  // ---------------------------------------------------------------------------
  // Net-index queue
  // ---------------------------------------------------------------------------
  // Two entries, each reserved when its read is issued and filled by the
  // read data one edge later, so a read always has a register to land in.
  logic [1:0]                    index_valid;
  logic [1:0]                    index_pending;
  logic [1:0]                    index_used;
  logic                          index_write_pointer;
  logic                          index_read_pointer;
  logic                          index_land_pointer;
  logic                          index_landing;
  logic                          index_issue;
  logic                          index_leave;
  logic [1:0][TIME_W-1:0]        index_time;
  logic [1:0][VALUE_W-1:0]       index_value;
  logic [1:0]                    index_half;
  logic [1:0][INDEX_WORD_W-1:0]  index_word;
  logic [1:0][HIGH_W-1:0]        index_next_high;
  logic [1:0][LOW_W-1:0]         index_offset_low;
  logic [1:0][FLAG_W-1:0]        index_offset_flags;
  logic [1:0]                    index_count_zero;
  logic [1:0]                    index_count_one;
  logic [1:0]                    index_tag_clock;
  logic [1:0]                    index_word_clock;
  logic [INDEX_WORD_W-1:0]       index_rdata;

  assign index_used    = index_valid | index_pending;
  assign index_landing = |index_pending;
  assign event_pop     = index_issue;

  // Fanout count of the landing net, flagged straight from the read data.
  // This half select and compare are the only logic behind the macro
  // output. They let the FIFO pop depend on flops alone.
  logic [NI_COUNT_W-1:0] land_count;
  logic                  land_count_zero;
  logic                  land_count_one;

  assign land_count      = index_half[index_land_pointer]
                         ? index_rdata[NI_ENTRY_W + NI_COUNT_LSB +: NI_COUNT_W]
                         : index_rdata[NI_COUNT_LSB +: NI_COUNT_W];
  assign land_count_zero = (land_count == '0);
  assign land_count_one  = (land_count == NI_COUNT_W'(1));

  for (genvar e = 0; e < 2; e++) begin : g_index_entry
    logic [TIME_W-1:0]       time_q;
    logic [VALUE_W-1:0]      value_q;
    logic                    half_q;
    logic [INDEX_WORD_W-1:0] word_q;
    logic [HIGH_W-1:0]       next_high_q;
    logic [LOW_W-1:0]        offset_low_q;
    logic [FLAG_W-1:0]       offset_flags_q;
    logic                    count_zero_q;
    logic                    count_one_q;
    logic [TIME_W-1:0]       offset;
    logic [HIGH_W-1:0]       next_high;
    logic [FLAG_W-1:0]       offset_flags;

    evf_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (index_issue & (index_write_pointer == 1'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (index_tag_clock[e])
    );

    evf_clock_gate u_word_gate (
      .clk     (clk),
      .en      (index_landing & (index_land_pointer == 1'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (index_word_clock[e])
    );

    always_ff @(posedge index_tag_clock[e]) begin
      time_q  <= event_time;
      value_q <= event_value;
      half_q  <= event_net[0];
    end

    // Offset from now and the carry cases of the delay add, taken with the
    // read data. Each entry works on its own time, so no select by the
    // landing pointer comes first.
    assign offset       = time_q - time_now;
    assign next_high    = time_q[TIME_W-1:LOW_W] + HIGH_W'(1);
    assign offset_flags = {offset[TIME_W-1],
                           offset[TIME_W-2:LOW_W] != '0,
                           &offset[TIME_W-2:LOW_W]};

    always_ff @(posedge index_word_clock[e]) begin
      word_q         <= index_rdata;
      next_high_q    <= next_high;
      offset_low_q   <= offset[LOW_W-1:0];
      offset_flags_q <= offset_flags;
      count_zero_q   <= land_count_zero;
      count_one_q    <= land_count_one;
    end

    assign index_time[e]         = time_q;
    assign index_value[e]        = value_q;
    assign index_half[e]         = half_q;
    assign index_word[e]         = word_q;
    assign index_next_high[e]    = next_high_q;
    assign index_offset_low[e]   = offset_low_q;
    assign index_offset_flags[e] = offset_flags_q;
    assign index_count_zero[e]   = count_zero_q;
    assign index_count_one[e]    = count_one_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid         <= '0;
      index_pending       <= '0;
      index_write_pointer <= 1'b0;
      index_read_pointer  <= 1'b0;
      index_land_pointer  <= 1'b0;
    end else begin
      index_pending <= '0;
      if (index_issue) begin
        index_pending[index_write_pointer] <= 1'b1;
        index_write_pointer                <= !index_write_pointer;
        index_land_pointer                 <= index_write_pointer;
      end
      if (index_landing) begin
        index_valid[index_land_pointer] <= 1'b1;
      end
      if (index_leave) begin
        index_valid[index_read_pointer] <= 1'b0;
        index_read_pointer              <= !index_read_pointer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event under expansion
  // ---------------------------------------------------------------------------
  logic                          head_valid;
  logic [INDEX_WORD_W-1:0]       head_word;
  logic [NI_ENTRY_W-1:0]         head_entry;
  logic [NI_BASE_W-1:0]          head_base;
  logic [NI_COUNT_W-1:0]         head_count;
  logic [NI_COUNT_W-1:0]         fanout_index;
  logic [NI_COUNT_W-1:0]         fanout_index_next;
  logic [NI_COUNT_W-1:0]         fanout_index_after;
  logic [NI_BASE_W-1:0]          fanout_pointer;
  logic                          head_zero;
  logic                          head_zero_next;
  logic                          fanout_last;
  logic                          next_head;
  logic                          next_head_landing;
  logic                          fanout_issue;
  logic                          fanout_room;

  assign head_valid = index_valid[index_read_pointer];
  assign head_word  = index_word[index_read_pointer];
  assign head_entry = index_half[index_read_pointer] ? head_word[NI_ENTRY_W +: NI_ENTRY_W]
                                                     : head_word[0 +: NI_ENTRY_W];
  assign head_base  = head_entry[NI_BASE_LSB +: NI_BASE_W];
  assign head_count = head_entry[NI_COUNT_LSB +: NI_COUNT_W];

  assign fanout_pointer = head_base + NI_BASE_W'(fanout_index);

  // A net with no fanout leaves without a read. With both index entries
  // taken the older one is the head and valid, so the issue of the next
  // index read skips the head select.
  assign fanout_issue = head_valid & !head_zero & !load_fanout & fanout_room;
  assign index_leave  = head_valid & (head_zero | (fanout_last & !load_fanout & fanout_room));
  assign index_issue  = event_valid & !load_index
                      & (!(&index_used) | head_zero | (fanout_last & !load_fanout & fanout_room));

  // The index and its successor are both held. The successor's increment
  // also gives the compare for the next last-read flag.
  assign fanout_index_after = fanout_index_next + NI_COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fanout_index      <= '0;
      fanout_index_next <= NI_COUNT_W'(1);
    end else if (index_leave) begin
      fanout_index      <= '0;
      fanout_index_next <= NI_COUNT_W'(1);
    end else if (fanout_issue) begin
      fanout_index      <= fanout_index_next;
      fanout_index_next <= fanout_index_after;
    end
  end

  // Head flags, registered one cycle ahead so that the pop needs no count
  // compare. A new head starts at its first read, so its last-read flag is
  // its count-one flag, taken from the read data when it lands in the same
  // cycle.
  assign next_head         = index_leave ? !index_read_pointer : index_read_pointer;
  assign next_head_landing = index_landing & (index_land_pointer == next_head);
  assign head_zero_next    = next_head_landing ? land_count_zero : index_count_zero[next_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_zero   <= 1'b0;
      fanout_last <= 1'b0;
    end else begin
      head_zero <= head_zero_next;
      if (next_head_landing) begin
        fanout_last <= land_count_one;
      end else if (index_leave) begin
        fanout_last <= index_count_one[next_head];
      end else if (fanout_issue) begin
        fanout_last <= (fanout_index_after == head_count);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fanout-list queue
  // ---------------------------------------------------------------------------
  logic [1:0]                    fanout_valid;
  logic [1:0]                    fanout_pending;
  logic [1:0]                    fanout_used;
  logic                          fanout_write_pointer;
  logic                          fanout_read_pointer;
  logic                          fanout_land_pointer;
  logic                          fanout_landing;
  logic                          fanout_leave;
  logic [1:0][TIME_W-1:0]        fanout_time;
  logic [1:0][HIGH_W-1:0]        fanout_next_high;
  logic [1:0][VALUE_W-1:0]       fanout_value;
  logic [1:0][LOW_W-1:0]         fanout_offset_low;
  logic [1:0][FLAG_W-1:0]        fanout_offset_flags;
  logic [1:0]                    fanout_half;
  logic [1:0][FANOUT_WORD_W-1:0] fanout_word;
  logic [1:0]                    fanout_tag_clock;
  logic [1:0]                    fanout_word_clock;
  logic [FANOUT_WORD_W-1:0]      fanout_rdata;
  logic                          egress_ready;

  assign fanout_used    = fanout_valid | fanout_pending;
  assign fanout_landing = |fanout_pending;
  assign fanout_leave   = fanout_valid[fanout_read_pointer] & egress_ready;

  // With both entries taken the older one is valid, so room skips the
  // read pointer.
  assign fanout_room    = !(&fanout_used) | egress_ready;

  for (genvar e = 0; e < 2; e++) begin : g_fanout_entry
    logic [TIME_W-1:0]        time_q;
    logic [HIGH_W-1:0]        next_high_q;
    logic [VALUE_W-1:0]       value_q;
    logic [LOW_W-1:0]         offset_low_q;
    logic [FLAG_W-1:0]        offset_flags_q;
    logic                     half_q;
    logic [FANOUT_WORD_W-1:0] word_q;

    evf_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (fanout_issue & (fanout_write_pointer == 1'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (fanout_tag_clock[e])
    );

    evf_clock_gate u_word_gate (
      .clk     (clk),
      .en      (fanout_landing & (fanout_land_pointer == 1'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (fanout_word_clock[e])
    );

    always_ff @(posedge fanout_tag_clock[e]) begin
      time_q         <= index_time[index_read_pointer];
      next_high_q    <= index_next_high[index_read_pointer];
      value_q        <= index_value[index_read_pointer];
      offset_low_q   <= index_offset_low[index_read_pointer];
      offset_flags_q <= index_offset_flags[index_read_pointer];
      half_q         <= fanout_pointer[0];
    end

    always_ff @(posedge fanout_word_clock[e]) begin
      word_q <= fanout_rdata;
    end

    assign fanout_time[e]         = time_q;
    assign fanout_next_high[e]    = next_high_q;
    assign fanout_value[e]        = value_q;
    assign fanout_offset_low[e]   = offset_low_q;
    assign fanout_offset_flags[e] = offset_flags_q;
    assign fanout_half[e]         = half_q;
    assign fanout_word[e]         = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fanout_valid         <= '0;
      fanout_pending       <= '0;
      fanout_write_pointer <= 1'b0;
      fanout_read_pointer  <= 1'b0;
      fanout_land_pointer  <= 1'b0;
    end else begin
      fanout_pending <= '0;
      if (fanout_issue) begin
        fanout_pending[fanout_write_pointer] <= 1'b1;
        fanout_write_pointer                 <= !fanout_write_pointer;
        fanout_land_pointer                  <= fanout_write_pointer;
      end
      if (fanout_landing) begin
        fanout_valid[fanout_land_pointer] <= 1'b1;
      end
      if (fanout_leave) begin
        fanout_valid[fanout_read_pointer] <= 1'b0;
        fanout_read_pointer               <= !fanout_read_pointer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table macros
  // ---------------------------------------------------------------------------
  // A table load owns the macro for its cycle, and the expander's read of
  // that cycle waits.
  evf_sram_256x34 u_index_table (
    .clk   (clk),
    .ce    (index_issue | load_index),
    .we    (load_index),
    .addr  (load_index ? load_addr : event_net[EV_INDEX_W-1:1]),
    .wdata (load_data[INDEX_WORD_W-1:0]),
    .rdata (index_rdata)
  );

  evf_sram_256x64 u_fanout_table (
    .clk   (clk),
    .ce    (fanout_issue | load_fanout),
    .we    (load_fanout),
    .addr  (load_fanout ? load_addr : fanout_pointer[NI_BASE_W-1:1]),
    .wdata (load_data),
    .rdata (fanout_rdata)
  );

  // ---------------------------------------------------------------------------
  // Time add and port choice
  // ---------------------------------------------------------------------------
  logic [TIME_W-1:0]        flit_event_time;
  logic [FLAG_W-1:0]        flit_flags;
  logic [FANOUT_WORD_W-1:0] flit_word;
  logic [FO_ENTRY_W-1:0]    flit_entry;
  logic [FO_DELAY_W-1:0]    flit_delay;
  logic [SLICE_W-1:0]       flit_slice;
  logic [WHEEL_W-1:0]       flit_wheel;
  logic [LOW_W:0]           time_low_sum;
  logic [LOW_W:0]           offset_low_sum;
  logic [TIME_W-1:0]        flit_time;
  logic                     offset_msb;
  logic                     offset_upper;
  logic                     flit_far;
  logic [PORT_W-1:0]        flit_port;
  logic [FLIT_W-1:0]        flit;

  assign flit_event_time = fanout_time[fanout_read_pointer];
  assign flit_flags      = fanout_offset_flags[fanout_read_pointer];
  assign flit_word       = fanout_word[fanout_read_pointer];
  assign flit_entry      = fanout_half[fanout_read_pointer] ? flit_word[FO_ENTRY_W +: FO_ENTRY_W]
                                                            : flit_word[0 +: FO_ENTRY_W];
  assign flit_delay      = flit_entry[FO_DELAY_LSB +: FO_DELAY_W];
  assign flit_slice      = flit_entry[FO_SLICE_LSB +: SLICE_W];
  assign flit_wheel      = flit_entry[FO_WHEEL_LSB +: WHEEL_W];

  // Flit time, with the carry out of the low byte choosing the high part
  assign time_low_sum = {1'b0, flit_event_time[LOW_W-1:0]} + {1'b0, flit_delay};
  assign flit_time    = {time_low_sum[LOW_W] ? fanout_next_high[fanout_read_pointer]
                                             : flit_event_time[TIME_W-1:LOW_W],
                         time_low_sum[LOW_W-1:0]};

  // Flit offset from now: far when below 2^31 and at least 32
  assign offset_low_sum = {1'b0, fanout_offset_low[fanout_read_pointer]} + {1'b0, flit_delay};
  assign offset_msb     = offset_low_sum[LOW_W] ? (flit_flags[2] ^ flit_flags[0]) : flit_flags[2];
  assign offset_upper   = offset_low_sum[LOW_W] ? !flit_flags[0] : flit_flags[1];
  assign flit_far       = !offset_msb & (offset_upper | (offset_low_sum[LOW_W-1:FAR_BIT] != '0));

  assign flit_port = (flit_slice != slice_id) ? PORT_W'(PORT_LINK)
                   : flit_far                 ? PORT_W'(PORT_STORE)
                   :                            PORT_W'(flit_wheel);

  assign flit = {flit_time,
                 fanout_value[fanout_read_pointer],
                 flit_slice,
                 flit_wheel,
                 flit_entry[FO_GATE_LSB +: GATE_W],
                 flit_entry[FO_PIN_LSB +: PIN_W],
                 flit_port,
                 1'b0,
                 1'b0};

  // ---------------------------------------------------------------------------
  // Egress register
  // ---------------------------------------------------------------------------
  // xo_ready only steers this buffer's own hold logic. The queue ahead of it
  // sees the buffer's registered ready.
  logic egress_busy;

  evf_station #(
    .W (FLIT_W)
  ) u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (fanout_valid[fanout_read_pointer]),
    .in_ready  (egress_ready),
    .in_data   (flit),
    .out_valid (xo_valid),
    .out_ready (xo_ready),
    .out_data  (xo_data),
    .busy      (egress_busy)
  );

  assign busy = (|index_used) | (|fanout_used) | egress_busy;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && check_armed == CHECK_ARMED) begin
      assert (!(index_landing && index_valid[index_land_pointer]));
      assert (!(fanout_landing && fanout_valid[fanout_land_pointer]));
      assert (!(index_issue && index_used[index_write_pointer] && !index_leave));
      assert (!(fanout_issue && fanout_used[fanout_write_pointer] && !fanout_leave));
      assert (!(head_valid && fanout_last != (fanout_index_next == head_count)));
      assert (!(head_valid && head_zero != (head_count == '0)));
      assert (head_valid || fanout_index_next == NI_COUNT_W'(1));
      assert (!(&index_used) || head_valid);
      assert (!(&fanout_used) || fanout_valid[fanout_read_pointer]);
    end
  end

endmodule
