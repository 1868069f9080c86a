// ============================================================================
// evf_input_fifo.sv
// Four-entry evaluator input FIFO with registered ready
// ============================================================================
module evf_input_fifo #(
  parameter int W = 43
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  input  logic         idle,
  input  logic         release_valid,
  input  logic         release_ready,
  output logic         out_valid,
  input  logic         out_pop,
  output logic [W-1:0] out_data,
  output logic         busy,
  output logic         refused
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
        check_armed <= evf_pkg::CHECK_ARMED;
      end
    end else begin
      check_run <= '0;
    end
  end

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][W-1:0] entry_data;
  logic [DEPTH-1:0]        entry_clock;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic                    ready_q;
  logic                    push;
  logic                    pop;

  assign push = in_valid & ready_q;
  assign pop  = out_pop & out_valid;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [W-1:0] data_q;

    evf_clock_gate u_gate (
      .clk     (clk),
      .en      (push & (write_pointer == 2'(e))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      data_q <= in_data;
    end

    assign entry_data[e] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Wake hold-off
  // ---------------------------------------------------------------------------
  // A step decided from a snapshot that saw this evaluator idle is broadcast
  // up to 6 edges after that idle sample. Ready therefore stays low for 6
  // edges after the last edge at which the evaluator was asleep, so its first
  // unprompted event is stamped with the new time. The asleep edge itself
  // blocks the first of them, and the count the other 5.
  //
  // An offered released event ends the hold, because the slice has not been
  // quiet since that event's time was broadcast. The lane stays busy after
  // the transfer, so the edge after it is not asleep either.
  localparam logic [2:0] HOLD_EDGES = 3'd5;

  logic       released;
  logic       asleep;
  logic [2:0] hold_count;

  assign asleep = idle & !in_valid & !release_valid & !released;

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      released   <= 1'b0;
      hold_count <= HOLD_EDGES;
    end else begin
      released <= release_valid & release_ready;
      if (release_valid) begin
        hold_count <= '0;
      end else if (asleep) begin
        hold_count <= HOLD_EDGES;
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Ready is prepared for both values of in_valid, which selects last, so
  // the port's late arrival meets one mux. A pop always leaves room.
  logic awake_if_valid;
  logic awake_if_not;
  logic ready_if_valid;
  logic ready_if_not;

  assign awake_if_valid = release_valid | (hold_count == '0);
  assign awake_if_not   = release_valid | ((hold_count == '0) & !(idle & !released));
  assign ready_if_valid = awake_if_valid & (pop | ((count + 3'(ready_q)) != 3'(DEPTH)));
  assign ready_if_not   = awake_if_not & (pop | (count != 3'(DEPTH)));

  // Ready takes the reset one cycle ahead of the entries, so it is already
  // low in the first cycle that the FIFO spends in reset.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= in_valid ? ready_if_valid : ready_if_not;
    end
  end

  // An event refused at an edge leaves the lane busy for the next cycle, so
  // the time holds while it waits out the hold-off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= in_valid & !ready_q;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = (count != 3'd0);
  assign out_data  = entry_data[read_pointer];
  assign busy      = out_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && check_armed == evf_pkg::CHECK_ARMED) begin
      assert (!(push && count == 3'(DEPTH)));
    end
  end

endmodule
