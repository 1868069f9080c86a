// ============================================================================
// evf_link.sv
// Inter-slice link transmitter and receiver with credits
// ============================================================================
module evf_link
  import evf_pkg::*;
(
  input  logic        clk,
  input  logic        stage_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  slice_id,
  input  logic [31:0] time_now,
  input  logic        time_advance,
  input  logic [31:0] time_step,
  input  logic        send_valid,
  output logic        send_ready,
  input  logic [63:0] send_data,
  output logic        recv_valid,
  input  logic        recv_ready,
  output logic [63:0] recv_data,
  output logic        xs_tx_valid,
  output logic [63:0] xs_tx_data,
  input  logic        xs_tx_credit,
  input  logic        xs_tx_up,
  input  logic        xs_rx_valid,
  input  logic [63:0] xs_rx_data,
  output logic        xs_rx_credit,
  output logic        xs_rx_up,
  input  logic [31:0] xs_safe_time,
  output logic        report_busy,
  output logic [31:0] report_safe_time,
  output logic        peer_up,
  output logic        lost,
  output logic        misroute
);

  // The last stage of the core reset pipeline is taken here, beside the
  // unit's synchronous resets, so that the shared stage in the south region
  // does not drive them across the die. The unit leaves reset in the same
  // cycle as the rest of the top.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= stage_rst_n;
  end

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

  // Port capture
  logic             peer_up_seen;
  logic             credit_in;
  logic             arrive_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      arrive_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]      safe_capture;

  // Transmit
  logic             send;
  logic             resend;
  logic             tx_pending;
  logic             tx_pending_next;
  logic [3:0]       tx_credit;
  logic [3:0]       tx_credit_next;
  logic             tx_clock;

  // Receive
  logic [31:0]      route_now;
  logic             route_clock;
  logic [31:0]      arrive_offset;
  logic [3:0]       arrive_port;
  logic             arrive_misroute;
  logic             arrive_clock;
  logic             routed_valid;
  logic [63:0]      routed_flit;
  logic             write;
  logic             read;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [7:0][63:0] entry_data;
  logic             recv_clock;

  // Credit return
  logic             link_up;
  logic [3:0]       owed;
  logic [3:0]       owed_next;
  logic             credit_out_next;

  // Report
  logic             busy_now;
  logic             busy_delay;
  logic [31:0]      safe_delay;

  // ---------------------------------------------------------------------------
  // Port capture
  // ---------------------------------------------------------------------------
  // Flits that arrive during a core reset are dropped here, and the peer flags
  // them as lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_up      <= 1'b0;
      peer_up_seen <= 1'b0;
      credit_in    <= 1'b0;
      arrive_valid <= 1'b0;
      xs_rx_up     <= 1'b0;
    end else begin
      peer_up      <= xs_tx_up;
      peer_up_seen <= peer_up;
      credit_in    <= xs_tx_credit;
      arrive_valid <= xs_rx_valid;
      xs_rx_up     <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    arrive_data  <= xs_rx_data;
    safe_capture <= xs_safe_time;
  end

  // ---------------------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------------------
  assign send   = send_valid & send_ready;
  assign resend = tx_pending & peer_up & (tx_credit != '0);

  always_comb begin
    if (!peer_up) begin
      tx_credit_next = '0;
    end else begin
      tx_credit_next = tx_credit + {3'd0, credit_in} - {3'd0, send | resend};
    end
  end

  // A flit taken in the cycle the peer goes down is held in the transmit
  // register, and sent once the peer is back and has returned a credit.
  assign tx_pending_next = (tx_pending & ~resend) | (send & ~peer_up);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credit   <= '0;
      tx_pending  <= 1'b0;
      send_ready  <= 1'b0;
      xs_tx_valid <= 1'b0;
      lost        <= 1'b0;
    end else begin
      tx_credit   <= tx_credit_next;
      tx_pending  <= tx_pending_next;
      send_ready  <= peer_up & (tx_credit_next != '0) & ~tx_pending_next;
      xs_tx_valid <= (send & peer_up) | resend;
      lost        <= lost | (peer_up_seen & ~peer_up & (tx_credit != 4'(LINK_CREDITS)));
    end
  end

  evf_clock_gate u_tx_gate (
    .clk     (clk),
    .en      (send),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    xs_tx_data <= send_data;
  end

  // ---------------------------------------------------------------------------
  // Receive
  // ---------------------------------------------------------------------------
  // The port is chosen on entry to the buffer. While the times of the pair
  // are unrelated, a step decided without the flit can still take the time
  // past it before it reaches its wheel or the store, which then discard it
  // as late.
  //
  // The choice is made against a local copy of the time, advanced by the
  // same step at the same edge as the broadcast register, so that the
  // subtract starts from local flops instead of the long broadcast wire.
  evf_clock_gate u_route_gate (
    .clk     (clk),
    .en      (time_advance),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (route_clock)
  );

  always_ff @(posedge route_clock) begin
    if (!rst_n) begin
      route_now <= '0;
    end else begin
      route_now <= route_now + time_step;
    end
  end

  assign arrive_offset   = arrive_data[FL_TIME_LSB +: TIME_W] - route_now;
  assign arrive_port     = offset_far(arrive_offset) ? 4'(PORT_STORE)
                                                      : {1'b0, arrive_data[FL_WHEEL_LSB +: WHEEL_W]};
  assign arrive_misroute = arrive_valid & (arrive_data[FL_SLICE_LSB +: SLICE_W] != slice_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      routed_valid <= 1'b0;
      misroute     <= 1'b0;
    end else begin
      routed_valid <= arrive_valid & ~arrive_misroute;
      misroute     <= arrive_misroute;
    end
  end

  evf_clock_gate u_arrive_gate (
    .clk     (clk),
    .en      (arrive_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (arrive_clock)
  );

  always_ff @(posedge arrive_clock) begin
    routed_flit <= {arrive_data[63:FL_PORT_LSB+PORT_W], arrive_port, 2'b00};
  end

  assign write      = routed_valid;
  assign read       = (count != '0) & (~recv_valid | recv_ready);
  assign count_next = count + {3'd0, write} - {3'd0, read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      recv_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write};
      read_pointer  <= read_pointer + {2'd0, read};
      count         <= count_next;
      if (read) begin
        recv_valid <= 1'b1;
      end else if (recv_ready) begin
        recv_valid <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < LINK_CREDITS; i++) begin : g_entry
    logic        entry_clock;
    logic [63:0] data;

    evf_clock_gate u_gate (
      .clk     (clk),
      .en      (write & (write_pointer == 3'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= routed_flit;
    end

    assign entry_data[i] = data;
  end

  evf_clock_gate u_recv_gate (
    .clk     (clk),
    .en      (read),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (recv_clock)
  );

  always_ff @(posedge recv_clock) begin
    recv_data <= entry_data[read_pointer];
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  // At link-up the peer holds no credits, so every free entry is owed to it.
  // After that an entry is owed back when it drains, and a misrouted flit is
  // owed back at once because it never takes an entry.
  assign link_up         = peer_up & ~peer_up_seen;
  assign credit_out_next = peer_up & ~link_up & (owed != '0);

  always_comb begin
    if (!peer_up) begin
      owed_next = '0;
    end else if (link_up) begin
      owed_next = 4'(LINK_CREDITS) - count_next;
    end else begin
      owed_next = owed - {3'd0, credit_out_next} + {3'd0, read} + {3'd0, misroute};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed         <= '0;
      xs_rx_credit <= 1'b0;
    end else begin
      owed         <= owed_next;
      xs_rx_credit <= credit_out_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  // The transmitter stays busy until every credit is back, because a flit sent
  // but not yet taken by the peer is still in flight.
  assign busy_now = arrive_valid
                  | routed_valid
                  | (count != '0)
                  | recv_valid
                  | xs_tx_valid
                  | tx_pending
                  | (peer_up & (tx_credit != 4'(LINK_CREDITS)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_delay  <= 1'b0;
      report_busy <= 1'b0;
    end else begin
      busy_delay  <= busy_now;
      report_busy <= busy_delay;
    end
  end

  always_ff @(posedge clk) begin
    safe_delay       <= safe_capture;
    report_safe_time <= safe_delay;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && check_armed == CHECK_ARMED) begin
      tx_credit_range : assert (tx_credit <= 4'(LINK_CREDITS));
      rx_no_overflow  : assert (!(write && (count == 4'(LINK_CREDITS))));
      rx_credit_range : assert (({1'b0, owed} + {1'b0, count}) <= 5'(LINK_CREDITS));
    end
  end

  always @(posedge clk) begin
    if (rst_n && check_armed == CHECK_ARMED) begin
      route_time : assert (route_now == time_now);
    end
  end

endmodule
