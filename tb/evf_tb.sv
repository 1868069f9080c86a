// ============================================================================
// evf_tb.sv
// Self-checking top-level testbench of the slice
// ============================================================================
`timescale 1ns/1ps

module evf_tb;
  import evf_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam bit [11:0] REG_ID        = 12'h000;
  localparam bit [11:0] REG_SLICE     = 12'h004;
  localparam bit [11:0] REG_TIME      = 12'h008;
  localparam bit [11:0] REG_STATUS    = 12'h00C;
  localparam bit [11:0] REG_LATE      = 12'h010;
  localparam bit [11:0] REG_DROP      = 12'h014;
  localparam bit [11:0] REG_MISROUTE  = 12'h018;
  localparam bit [11:0] REG_TBL_ADDR  = 12'h020;
  localparam bit [11:0] REG_TBL_DATA0 = 12'h024;
  localparam bit [11:0] REG_TBL_DATA1 = 12'h028;
  localparam bit [11:0] REG_TBL_LOAD  = 12'h02C;
  localparam bit [31:0] ID_VALUE      = 32'h4556_4631;

  localparam bit [31:0] FAR_AHEAD  = 32'h4000_0000;
  localparam int        SAFE_FAR   = 0;
  localparam int        SAFE_VALUE = 1;
  localparam int        SAFE_MIN   = 2;
  localparam int        SAFE_APART = 3;
  localparam bit [31:0] APART_AHEAD = 32'h7FFF_FFFF;

  localparam int        KIND_PLAIN = 0;
  localparam int        KIND_HOP   = 1;
  localparam int        KIND_THINK = 2;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string      test_name;
  int         seed;
  real        period_ns;
  real        half_period;
  evf_random  rng;
  evf_ref     model;
  evf_apb_ref apb_view;
  int         watchdog_cycles;
  bit         verbose;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;

  logic [7:0]  in_valid;
  logic [7:0]  in_ready;
  logic [63:0] in_data [8];
  logic [7:0]  out_valid;
  logic [7:0]  out_ready;
  logic [63:0] out_data [8];
  logic [7:0]  idle;

  logic [31:0] time_now;
  logic        xs_tx_valid;
  logic [63:0] xs_tx_data;
  logic        xs_tx_credit;
  logic        xs_tx_up;
  logic        xs_rx_valid;
  logic [63:0] xs_rx_data;
  logic        xs_rx_credit;
  logic        xs_rx_up;
  logic [31:0] xs_safe_time;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [24:0] scan_out;

  evf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .scan_in       (25'd0),
    .scan_out      (scan_out),
    .ev0_in_valid  (in_valid[0]),
    .ev0_in_ready  (in_ready[0]),
    .ev0_in_data   (in_data[0]),
    .ev0_out_valid (out_valid[0]),
    .ev0_out_ready (out_ready[0]),
    .ev0_out_data  (out_data[0]),
    .ev0_idle      (idle[0]),
    .ev1_in_valid  (in_valid[1]),
    .ev1_in_ready  (in_ready[1]),
    .ev1_in_data   (in_data[1]),
    .ev1_out_valid (out_valid[1]),
    .ev1_out_ready (out_ready[1]),
    .ev1_out_data  (out_data[1]),
    .ev1_idle      (idle[1]),
    .ev2_in_valid  (in_valid[2]),
    .ev2_in_ready  (in_ready[2]),
    .ev2_in_data   (in_data[2]),
    .ev2_out_valid (out_valid[2]),
    .ev2_out_ready (out_ready[2]),
    .ev2_out_data  (out_data[2]),
    .ev2_idle      (idle[2]),
    .ev3_in_valid  (in_valid[3]),
    .ev3_in_ready  (in_ready[3]),
    .ev3_in_data   (in_data[3]),
    .ev3_out_valid (out_valid[3]),
    .ev3_out_ready (out_ready[3]),
    .ev3_out_data  (out_data[3]),
    .ev3_idle      (idle[3]),
    .ev4_in_valid  (in_valid[4]),
    .ev4_in_ready  (in_ready[4]),
    .ev4_in_data   (in_data[4]),
    .ev4_out_valid (out_valid[4]),
    .ev4_out_ready (out_ready[4]),
    .ev4_out_data  (out_data[4]),
    .ev4_idle      (idle[4]),
    .ev5_in_valid  (in_valid[5]),
    .ev5_in_ready  (in_ready[5]),
    .ev5_in_data   (in_data[5]),
    .ev5_out_valid (out_valid[5]),
    .ev5_out_ready (out_ready[5]),
    .ev5_out_data  (out_data[5]),
    .ev5_idle      (idle[5]),
    .ev6_in_valid  (in_valid[6]),
    .ev6_in_ready  (in_ready[6]),
    .ev6_in_data   (in_data[6]),
    .ev6_out_valid (out_valid[6]),
    .ev6_out_ready (out_ready[6]),
    .ev6_out_data  (out_data[6]),
    .ev6_idle      (idle[6]),
    .ev7_in_valid  (in_valid[7]),
    .ev7_in_ready  (in_ready[7]),
    .ev7_in_data   (in_data[7]),
    .ev7_out_valid (out_valid[7]),
    .ev7_out_ready (out_ready[7]),
    .ev7_out_data  (out_data[7]),
    .ev7_idle      (idle[7]),
    .time_now      (time_now),
    .xs_tx_valid   (xs_tx_valid),
    .xs_tx_data    (xs_tx_data),
    .xs_tx_credit  (xs_tx_credit),
    .xs_tx_up      (xs_tx_up),
    .xs_rx_valid   (xs_rx_valid),
    .xs_rx_data    (xs_rx_data),
    .xs_rx_credit  (xs_rx_credit),
    .xs_rx_up      (xs_rx_up),
    .xs_safe_time  (xs_safe_time),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  int          cycle;
  bit          finished;
  string       trial;

  // Values for the DUT inputs, applied at the falling edge. The time field
  // of next_in_data, and of every event that an evaluator queues, is an
  // offset from time_now.
  logic [7:0]  next_in_valid;
  logic [63:0] next_in_data [8];
  logic [7:0]  next_out_ready;
  logic [7:0]  next_idle;
  logic        next_tx_credit;
  logic        next_rx_valid;
  logic [63:0] next_rx_data;
  logic [31:0] next_safe_time;

  // Evaluators
  bit [63:0]   emit_queue [8][$];
  int          emit_hold_until [8];
  int          think_left [8];
  int          stall_until [8];
  int          ready_percent [8];
  int          ready_period [8];
  int          late_idle_percent;
  int          gap_percent;
  bit [2:0]    low_mask [8];
  bit [7:0]    evaluators_on;
  int          last_low_edge [8];
  int          last_rise_edge;
  bit [2:0]    release_history [8];
  bit [7:0]    idle_until_taken;
  int          unprompted_start [8];
  int          low_before_unprompted [8];
  bit [7:0]    out_waiting;
  bit [7:0]    release_record;
  int          release_edges [8][$];
  logic [63:0] out_waiting_data [8];
  int          releases [8];
  int          accepted_events;
  evf_command  commands[$];

  // Time tracking and figures
  bit [31:0]   seen_time;
  int          last_change_edge;
  int          time_changes;
  bit [31:0]   safe_ring [32];
  bit [7:0]    valid_ring [32];
  bit          reset_window;
  int          reset_window_until;
  int          reset_fall_edge;
  int          reset_rise_edge;
  bit          rst_seen;
  bit          model_cleared;
  int          clear_edge;
  bit          figures_on;
  bit          burst_open;
  int          burst_first_accept;
  int          burst_flits;
  longint      burst_total_flits;
  longint      burst_total_span;
  int          burst_count;
  int          step_kind;
  int          step_accept_edge;
  int          worst_first_fanout;
  int          worst_time_advance;
  int          hop_steps;
  int          think_steps;

  // Flits in flight: the edge that took each event or link flit, and the
  // earliest edge after which the slice can have stopped holding its flits
  typedef struct {
    int accept;
    int bound;
    int source;
  } flight_t;
  flight_t     flights[$];
  int          lane_emit [8];
  int          accept_edge [8];

  // Link peer
  bit          peer_up;
  int          peer_down_until;
  int          peer_down_edges;
  int          last_peer_down_edge;
  bit          link_was_up;
  int          peer_rx_count;
  int          peer_owe;
  int          peer_drain_percent;
  bit          peer_hold;
  int          peer_tx_credit;
  int          peer_send_percent;
  int          dut_credit;
  int          last_credit_low_edge;
  int          lost_flits;
  int          peer_flits_sent;
  int          dut_flits_seen;
  int          safe_mode;
  bit [31:0]   safe_value;
  int          safe_change_at;
  int          safe_next_mode;
  bit [31:0]   safe_next_value;

  typedef struct {
    bit [63:0] flit;
    bit        wait_time;
    bit [31:0] send_at;
    int        stable;
    int        safe_mode;
    bit [31:0] safe_value;
    int        safe_delay;
  } peer_item_t;
  peer_item_t  peer_script[$];

  typedef struct {
    int        accept;
    bit [63:0] flit;
  } received_t;
  received_t   apart_flits[$];
  int          last_rx_edge;

  // Tables as loaded
  bit [33:0]   net_image [8][256];
  bit          net_dirty [8][256];
  bit [63:0]   fan_image [8][256];
  bit          fan_dirty [8][256];
  int          fan_used [8];
  int          net_used [8];
  int          gate_used;

  // APB shadow of the staging registers
  bit          staged_valid;
  bit [31:0]   staged_addr;
  bit [31:0]   staged_data0;
  bit [31:0]   staged_data1;
  realtime     last_pclk_rise;
  int          apb_loads;
  int          apb_waits;

  // ---------------------------------------------------------------------------
  // Failure and completion
  // ---------------------------------------------------------------------------
  function automatic void fail(string reason);
    if (finished) return;
    finished = 1;
    if (trial != "")
      $display("BENCH FAIL: %s (test %s, %s, cycle %0d, time %0d)", reason, test_name, trial, cycle,
               seen_time);
    else
      $display("BENCH FAIL: %s (test %s, cycle %0d, time %0d)", reason, test_name, cycle, seen_time);
    $finish;
  endfunction

  function automatic void pass();
    if (finished) return;
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge pclk) last_pclk_rise = $realtime;

  // ---------------------------------------------------------------------------
  // Input drive at the falling edge
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    in_valid     = next_in_valid;
    out_ready    = next_out_ready;
    idle         = next_idle;

    // An evaluator that keeps its idle high while its event waits lowers it
    // once it sees ready, at the edge that takes the event
    idle = idle & ~(idle_until_taken & next_in_valid & in_ready);

    // Each event carries the time_now of the edge that takes it, so an event
    // held by a low ready is stamped again when the time moves
    for (int k = 0; k < 8; k++) begin
      in_data[k]        = next_in_data[k];
      in_data[k][63:32] = time_now + next_in_data[k][63:32];
    end

    // A peer in reset drives no credit and no flit
    xs_tx_credit = next_tx_credit && peer_up;
    xs_tx_up     = peer_up;
    xs_rx_valid  = next_rx_valid && peer_up;
    xs_rx_data   = next_rx_data;

    // Once the link has been down the times of the pair are unrelated, and
    // the safe time follows the slice's own time
    if (safe_mode == SAFE_APART) xs_safe_time = time_now + APART_AHEAD;
    else xs_safe_time = next_safe_time;
  end

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  function automatic int new_gate();
    gate_used = (gate_used + 1) % 32'h4000;
    return gate_used;
  endfunction

  // Appends a fanout list to a lane and points a new net at it
  function automatic int add_net(int lane, bit [31:0] entries[$], int number = -1);
    int net;
    int base;
    bit [16:0] field;
    net  = (number >= 0) ? number : net_used[lane];
    base = fan_used[lane];
    if (number >= 0 && number < net_used[lane]) begin
      fail($sformatf("lane %0d net %0d defined twice", lane, number));
      return 0;
    end
    if (net >= 512 || base + entries.size() > 512) begin
      fail($sformatf("lane %0d tables overflow", lane));
      return 0;
    end
    net_used[lane] = net + 1;
    foreach (entries[i]) begin
      int index = base + i;
      if (index[0]) fan_image[lane][index / 2][63:32] = entries[i];
      else fan_image[lane][index / 2][31:0] = entries[i];
      fan_dirty[lane][index / 2] = 1;
    end
    fan_used[lane] += entries.size();
    field = {9'(base), 8'(entries.size())};
    if (net[0]) net_image[lane][net / 2][33:17] = field;
    else net_image[lane][net / 2][16:0] = field;
    net_dirty[lane][net / 2] = 1;
    return net;
  endfunction

  // A net whose fanout list is the first count entries of another net's
  function automatic void add_prefix_net(int lane, int whole, int count, int number);
    bit [16:0] field;
    if (number < net_used[lane]) begin
      fail($sformatf("lane %0d net %0d defined twice", lane, number));
      return;
    end
    field = whole[0] ? net_image[lane][whole / 2][33:17] : net_image[lane][whole / 2][16:0];
    if (count > int'(field[7:0])) begin
      fail($sformatf("lane %0d net %0d has fewer than %0d entries", lane, whole, count));
      return;
    end
    field[7:0] = 8'(count);
    net_used[lane] = number + 1;
    if (number[0]) net_image[lane][number / 2][33:17] = field;
    else net_image[lane][number / 2][16:0] = field;
    net_dirty[lane][number / 2] = 1;
  endfunction

  function automatic bit [31:0] entry(int delay, int wheel, bit [14:0] gate, int pin);
    return make_entry(8'(delay), model.slice_id, 3'(wheel), gate, 2'(pin));
  endfunction

  function automatic bit [31:0] remote_entry(int delay, int slice, int wheel, bit [14:0] gate,
                                             int pin);
    return make_entry(8'(delay), 4'(slice), 3'(wheel), gate, 2'(pin));
  endfunction

  function automatic int new_command();
    evf_command command = new();
    commands.push_back(command);
    return commands.size() - 1;
  endfunction

  function automatic bit [14:0] command_gate(int id);
    return COMMAND_BIT | 15'(id);
  endfunction

  function automatic bit [63:0] command_event(int net, int value, int offset = 0);
    return make_event(32'(offset), 2'(value), 30'(net));
  endfunction

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  task automatic apb_align();
    if ($realtime - last_pclk_rise < 0.99 || $realtime - last_pclk_rise > 1.01) begin
      @(posedge pclk);
      #1;
    end
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    int    waits;
    string problem;
    apb_align();
    if (apb_prdata !== apb_view.last)
      fail($sformatf("apb_prdata changed from %0h to %0h between accesses", apb_view.last, apb_prdata));
    apb_view.start();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail("apb_pready is unknown during an access");
      if (apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata is %0h in a wait state of an access to %03h", apb_prdata, address));
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %03h gets no PREADY", address));
        return;
      end
    end
    apb_waits = waits;
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr)) fail("apb_pslverr is unknown at PREADY");
    if (!write && $isunknown(apb_prdata)) fail($sformatf("read of %03h returns unknown data", address));
    problem = apb_view.finish(write, address, wdata, apb_prdata, apb_pslverr);
    if (problem != "") fail(problem);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] wdata, input bit expect_error = 0);
    bit [31:0] rdata;
    bit        error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB write of %03h ends with PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata, input bit expect_error = 0);
    bit error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB read of %03h ends with PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value, input string name);
    bit [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== value) fail($sformatf("%s reads %0h, expected %0h", name, rdata, value));
  endtask

  task automatic set_slice(int slice);
    apb_write(REG_SLICE, 32'(slice));
    model.slice_id = 4'(slice);
    apb_expect(REG_SLICE, 32'(slice), "SLICE");
  endtask

  // Staged word, then TBL_LOAD; the model takes the word once the load is acknowledged
  task automatic table_load(input int lane, input bit fanout, input bit [7:0] address,
                            input bit [63:0] data, input bit expect_error = 0);
    bit [31:0] table_address;
    table_address = {19'd0, fanout, 1'b0, 3'(lane), address};
    if (!staged_valid || staged_addr != table_address) apb_write(REG_TBL_ADDR, table_address);
    if (!staged_valid || staged_data0 != data[31:0]) apb_write(REG_TBL_DATA0, data[31:0]);
    if (!staged_valid || staged_data1 != data[63:32]) apb_write(REG_TBL_DATA1, data[63:32]);
    staged_valid = 1;
    staged_addr  = table_address;
    staged_data0 = data[31:0];
    staged_data1 = data[63:32];
    apb_write(REG_TBL_LOAD, 32'd1, expect_error);
    if (!expect_error) model.load(lane, fanout, address, data);
    apb_loads++;
  endtask

  task automatic load_tables();
    for (int lane = 0; lane < 8; lane++) begin
      for (int a = 0; a < 256; a++) begin
        if (net_dirty[lane][a]) begin
          table_load(lane, 1'b0, 8'(a), {30'd0, net_image[lane][a]});
          net_dirty[lane][a] = 0;
        end
        if (fan_dirty[lane][a]) begin
          // An unused half needs a legal delay, or the load is refused
          if (fan_image[lane][a][31:24] == 0) fan_image[lane][a][31:0] = 32'h0100_0000;
          if (fan_image[lane][a][63:56] == 0) fan_image[lane][a][63:32] = 32'h0100_0000;
          table_load(lane, 1'b1, 8'(a), fan_image[lane][a]);
          fan_dirty[lane][a] = 0;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Evaluator commands
  // ---------------------------------------------------------------------------
  function automatic void run_command(int lane, int id);
    evf_command command;
    bit [63:0]  data;
    if (id >= commands.size()) begin
      fail($sformatf("ev%0d received unknown command %0d", lane, id));
      return;
    end
    command = commands[id];
    if (!command.take(lane)) return;
    foreach (command.events[i]) begin
      data = command.events[i];
      if (command.random_value) data[31:30] = 2'(rng.range(0, 3));
      data[29:9] = 21'(rng.next());
      if (command.random_nets > 0) data[8:0] = 9'(rng.range(0, command.random_nets - 1));
      emit_queue[lane].push_back(data);
    end
    if (command.think > think_left[lane]) think_left[lane] = command.think;
    if (command.stall > 0) stall_until[lane] = cycle + command.stall;
    if (command.kind != KIND_PLAIN) step_kind = command.kind;
  endfunction

  // Events emitted without a release, while the slice is drained
  function automatic void inject(int lane, int net, int value, int offset = 0, int copies = 1,
                                 int hold = 3);
    bit [63:0] data;
    for (int c = 0; c < copies; c++) begin
      data = make_event(32'(offset), 2'(value), 30'(net));
      data[29:9] = 21'(rng.next());
      emit_queue[lane].push_back(data);
    end
    emit_hold_until[lane] = cycle + hold;
  endfunction

  // Evaluators drop the events they have not emitted yet
  function automatic void flush_evaluators();
    for (int k = 0; k < 8; k++) begin
      emit_queue[k].delete();
      think_left[k] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clock edge: monitors, evaluators and link peer
  // ---------------------------------------------------------------------------
  always @(posedge clk) if (!finished) edge_work();

  task automatic edge_work();
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles; %0d events pending:%s; %0d link flits of the slice not seen, first %016h; peer holds %0d flits, %0d to send",
                     watchdog_cycles, model.total_pending(), model.summary(6), model.link_pending.size(),
                     model.link_pending.size() > 0 ? model.link_pending[0] : 64'd0, peer_rx_count,
                     peer_script.size()));
      return;
    end
    reset_monitor();

    // Outputs mean nothing until the first reset has been applied
    if (!rst_seen) begin
      seen_time = time_now;
      return;
    end
    time_monitor();
    release_monitor();
    evaluator_step();
    peer_step();
    safe_ring[cycle % 32] = xs_safe_time;
    valid_ring[cycle % 32] = in_valid;
  endtask

  // Core reset seen at the port. The model is cleared once xs_rx_up shows
  // that the reset has reached the core, because the synchronizer delay
  // can exceed the shortest pulse.
  task automatic reset_monitor();
    if (rst_n === 1'b0 && rst_seen) begin
      rst_seen        = 0;
      reset_window    = 1;
      model_cleared   = 0;
      reset_fall_edge = cycle;
      if (verbose) $display("bench: edge %0d rst_n falls", cycle);
    end
    if (reset_window && !model_cleared && xs_rx_up !== 1'b1 && cycle > reset_fall_edge) begin
      model_cleared = 1;
      clear_edge    = cycle;
      model.core_reset();
      flights.delete();
      apart_flits.delete();
      for (int k = 0; k < 8; k++) lane_emit[k] = 0;
      burst_open = 0;
      step_kind  = KIND_PLAIN;
      if (verbose) $display("bench: edge %0d core in reset", cycle);
    end
    if (rst_n === 1'b1 && !rst_seen) begin
      rst_seen           = 1;
      reset_rise_edge    = cycle;
      reset_window_until = cycle + 8;
      if (verbose) $display("bench: edge %0d rst_n rises", cycle);
    end
    if (reset_window && cycle >= reset_fall_edge + 6 && (rst_seen == 0 || cycle <= reset_rise_edge + 1)) begin
      if (in_ready !== 8'h00) fail($sformatf("evK_in_ready %02h high during core reset", in_ready));
      if (out_valid !== 8'h00) fail($sformatf("evK_out_valid %02h high during core reset", out_valid));
      if (xs_tx_valid !== 1'b0) fail("xs_tx_valid high during core reset");
      if (xs_rx_credit !== 1'b0) fail("xs_rx_credit high during core reset");
      if (xs_rx_up !== 1'b0) fail("xs_rx_up high during core reset");
    end
    if (reset_window && rst_seen && cycle == reset_window_until) begin
      reset_window = 0;
      if (!model_cleared) fail("xs_rx_up stayed high through a core reset");
      if (time_now !== 32'd0) fail($sformatf("time_now is %0h after core reset", time_now));
      seen_time = 32'd0;
      model.forget_stale();
    end
    if (rst_seen && !reset_window && cycle > 8) begin
      if ($isunknown({in_ready, out_valid, xs_tx_valid, xs_rx_credit, xs_rx_up, time_now}))
        fail("control output unknown after reset");
    end
  endtask

  // Transfers taken while the reset takes hold are lost with the rest
  function automatic bit reset_taking_hold();
    return reset_window && model_cleared && cycle <= clear_edge + 2;
  endfunction

  task automatic time_monitor();
    bit [31:0] candidates[$];
    string     error;
    int        change_edge;
    if (reset_window || !rst_seen) begin
      seen_time = time_now;
      return;
    end
    if (time_now === seen_time) return;
    change_edge = cycle - 1;

    // The step is decided from the snapshot of edge E-6, and an offered
    // event keeps that snapshot from being quiet whatever idle shows
    if (change_edge >= 6 && valid_ring[(change_edge - 6) % 32] != 8'h00) begin
      fail($sformatf("time moved at edge %0d although evK_in_valid was %02h at edge %0d", change_edge,
                     valid_ring[(change_edge - 6) % 32], change_edge - 6));
      return;
    end

    for (int e = change_edge - 10; e <= change_edge - 2; e++) if (e >= 0) candidates.push_back(safe_ring[e % 32]);
    passed_link_flits(change_edge);
    error = model.advance(time_now, candidates);
    if (error != "") begin
      fail(error);
      return;
    end
    check_flights(change_edge);

    // The time follows the last idle rise by exactly 7 edges, so an
    // unprompted idle low after the deciding snapshot cannot hold the step
    for (int k = 0; k < 8; k++) begin
      int low_edge;
      low_edge = (unprompted_start[k] > change_edge - 6) ? low_before_unprompted[k] : last_low_edge[k];
      if (low_edge > change_edge - 6)
        fail($sformatf("time moved at edge %0d, %0d edges after ev%0d_idle was low", change_edge,
                       change_edge - low_edge, k));
    end
    if (last_credit_low_edge > change_edge - 6 && last_peer_down_edge < change_edge - 12)
      fail($sformatf("time moved at edge %0d while link credits were outstanding at edge %0d",
                     change_edge, last_credit_low_edge));

    // Figures of the step that ends here
    if (figures_on && burst_open && burst_first_accept >= 0) begin
      int span = (change_edge - 6) - (burst_first_accept + 13) + 1;
      burst_total_flits += longint'(burst_flits);
      burst_total_span  += longint'(span);
      burst_count++;
      $display("bench: burst %0d, %0d flits from edge %0d to %0d", burst_count, burst_flits,
               burst_first_accept + 13, change_edge - 6);
    end
    burst_open = 0;
    if (step_kind == KIND_HOP && step_accept_edge >= 0) begin
      int first_fanout = (change_edge - 6) - step_accept_edge;
      if (first_fanout > worst_first_fanout) worst_first_fanout = first_fanout;
      hop_steps++;
    end
    if (step_kind == KIND_THINK) begin
      int advance = change_edge - last_rise_edge;
      if (advance > worst_time_advance) worst_time_advance = advance;
      think_steps++;
    end
    if (verbose) $display("bench: edge %0d time %0d -> %0d", change_edge, seen_time, time_now);
    step_kind        = KIND_PLAIN;
    step_accept_edge = -1;
    seen_time        = time_now;
    last_change_edge = change_edge;
    time_changes++;
  endtask

  // With unrelated times a peer flit may arrive after the snapshot that
  // decided a step and lie behind the new time. It is then late.
  function automatic void passed_link_flits(int change_edge);
    received_t kept[$];
    foreach (apart_flits[i]) begin
      if (apart_flits[i].accept <= change_edge - 6) continue;
      if (apart_flits[i].flit[63:32] - model.now < time_now - model.now && model.pass_link(apart_flits[i].flit))
        continue;
      kept.push_back(apart_flits[i]);
    end
    apart_flits = kept;
  endfunction

  // Earliest edges at which an event's flits can leave the slice's registers.
  // The expander emits one flit per cycle from edge 5 after the event is
  // taken. A flit for a wheel slot is held until its write at edge 13, and
  // any other flit at least until edge 10, after the crossbar's output
  // register.
  function automatic void note_expansion(int lane, bit [63:0] data);
    bit [16:0] field;
    bit [8:0]  index;
    bit [31:0] fan;
    bit [31:0] offset;
    int        emit;
    int        last;
    field = model.net_field(lane, data[8:0]);
    last  = -1;
    for (int i = 0; i < int'(field[7:0]); i++) begin
      index  = field[16:8] + 9'(i);
      fan    = model.entry(lane, index);
      offset = data[63:32] + 32'(fan[31:24]) - model.now;
      emit   = cycle + 5 + i;
      if (emit <= lane_emit[lane]) emit = lane_emit[lane] + 1;
      lane_emit[lane] = emit;
      if (fan[23:20] == model.slice_id && offset >= 1 && offset <= 31) emit += 8;
      else emit += 5;
      if (emit > last) last = emit;
    end
    if (last >= 0) flights.push_back('{cycle, last, lane});
  endfunction

  // Time may change at edge E only if the slice held no flit after edge E-6.
  // Events and link flits taken after edge E-6 are not covered.
  task automatic check_flights(int change_edge);
    flight_t kept[$];
    foreach (flights[i]) begin
      if (flights[i].accept <= change_edge - 6 && flights[i].bound > change_edge - 6) begin
        fail($sformatf("time moved at edge %0d while a flit taken from %s at edge %0d could be held until edge %0d",
                       change_edge, flights[i].source == LINK_SOURCE ? "xs_rx" :
                       $sformatf("ev%0d_in", flights[i].source), flights[i].accept, flights[i].bound));
        return;
      end
      if (flights[i].bound > change_edge - 6) kept.push_back(flights[i]);
    end
    flights = kept;
  endtask

  // Released events, checked against the model
  task automatic release_monitor();
    string error;
    for (int k = 0; k < 8; k++) begin
      release_history[k] = {release_history[k][1:0], out_valid[k] === 1'b1 && out_ready[k] === 1'b1};
      if (out_waiting[k] && !reset_window && !(out_valid[k] === 1'b1 && out_data[k] === out_waiting_data[k]))
        fail($sformatf("ev%0d_out dropped or changed an event before ready", k));
      out_waiting[k]      = out_valid[k] === 1'b1 && out_ready[k] !== 1'b1;
      out_waiting_data[k] = out_data[k];
      if (out_valid[k] === 1'b1 && out_ready[k] === 1'b1) begin
        error = model.release_event(k, out_data[k]);
        if (error != "") begin
          fail(error);
          return;
        end
        releases[k]++;
        if (release_record[k]) release_edges[k].push_back(cycle);
        if (verbose) $display("bench: edge %0d ev%0d release %016h", cycle, k, out_data[k]);
        low_mask[k] = low_mask[k] | (rng.chance(late_idle_percent) ? 3'b010 : 3'b001);
        if (out_data[k][22] == 1'b1) run_command(k, int'(out_data[k][21:8]));
      end
    end
  endtask

  task automatic evaluator_step();
    int flits;
    for (int k = 0; k < 8; k++) begin
      // Idle low without a release at either of the two edges before is
      // unprompted. A release during such a stretch ends its exemption.
      if (idle[k] !== 1'b1) begin
        if (last_low_edge[k] != cycle - 1) begin
          unprompted_start[k]      = (release_history[k][2:1] == 0) ? cycle : -1;
          low_before_unprompted[k] = last_low_edge[k];
        end
        last_low_edge[k] = cycle;
      end
      if (release_history[k][0]) unprompted_start[k] = -1;

      // Acceptance on evK_in
      if (in_valid[k] === 1'b1 && in_ready[k] === 1'b1) begin
        if (!reset_taking_hold()) note_expansion(k, in_data[k]);
        flits = reset_taking_hold() ? 0 : model.expand(k, in_data[k]);
        if (verbose) $display("bench: edge %0d ev%0d accept %016h, %0d flits", cycle, k, in_data[k], flits);
        accepted_events++;
        accept_edge[k] = cycle;
        if (emit_queue[k].size() > 0) void'(emit_queue[k].pop_front());
        if (step_kind == KIND_HOP) step_accept_edge = cycle;
        if (burst_open) begin
          if (burst_first_accept < 0) burst_first_accept = cycle;
          burst_flits += flits;
        end
      end

      // Next emission; valid is held until accepted
      if (in_valid[k] === 1'b1 && in_ready[k] !== 1'b1) begin
        next_in_valid[k] = 1'b1;
      end else if (emit_queue[k].size() > 0 && cycle >= emit_hold_until[k] &&
                   !rng.chance(gap_percent)) begin
        next_in_valid[k] = 1'b1;
        next_in_data[k]  = emit_queue[k][0];
      end else begin
        next_in_valid[k] = 1'b0;
      end

      if (emit_queue[k].size() == 0 && think_left[k] > 0) think_left[k]--;

      next_idle[k] = evaluators_on[k] && !low_mask[k][0] && think_left[k] == 0 &&
                     (emit_queue[k].size() == 0 || idle_until_taken[k]);
      if (next_idle[k] && idle[k] !== 1'b1) last_rise_edge = cycle;
      low_mask[k] = low_mask[k] >> 1;

      if (cycle < stall_until[k]) next_out_ready[k] = 1'b0;
      else if (ready_period[k] > 0) next_out_ready[k] = (cycle % ready_period[k]) == 0;
      else next_out_ready[k] = rng.chance(ready_percent[k]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Link peer
  // ---------------------------------------------------------------------------
  // The peer follows the link rules: its receiver returns credits only while
  // the slice is up, one per free entry at link-up and then one per drained
  // entry; its transmitter holds at most 8 credits.
  task automatic peer_step();
    string     error;
    bit        dut_up;
    bit        send;
    peer_item_t item;

    dut_up = xs_rx_up === 1'b1;
    if (verbose && (peer_up != link_was_up || xs_rx_credit === 1'b1 || xs_tx_credit === 1'b1))
      $display("bench: edge %0d peer up %0b, slice up %0b, credit to peer %0b, to slice %0b, peer holds %0d, owes %0d",
               cycle, peer_up, dut_up, xs_rx_credit, xs_tx_credit, peer_tx_credit, peer_owe);
    if (!peer_up) begin
      peer_down_edges++;
      last_peer_down_edge = cycle;
    end else begin
      peer_down_edges = 0;
    end

    // Flits from the slice
    if (xs_tx_valid === 1'b1) begin
      dut_flits_seen++;
      if (verbose) $display("bench: edge %0d slice sends %016h, peer up %0b", cycle, xs_tx_data, peer_up);
      if (peer_up && dut_credit <= 0) fail("xs_tx sent a flit beyond the credits that the peer returned");
      if (xs_tx_data[63:32] == time_now || is_behind(xs_tx_data[63:32], time_now))
        fail($sformatf("flit of time %0d leaves on xs_tx at time %0d, not later than the slice's time",
                       xs_tx_data[63:32], time_now));
      if (!peer_up) begin
        lost_flits++;
        model.link_lost(xs_tx_data);
      end else begin
        if (peer_rx_count >= 8) fail("xs_tx sent a flit without a credit");
        error = model.link_event(xs_tx_data);
        if (error != "") fail(error);
        peer_rx_count++;
      end
      if (peer_up) dut_credit--;
    end

    // Credits from the slice
    if (xs_rx_credit === 1'b1) begin
      if (peer_down_edges >= 4) fail("xs_rx_credit returned while the peer is down");
      if (peer_up) begin
        peer_tx_credit++;
        if (peer_tx_credit > 8) fail("slice returned more than 8 credits");
      end
    end

    // Flit taken by the slice at this edge
    if (xs_rx_valid === 1'b1) begin
      if (!reset_taking_hold()) begin
        flights.push_back('{cycle, cycle + 1, LINK_SOURCE});
        model.receive_link(xs_rx_data);
        if (safe_mode == SAFE_APART) apart_flits.push_back('{cycle, xs_rx_data});
      end
      peer_flits_sent++;
      last_rx_edge = cycle;
    end
    if (xs_tx_credit === 1'b1) dut_credit++;

    // Link-up on either side
    if (!dut_up || !peer_up) begin
      peer_tx_credit = 0;
      peer_owe       = 0;
      dut_credit     = 0;
    end
    if (!peer_up) peer_rx_count = 0;
    if (dut_up && peer_up && !link_was_up) peer_owe = 8 - peer_rx_count;
    link_was_up = dut_up && peer_up;
    if (dut_credit < 8) last_credit_low_edge = cycle;

    // Drain and credit return
    if (peer_rx_count > 0 && !peer_hold && rng.chance(peer_drain_percent)) begin
      peer_rx_count--;
      if (dut_up && peer_up) peer_owe++;
    end
    next_tx_credit = 1'b0;
    if (peer_owe > 0 && dut_up && peer_up) begin
      next_tx_credit = 1'b1;
      peer_owe--;
    end

    // Scripted flits to the slice
    next_rx_valid = 1'b0;
    send = 0;
    if (peer_script.size() > 0 && peer_up && dut_up && peer_tx_credit > 0 &&
        rng.chance(peer_send_percent)) begin
      item = peer_script[0];
      send = 1;
      if (item.wait_time && (model.now - item.send_at) >= BEHIND) send = 0;
      if (cycle - last_change_edge < item.stable) send = 0;
      if (reset_window) send = 0;
    end
    if (send) begin
      if (verbose) $display("bench: edge %0d peer sends %016h", cycle, item.flit);
      void'(peer_script.pop_front());
      next_rx_valid = 1'b1;
      next_rx_data  = item.flit;
      peer_tx_credit--;
      safe_change_at  = cycle + item.safe_delay;
      safe_next_mode  = item.safe_mode;
      safe_next_value = item.safe_value;
    end
    if (safe_change_at >= 0 && cycle >= safe_change_at) begin
      safe_mode      = safe_next_mode;
      safe_value     = safe_next_value;
      safe_change_at = -1;
    end
    if (cycle >= peer_down_until) peer_up = 1;
    case (safe_mode)
      SAFE_VALUE: next_safe_time = safe_value;
      SAFE_MIN:   next_safe_time = earliest_unsent();
      default:    next_safe_time = seen_time + FAR_AHEAD;
    endcase
  endtask

  // Earliest time that a flit not yet sent can carry
  function automatic bit [31:0] earliest_unsent();
    bit [31:0] offset;
    offset = FAR_AHEAD;
    foreach (peer_script[i]) begin
      if (peer_script[i].flit[63:32] - seen_time < offset) offset = peer_script[i].flit[63:32] - seen_time;
    end
    return seen_time + offset;
  endfunction

  function automatic void peer_flit(bit [63:0] flit, bit wait_time, bit [31:0] send_at, int stable,
                                    int mode, bit [31:0] value, int delay = 0);
    peer_item_t item;
    item.flit       = flit;
    item.wait_time  = wait_time;
    item.send_at    = send_at;
    item.stable     = stable;
    item.safe_mode  = mode;
    item.safe_value = value;
    item.safe_delay = delay;
    peer_script.push_back(item);
  endfunction

  task automatic peer_reset(int cycles);
    next_cycle();
    peer_up         = 0;
    peer_down_until = cycle + cycles;
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  function automatic bit drained();
    if (model.total_pending() != 0 || model.link_pending.size() != 0) return 0;
    for (int k = 0; k < 8; k++) begin
      if (emit_queue[k].size() != 0 || think_left[k] != 0 || idle[k] !== 1'b1) return 0;
      if (in_valid[k] === 1'b1 || out_valid[k] === 1'b1) return 0;
    end
    if (peer_script.size() != 0 || peer_rx_count != 0 || peer_owe != 0) return 0;
    if (xs_tx_valid === 1'b1 || xs_rx_valid === 1'b1) return 0;
    return 1;
  endfunction

  task automatic wait_drained(int settle = 60);
    int quiet = 0;
    while (quiet < settle && !finished) begin
      next_cycle();
      if (drained()) quiet++;
      else quiet = 0;
    end
  endtask

  // Sequence steps run a quarter period after the rising edge, clear of the
  // edge work and of the input drive at the falling edge.
  task automatic next_cycle();
    @(posedge clk);
    #(half_period / 2.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic core_reset(int cycles);
    next_cycle();
    rst_n = 1'b0;
    apb_view.core_reset_fall();
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
    apb_view.core_reset_rise();
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #1;
    presetn      = 1'b1;
    staged_valid = 0;
    apb_view.apb_reset();
  endtask

  // TBL_LOAD of the staged word, cut off by an APB reset that falls as its
  // access phase begins. The master takes the reset through two flops, as
  // the bridge does, so it drops its select three edges later.
  task automatic apb_cut_load();
    apb_align();
    if (apb_prdata !== apb_view.last)
      fail($sformatf("apb_prdata changed from %0h to %0h between accesses", apb_view.last, apb_prdata));
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_TBL_LOAD;
    apb_pwdata  = 32'd1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    presetn     = 1'b0;
    repeat (3) @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    presetn      = 1'b1;
    staged_valid = 0;
    apb_view.apb_reset();
    apb_loads++;
  endtask

  task automatic check_counters(int late, int drop, int misroute, bit [3:0] status_mask,
                                bit [3:0] status_value);
    bit [31:0] value;
    apb_expect(REG_LATE, 32'(late), "LATE_COUNT");
    apb_expect(REG_DROP, 32'(drop), "DROP_COUNT");
    apb_expect(REG_MISROUTE, 32'(misroute), "MISROUTE_COUNT");
    apb_read(REG_STATUS, value);
    if ((value[3:0] & status_mask) != status_value)
      fail($sformatf("STATUS reads %0h, expected %0h under mask %0h", value, status_value, status_mask));
    apb_expect(REG_TIME, seen_time, "TIME");
  endtask

  task automatic finish_run(int late = 0, int drop = 0, int misroute = 0,
                            bit [3:0] status_mask = 4'b1111, bit [3:0] status_value = 4'b1100);
    wait_drained();
    check_counters(late, drop, misroute, status_mask, status_value);
    if (model.late_expected != late)
      fail($sformatf("model counts %0d late events, run expects %0d", model.late_expected, late));
    $display("bench: %0d events accepted, %0d released, %0d flits to wheels, %0d to the link, %0d time steps, %0d table words",
             accepted_events, model.released, model.wheel_flits, model.link_flits, time_changes,
             apb_loads);
  endtask

  task automatic start_run();
    bit [31:0] value;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 0;
    apb_pwdata  = 0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    apb_view.core_reset_fall();
    repeat (20) @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_view.apb_reset();
    wait_cycles(3);
    rst_n = 1'b1;
    apb_view.core_reset_rise();
    wait_cycles(12);
    apb_expect(REG_ID, ID_VALUE, "ID");
  endtask

  // ---------------------------------------------------------------------------
  // Initial state
  // ---------------------------------------------------------------------------
  initial begin
    cycle              = 0;
    finished           = 0;
    trial              = "";
    rst_seen           = 0;
    model_cleared      = 0;
    clear_edge         = 0;
    reset_window       = 0;
    reset_window_until = 0;
    reset_fall_edge    = 0;
    reset_rise_edge    = 0;
    seen_time          = 0;
    last_change_edge   = 0;
    time_changes       = 0;
    figures_on         = 0;
    burst_open         = 0;
    burst_first_accept = -1;
    burst_flits        = 0;
    burst_total_flits  = 0;
    burst_total_span   = 0;
    burst_count        = 0;
    step_kind          = KIND_PLAIN;
    step_accept_edge   = -1;
    worst_first_fanout = 0;
    worst_time_advance = 0;
    hop_steps          = 0;
    think_steps        = 0;
    late_idle_percent  = 0;
    gap_percent        = 0;
    evaluators_on      = 8'h00;
    idle_until_taken   = 8'h00;
    last_rise_edge     = 0;
    out_waiting        = 0;
    release_record     = 0;
    accepted_events    = 0;
    next_in_valid      = 0;
    next_out_ready     = 0;
    next_idle          = 0;
    next_tx_credit     = 0;
    next_rx_valid      = 0;
    next_rx_data       = 0;
    next_safe_time     = FAR_AHEAD;
    in_valid           = 0;
    out_ready          = 0;
    idle               = 0;
    xs_tx_credit       = 0;
    xs_tx_up           = 1;
    xs_rx_valid        = 0;
    xs_rx_data         = 0;
    xs_safe_time       = FAR_AHEAD;
    peer_up            = 1;
    peer_down_until    = 0;
    peer_down_edges    = 0;
    last_peer_down_edge = -100;
    last_rx_edge       = -1;
    link_was_up        = 0;
    peer_rx_count      = 0;
    peer_owe           = 0;
    peer_drain_percent = 100;
    peer_hold          = 0;
    peer_tx_credit     = 0;
    peer_send_percent  = 100;
    dut_credit         = 0;
    last_credit_low_edge = -100;
    lost_flits         = 0;
    peer_flits_sent    = 0;
    dut_flits_seen     = 0;
    safe_mode          = SAFE_FAR;
    safe_value         = 0;
    safe_change_at     = -1;
    safe_next_mode     = SAFE_FAR;
    safe_next_value    = 0;
    gate_used          = 0;
    staged_valid       = 0;
    staged_addr        = 0;
    staged_data0       = 0;
    staged_data1       = 0;
    last_pclk_rise     = 0;
    apb_loads          = 0;
    for (int k = 0; k < 8; k++) begin
      next_in_data[k]    = 0;
      in_data[k]         = 0;
      emit_hold_until[k] = 0;
      think_left[k]      = 0;
      stall_until[k]     = 0;
      ready_percent[k]   = 100;
      ready_period[k]    = 0;
      low_mask[k]        = 0;
      last_low_edge[k]   = 0;
      release_history[k] = 0;
      unprompted_start[k] = -1;
      low_before_unprompted[k] = 0;
      releases[k]        = 0;
      lane_emit[k]       = 0;
      accept_edge[k]     = -1;
      out_waiting_data[k] = 0;
      fan_used[k]        = 0;
      net_used[k]        = 0;
      for (int a = 0; a < 256; a++) begin
        net_image[k][a] = 0;
        net_dirty[k][a] = 0;
        fan_image[k][a] = 0;
        fan_dirty[k][a] = 0;
      end
    end
    for (int e = 0; e < 32; e++) safe_ring[e] = FAR_AHEAD;
    for (int e = 0; e < 32; e++) valid_ring[e] = 8'h00;
  end

  // ---------------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    rng      = new(64'(seed) * 64'h1_0000_0001 + 64'(test_name.len()));
    model    = new();
    apb_view = new();
    watchdog_cycles = 400000;
    #0;
    case (test_name)
      "workload":   test_workload();
      "wheel_rate": test_wheel_rate();
      "latency":    test_latency();
      "spill":      test_spill();
      "order":      test_order();
      "stall":      test_stall();
      "link":       test_link();
      "apb":        test_apb();
      "wrap":       test_wrap();
      "reset":      test_reset();
      "apb_reset":  test_apb_reset();
      "full_store": test_full_store();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------
  function automatic bit [31:0] random_entry(int low_delay, int high_delay);
    return entry(rng.range(low_delay, high_delay), rng.range(0, 7), 15'(new_gate()), rng.range(0, 3));
  endfunction

  function automatic bit [63:0] peer_event(bit [31:0] at, int value, int slice, int wheel,
                                           bit [14:0] gate, int pin);
    return make_flit(at, 2'(value), 4'(slice), 3'(wheel), gate, 2'(pin), 4'(rng.range(0, 15)));
  endfunction

  task automatic set_ready(int percent);
    for (int k = 0; k < 8; k++) ready_percent[k] = percent;
  endtask

  // Time at or up to 64k past the given value
  task automatic wait_time_reached(bit [31:0] at, int limit);
    int waited = 0;
    while ((seen_time - at) >= 32'h0001_0000 && !finished) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        bit [31:0] status;
        apb_read(REG_STATUS, status);
        fail($sformatf("time %0d not reached, STATUS %0h, %0d events pending:%s", at, status,
                       model.total_pending(), model.summary(4)));
      end
    end
  endtask

  // Waits for a register value, polling through APB
  task automatic poll_register(bit [11:0] address, bit [31:0] value, int limit, string name);
    bit [31:0] rdata;
    for (int i = 0; i < limit && !finished; i++) begin
      apb_read(address, rdata);
      if (rdata == value) return;
      wait_cycles(50);
    end
    fail($sformatf("%s never reads %0d (last %0d)", name, value, rdata));
  endtask

  // ---------------------------------------------------------------------------
  // Closed-loop step monitor
  // ---------------------------------------------------------------------------
  // A step runs from one time_now change to the next. Its cycles are split at
  // the first and last release and at the last evK_in transfer.
  typedef struct {
    int     steps;
    longint cycles;
    longint events;
    longint to_first;
    longint releasing;
    longint to_answer;
    longint to_time;
    longint busiest;
    longint stored;
    int     spills;
    longint to_time_spill;
    int     reinjected;
    longint releasing_reinjected;
  } loop_sum_t;

  bit          loop_on        = 0;
  bit          loop_window    = 0;
  bit          loop_counting  = 0;
  int          loop_edge      = 0;
  int          loop_changes   = 0;
  int          loop_in_flight = 0;
  bit [31:0]   loop_time;
  int          loop_start;
  int          loop_first;
  int          loop_last;
  int          loop_answer;
  int          loop_events;
  int          loop_stored;
  longint      loop_seq;
  int          loop_wheel_events [8];
  int          loop_wheel_first [8];
  loop_sum_t   loop_sum;
  longint      wheel_start_sum [8];
  int          wheel_start_count [8];

  always @(posedge clk) if (loop_on && !finished) loop_monitor();

  // Store entries implied by the pending events: a slot keeps the first 8
  // events of its wheel and time, and the rest spill
  function automatic int stored_estimate();
    int count [8][bit [31:0]];
    int total;
    for (int k = 0; k < 8; k++) foreach (model.pending[k][i]) count[k][model.pending[k][i].at]++;
    total = 0;
    for (int k = 0; k < 8; k++) foreach (count[k][at]) if (count[k][at] > 8) total += count[k][at] - 8;
    return total;
  endfunction

  // Flits of this step's answers that spilled: in each wheel and time the
  // latest arrivals beyond 8 go to the store, and the answers are the latest
  function automatic int step_spills(longint first_seq);
    int total [8][bit [31:0]];
    int fresh [8][bit [31:0]];
    int spills;
    for (int k = 0; k < 8; k++) begin
      foreach (model.pending[k][i]) begin
        total[k][model.pending[k][i].at]++;
        if (model.pending[k][i].seq >= first_seq) fresh[k][model.pending[k][i].at]++;
      end
    end
    spills = 0;
    for (int k = 0; k < 8; k++) begin
      foreach (fresh[k][at]) begin
        if (total[k][at] > 8) spills += (fresh[k][at] < total[k][at] - 8) ? fresh[k][at] : total[k][at] - 8;
      end
    end
    return spills;
  endfunction

  function automatic int events_held();
    int total;
    total = model.total_pending();
    for (int k = 0; k < 8; k++) total += emit_queue[k].size();
    return total;
  endfunction

  function automatic void close_step(int change_edge);
    int busiest;
    if (loop_first < 0 || loop_answer < loop_last) begin
      fail($sformatf("step from edge %0d has %0d releases and its last answer at edge %0d",
                     loop_start, loop_events, loop_answer));
      return;
    end
    busiest = 0;
    for (int k = 0; k < 8; k++) begin
      if (loop_wheel_events[k] > busiest) busiest = loop_wheel_events[k];
      if (loop_wheel_first[k] < 0) continue;
      wheel_start_sum[k] += loop_wheel_first[k] - loop_start;
      wheel_start_count[k]++;
    end
    loop_sum.steps++;
    loop_sum.cycles    += change_edge - loop_start;
    loop_sum.events    += loop_events;
    loop_sum.to_first  += loop_first - loop_start;
    loop_sum.releasing += loop_last - loop_first;
    loop_sum.to_answer += loop_answer - loop_last;
    loop_sum.to_time   += change_edge - loop_answer;
    loop_sum.busiest   += busiest;
    loop_sum.stored    += loop_stored;

    // A wheel that releases more than a slot holds takes spilled events back from the store
    if (busiest > 8) begin
      loop_sum.reinjected++;
      loop_sum.releasing_reinjected += loop_last - loop_first;
    end
    if (step_spills(loop_seq) > 0) begin
      loop_sum.spills++;
      loop_sum.to_time_spill += change_edge - loop_answer;
    end
  endfunction

  function automatic void loop_monitor();
    loop_edge++;
    if (time_now !== loop_time) begin
      if (loop_counting) close_step(loop_edge - 1);

      // Each release is answered with one event, so the load stays as it was set
      if (loop_window && events_held() != loop_in_flight)
        fail($sformatf("%0d events held at a time change, expected %0d", events_held(), loop_in_flight));
      loop_changes++;
      loop_time     = time_now;
      loop_counting = loop_window;
      loop_start    = loop_edge - 1;
      loop_first    = -1;
      loop_last     = -1;
      loop_answer   = -1;
      loop_events   = 0;
      loop_stored   = loop_counting ? stored_estimate() : 0;
      loop_seq      = model.seq;
      for (int k = 0; k < 8; k++) begin
        loop_wheel_events[k] = 0;
        loop_wheel_first[k]  = -1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (out_valid[k] === 1'b1 && out_ready[k] === 1'b1) begin
        if (loop_first < 0) loop_first = loop_edge;
        if (loop_wheel_first[k] < 0) loop_wheel_first[k] = loop_edge;
        loop_last = loop_edge;
        loop_events++;
        loop_wheel_events[k]++;
      end
      if (in_valid[k] === 1'b1 && in_ready[k] === 1'b1) loop_answer = loop_edge;
    end
  endfunction

  function automatic real mean(longint total, int count);
    return (count > 0) ? real'(total) / real'(count) : 0.0;
  endfunction

  task automatic wait_steps(int count);
    int target;
    target = loop_changes + count;
    while (loop_changes < target && !finished) next_cycle();
  endtask

  // Whole steps at the present load, from the next time change on
  task automatic measure_steps(int steps, output real rate);
    real   n;
    string starts;
    loop_sum = '{default: 0};
    for (int k = 0; k < 8; k++) begin
      wheel_start_sum[k]   = 0;
      wheel_start_count[k] = 0;
    end
    loop_window = 1;
    wait_steps(steps);
    loop_window = 0;
    wait_steps(1);
    n    = real'(loop_sum.steps);
    rate = real'(loop_sum.events) / real'(loop_sum.cycles);
    starts = "";
    for (int k = 0; k < 8; k++)
      starts = {starts, $sformatf(" %0.1f", real'(wheel_start_sum[k]) / real'(wheel_start_count[k]))};
    $display("bench: %0d events in flight, %0d steps, %0d releases in %0d cycles, %0.3f per cycle",
             loop_in_flight, loop_sum.steps, loop_sum.events, loop_sum.cycles, rate);
    $display("bench:   step of %0.1f cycles: %0.1f to the first release, %0.1f releasing, %0.1f to the last answer, %0.1f to the new time",
             loop_sum.cycles / n, loop_sum.to_first / n, loop_sum.releasing / n, loop_sum.to_answer / n,
             loop_sum.to_time / n);
    $display("bench:   %0.1f releases a step, %0.1f on the busiest wheel, %0.1f events stored at the time change",
             loop_sum.events / n, loop_sum.busiest / n, loop_sum.stored / n);
    $display("bench:   releasing %0.1f cycles in %0d steps from slots alone, %0.1f in %0d with events from the store",
             mean(loop_sum.releasing - loop_sum.releasing_reinjected, loop_sum.steps - loop_sum.reinjected),
             loop_sum.steps - loop_sum.reinjected, mean(loop_sum.releasing_reinjected, loop_sum.reinjected),
             loop_sum.reinjected);
    $display("bench:   last answer to the new time %0.1f cycles in %0d steps without a spill, %0.1f in %0d with one",
             mean(loop_sum.to_time - loop_sum.to_time_spill, loop_sum.steps - loop_sum.spills),
             loop_sum.steps - loop_sum.spills, mean(loop_sum.to_time_spill, loop_sum.spills), loop_sum.spills);
    $display("bench:   first release of wheels 0 to 7 after the time change:%s", starts);
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained closed loop under uniform random fanout
  // ---------------------------------------------------------------------------
  // Every net has one fanout entry with a random wheel and delay, and each
  // evaluator answers every release at once with an event on a random net of
  // its own, so the number of events in the slice stays constant. A burst of
  // every entry once opens the run.
  task automatic test_workload();
    localparam int NETS   = 32;
    localparam int LOAD   = 640;
    localparam int HEAVY  = 1024;
    localparam int WARMUP = 40;
    localparam int STEPS  = 100;
    int        answers[$];
    int        order[$];
    int        id;
    int        wheel;
    int        delay;
    int        pin;
    int        swap;
    real       rate;
    real       heavy_rate;
    realtime   window_start_ns;
    realtime   window_end_ns;
    watchdog_cycles = 150000;
    start_run();
    for (int lane = 0; lane < 8; lane++) begin
      for (int n = 0; n < NETS; n++) begin
        id = new_command();
        commands[id].random_value = 1;
        commands[id].random_nets  = NETS;
        commands[id].events.push_back(command_event(0, 0));
        answers.push_back(id);
        wheel = rng.range(0, 7);
        delay = rng.range(1, 31);
        pin   = rng.range(0, 3);
        void'(add_net(lane, '{entry(delay, wheel, command_gate(id), pin)}, n));
      end
    end
    load_tables();
    evaluators_on = 8'hFF;
    loop_on       = 1;
    loop_time     = time_now;

    // Burst of every net once per lane, in random order
    figures_on         = 1;
    burst_open         = 1;
    burst_first_accept = -1;
    burst_flits        = 0;
    for (int lane = 0; lane < 8; lane++) begin
      order.delete();
      for (int n = 0; n < NETS; n++) order.push_back(n);
      for (int i = NETS - 1; i > 0; i--) begin
        swap     = rng.range(0, i);
        id       = order[i];
        order[i] = order[swap];
        order[swap] = id;
      end
      foreach (order[i]) inject(lane, order[i], rng.range(0, 3));
    end
    wait_steps(1);
    if (burst_count != 1 || burst_total_flits != 8 * NETS)
      fail($sformatf("burst of %0d flits measured in %0d steps, expected %0d in one", burst_total_flits,
                     burst_count, 8 * NETS));

    // Sustained load, then a heavier one that overfills the slots
    loop_in_flight = LOAD;
    for (int lane = 0; lane < 8; lane++) begin
      for (int i = NETS; i < LOAD / 8; i++) inject(lane, rng.range(0, NETS - 1), rng.range(0, 3));
    end
    wait_steps(WARMUP);
    window_start_ns = $realtime;
    measure_steps(STEPS, rate);
    window_end_ns = $realtime;
    loop_in_flight = HEAVY;
    for (int lane = 0; lane < 8; lane++) begin
      for (int i = LOAD / 8; i < HEAVY / 8; i++) inject(lane, rng.range(0, NETS - 1), rng.range(0, 3));
    end
    wait_steps(WARMUP);
    measure_steps(STEPS / 2, heavy_rate);

    // Answers stop, and the slice drains
    foreach (answers[i]) commands[answers[i]].set_repeats(0);
    loop_on = 0;
    finish_run();
    $display("FIGURE burst_events_per_cycle %0.3f", real'(burst_total_flits) / real'(burst_total_span));
    $display("FIGURE events_per_cycle %0.3f", rate);
    $display("FIGURE sustained_from_ns %0.0f", window_start_ns);
    $display("FIGURE sustained_to_ns %0.0f", window_end_ns);
  endtask

  // ---------------------------------------------------------------------------
  // wheel_rate: eight lanes send to one wheel
  // ---------------------------------------------------------------------------
  task automatic test_wheel_rate();
    localparam int TARGET = 5;
    bit [31:0] entries[$];
    watchdog_cycles = 60000;
    start_run();
    for (int lane = 0; lane < 8; lane++) begin
      entries.delete();
      for (int i = 0; i < 31; i++)
        entries.push_back(entry((i + 4 * lane) % 31 + 1, TARGET, 15'(new_gate()), rng.range(0, 3)));
      void'(add_net(lane, entries, 0));
    end
    load_tables();

    evaluators_on      = 8'hFF;
    figures_on         = 1;
    burst_open         = 1;
    burst_first_accept = -1;
    burst_flits        = 0;
    for (int lane = 0; lane < 8; lane++) inject(lane, 0, rng.range(0, 3));
    finish_run();
    if (burst_count != 1 || burst_total_flits != 248)
      fail($sformatf("burst of %0d flits measured, expected 248", burst_total_flits));
    if (releases[TARGET] != 248) fail($sformatf("ev%0d received %0d events, expected 248", TARGET, releases[TARGET]));
    $display("FIGURE wheel_rate %0.3f", real'(burst_total_flits) / real'(burst_total_span));
  endtask

  // ---------------------------------------------------------------------------
  // latency: single-fanout hops and idle-ended steps, without contention
  // ---------------------------------------------------------------------------
  task automatic test_latency();
    int        hop;
    int        think;
    bit [31:0] entries[$];
    watchdog_cycles = 60000;
    start_run();
    hop   = new_command();
    think = new_command();
    commands[hop].kind      = KIND_HOP;
    commands[hop].set_repeats(24);
    commands[hop].events.push_back(command_event(0, 1));
    commands[think].kind    = KIND_THINK;
    commands[think].think   = 40;
    commands[think].events.push_back(command_event(1, 0));
    for (int lane = 0; lane < 8; lane++) begin
      void'(add_net(lane, '{entry(1 + lane % 3, (lane + 1) % 8, command_gate(think), lane % 4)}, 0));
      void'(add_net(lane, '{entry(1, (lane + 2) % 8, command_gate(hop), 3 - lane % 4)}, 1));
      void'(add_net(lane, '{entry(1, (lane + 5) % 8, 15'(new_gate()), lane % 4)}, 2));
      void'(add_net(lane, '{entry(4, (lane + 3) % 8, 15'(new_gate()), 1)}, 3));
      void'(add_net(lane, '{entry(33 + lane, (lane + 6) % 8, 15'(new_gate()), 2)}, 4));
    end
    entries.delete();
    for (int i = 0; i < 40; i++) entries.push_back(entry(2 + i / 8, i % 8, 15'(new_gate()), i % 4));
    void'(add_net(3, entries, 5));
    load_tables();

    evaluators_on = 8'hFF;
    step_kind     = KIND_HOP;
    inject(0, 0, 1);
    wait_drained();
    quiet_probes();
    finish_run();
    if (hop_steps < 20 || think_steps < 20)
      fail($sformatf("only %0d hop and %0d idle-ended steps measured", hop_steps, think_steps));
    $display("FIGURE first_fanout_cycles %0d", worst_first_fanout);
    $display("FIGURE time_advance_cycles %0d", worst_time_advance);
  endtask

  // The last flit of a step moves alone through the slice while an event
  // four steps ahead waits in a wheel, so a busy report that misses the
  // flit's place lets the time pass it. Lane nets: 2 one flit for now+1,
  // 3 the waiting event, 4 one far flit; lane 3 net 5 a 40-flit expansion.
  task automatic quiet_probes();
    int anchor;

    // One lone flit per lane, through every queue entry on the way
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < 8; lane++) begin
        anchor = (lane + 1 + round % 2) % 8;
        inject(anchor, 3, round % 4, 0, 1, 2);
        inject(lane, (round == 5) ? 4 : 2, lane % 4, 0, 1, 18);
        wait_drained(8);
      end
    end

    // Evaluator 3 sends a burst and raises idle at once; the burst waits in
    // its input queue behind a long expansion
    for (int gap = 0; gap < 4; gap++) begin
      inject(0, 3, 2, 0, 1, 2);
      inject(3, 5, 1, 0, 1, 18);
      for (int i = 0; i <= gap; i++) emit_queue[3].push_back(make_event(32'd0, 2'(i), 30'd2));
      wait_drained(8);
    end

    // Evaluator 3's event meets a table load on its net-index memory
    for (int offset = 14; offset < 62; offset++) begin
      fork
        table_load(3, 1'b0, 8'd255, {30'd0, net_image[3][255]});
        begin
          inject(1, 3, 0, 0, 1, 2);
          inject(3, 2, 3, 0, 1, offset);
        end
      join
      wait_drained(8);
    end
  endtask

  // ---------------------------------------------------------------------------
  // spill: the store's write rate, mass spills below 512 entries, then store
  // overflow
  // ---------------------------------------------------------------------------
  // Each lane floods its own wheel's slot at now+1 with one event, so that
  // every wheel spills and the four spill channels offer the store two flits
  // a cycle each, four times what it can take. Each flood event is followed
  // on its lane by RATE_TAIL events of a net with no fanout, which fill the
  // lane's input FIFO, so that the lane accepts its last event only once the
  // expander has emitted the flood's last flit, which it can do only as fast
  // as the store takes the spills ahead of it. Edges from the injection to
  // the last acceptance on any lane.
  localparam int RATE_TAIL = 12;

  task automatic spill_flood(int net, output int span);
    int changes;
    int waited;
    int first;
    int last_accept;
    first = cycle;
    for (int lane = 0; lane < 8; lane++) begin
      inject(lane, net, lane % 4, 0, 1, 1);
      inject(lane, 6, lane % 4, 0, RATE_TAIL, 1);
    end
    changes = time_changes;
    waited  = 0;
    while (time_changes == changes && !finished) begin
      next_cycle();
      waited++;
      if (waited > 3000) begin
        fail($sformatf("spill flood of net %0d not released", net));
        return;
      end
    end
    last_accept = accept_edge[0];
    for (int lane = 1; lane < 8; lane++) if (accept_edge[lane] > last_accept) last_accept = accept_edge[lane];
    span = last_accept - first;
    wait_drained();
  endtask

  // Two floods that differ only in their spill count: the difference of
  // their spans is the time that the store took for the extra spills,
  // whatever the fixed latencies and buffers. The store takes up to two
  // writes a cycle, one per macro, for different wheels, and the four
  // channels' writes are always for different wheels, so with more writers
  // than that waiting it is stalled for bandwidth only and the extra spills
  // must go in at two a cycle. RATE_MIN allows a tenth less, for the cycles
  // in which two lists that write the same bank are taken one at a time
  // until they settle into alternate banks. A store that makes one write a
  // cycle measures 1.0 or less.
  localparam int  RATE_SHORT = 24;
  localparam int  RATE_LONG  = 56;
  localparam real RATE_MIN   = 1.8;

  task automatic store_rate();
    int  short_span;
    int  long_span;
    real rate;
    spill_flood(5, short_span);
    spill_flood(4, long_span);
    if (long_span <= short_span) begin
      fail($sformatf("spill floods of %0d and %0d spills end their input %0d and %0d edges after injection",
                     8 * RATE_SHORT, 8 * RATE_LONG, short_span, long_span));
      return;
    end
    rate = real'(8 * (RATE_LONG - RATE_SHORT)) / real'(long_span - short_span);
    $display("bench: spill floods of %0d and %0d spills end their input %0d and %0d edges after injection: %0.2f writes a cycle",
             8 * RATE_SHORT, 8 * RATE_LONG, short_span, long_span, rate);
    if (rate < RATE_MIN)
      fail($sformatf("the store takes %0.2f writes a cycle from four busy spill channels, expected at least %0.2f",
                     rate, RATE_MIN));
  endtask

  task automatic test_spill();
    bit [31:0] entries[$];
    bit [31:0] start;
    bit [31:0] status;
    int        slice;
    bit [11:0] read_only[] = '{REG_TIME, REG_STATUS, REG_LATE, REG_DROP, REG_MISROUTE, 12'h005, 12'h006};
    int        read_only_waits;
    bit [11:0] read_only_address;
    watchdog_cycles = 90000;
    read_only_waits = 0;
    start_run();
    set_ready(80);
    for (int lane = 0; lane < 8; lane++) begin
      entries.delete();
      for (int w = 0; w < 8; w++) entries.push_back(entry(1, w, 15'(new_gate()), w % 4));
      void'(add_net(lane, entries, 0));
      entries.delete();
      entries.push_back(entry(32, lane, 15'(new_gate()), 0));
      entries.push_back(entry(40, (lane + 2) % 8, 15'(new_gate()), 1));
      entries.push_back(entry(63, (lane + 4) % 8, 15'(new_gate()), 2));
      entries.push_back(entry(100, (lane + 6) % 8, 15'(new_gate()), 3));
      void'(add_net(lane, entries, 1));
      entries.delete();
      for (int i = 0; i < 8; i++) entries.push_back(entry(1, 0, 15'(new_gate()), i % 4));
      void'(add_net(lane, entries, 2));
      entries.delete();
      for (int i = 0; i < 20; i++) begin
        if (i % 5 == 4) entries.push_back(entry(40 + i, (lane + i) % 8, 15'(new_gate()), i % 4));
        else entries.push_back(entry(1, (lane + i - i / 5) % 8, 15'(new_gate()), i % 4));
      end
      void'(add_net(lane, entries, 3));
      entries.delete();
      for (int i = 0; i < 8 + RATE_LONG; i++) entries.push_back(entry(1, lane, 15'(new_gate()), i % 4));
      void'(add_net(lane, entries, 4));
      add_prefix_net(lane, 4, 8 + RATE_SHORT, 5);
      entries.delete();
      void'(add_net(lane, entries, 6));
    end
    load_tables();
    evaluators_on = 8'hFF;

    // Write rate, on the empty store
    store_rate();
    check_counters(0, 0, 0, 4'b0011, 4'b0000);

    // Unit-delay flood: 48 flits per wheel for slot now+1, far events between
    for (int lane = 0; lane < 8; lane++) begin
      inject(lane, 0, 0);
      inject(lane, 1, 1);
      for (int i = 1; i < 6; i++) inject(lane, 0, i % 4);
    end
    wait_drained();
    check_counters(0, 0, 0, 4'b0011, 4'b0000);

    // Rotated flood: the lanes feed eight different wheels at a time, so
    // that every wheel spills at once and the store falls behind. The store
    // holds up to 416 entries, 320 spilled and 96 far.
    for (int lane = 0; lane < 8; lane++) begin
      for (int i = 0; i < 3; i++) inject(lane, 3, i);
    end
    wait_drained();
    check_counters(0, 0, 0, 4'b0011, 4'b0000);

    // Late and misrouted link flits, so that every counter differs
    start = seen_time;
    for (int i = 0; i < 3; i++)
      peer_flit(peer_event(start - 1 - 32'(i), 1, 0, i, 15'(new_gate()), 0), 0, 0, 5, SAFE_FAR, 0);
    for (int i = 0; i < 2; i++)
      peer_flit(peer_event(start + 3, 1, 7, i, 15'(new_gate()), 1), 0, 0, 5, SAFE_FAR, 0);
    wait_drained();
    check_counters(3, 0, 2, 4'b0011, 4'b0000);

    // Overflow: 760 spills for one wheel at one time meet 512 entries
    model.discard = 1;
    for (int lane = 0; lane < 8; lane++) inject(lane, 2, lane % 4, 0, 12);
    poll_register(REG_DROP, 32'd248, 200, "DROP_COUNT");
    wait_cycles(600);
    check_counters(3, 248, 2, 4'b0001, 4'b0001);

    // Every core register reads its own value while SLICE holds another,
    // with time stopped by the overflow
    apb_read(REG_STATUS, status);
    if (status[2:0] != 3'b101) fail($sformatf("STATUS reads %0h after the overflow", status));
    slice = 10;
    while (slice == 13 || 32'(slice) == seen_time || 32'(slice) == status) slice++;
    apb_write(REG_SLICE, 32'(slice));
    model.slice_id = 4'(slice);
    apb_expect(REG_SLICE, 32'(slice), "SLICE");
    apb_expect(REG_TIME, seen_time, "TIME");
    apb_expect(REG_STATUS, status, "STATUS");
    apb_expect(REG_LATE, 32'd3, "LATE_COUNT");
    apb_expect(REG_DROP, 32'd248, "DROP_COUNT");
    apb_expect(REG_MISROUTE, 32'd2, "MISROUTE_COUNT");
    apb_expect(REG_SLICE, 32'(slice), "SLICE");

    // Unlisted and misaligned addresses read 0 without wait states, and
    // writes to read-only registers change nothing
    for (int address = 0; address < 12'h040; address++) begin
      bit [31:0] rdata;
      bit [31:0] expected;
      bit        pclk_side;
      if (address inside {REG_SLICE, REG_TIME, REG_STATUS, REG_LATE, REG_DROP, REG_MISROUTE}) continue;
      expected  = 32'd0;
      pclk_side = 1;
      if (address == REG_ID) expected = ID_VALUE;
      if (address == REG_TBL_ADDR) expected = staged_valid ? staged_addr : 32'd0;
      if (address == REG_TBL_DATA0) expected = staged_valid ? staged_data0 : 32'd0;
      if (address == REG_TBL_DATA1) expected = staged_valid ? staged_data1 : 32'd0;
      if (address inside {REG_TBL_ADDR, REG_TBL_DATA0, REG_TBL_DATA1} && !staged_valid) continue;
      apb_read(12'(address), rdata);
      if (rdata !== expected)
        fail($sformatf("read of %03h reads %0h, expected %0h, with SLICE %0d", address, rdata, expected, slice));
      if (apb_waits != 0) fail($sformatf("read of %03h takes %0d wait states", address, apb_waits));
    end
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF);
      if (apb_waits > read_only_waits) begin
        read_only_waits   = apb_waits;
        read_only_address = read_only[i];
      end
    end
    apb_expect(REG_TIME, seen_time, "TIME after a write");
    apb_expect(REG_LATE, 32'd3, "LATE_COUNT after a write");
    apb_expect(REG_DROP, 32'd248, "DROP_COUNT after a write");
    apb_expect(REG_MISROUTE, 32'd2, "MISROUTE_COUNT after a write");
    apb_expect(REG_STATUS, status, "STATUS after a write");
    apb_expect(REG_SLICE, 32'(slice), "SLICE after a misaligned write");

    // Core reset clears the overflow and time moves again
    core_reset(20);
    wait_cycles(60);
    check_counters(0, 0, 0, 4'b0011, 4'b0000);
    for (int lane = 0; lane < 8; lane++) inject(lane, 1, 2);
    inject(3, 0, 1, 0, 2);
    finish_run();

    // Checked last, so that the checks above still run if it fails
    if (read_only_waits != 0)
      fail($sformatf("write of read-only register %03h takes %0d wait states", read_only_address,
                     read_only_waits));
  endtask

  // ---------------------------------------------------------------------------
  // order: release order of one pin through slot, spill, store and link
  // ---------------------------------------------------------------------------
  task automatic test_order();
    int        stall;
    int        gate_r4 [3];
    bit [14:0] gate_s2;
    bit [31:0] entries[$];
    bit [31:0] start;
    watchdog_cycles = 80000;
    start_run();
    set_slice(6);
    set_ready(70);
    late_idle_percent = 30;
    gap_percent       = 20;
    stall = new_command();
    commands[stall].stall = 60;
    for (int i = 0; i < 3; i++) gate_r4[i] = new_gate();

    // Glitch through a nearly full slot (lanes 2, 6 and 4)
    entries.delete();
    for (int i = 0; i < 7; i++) entries.push_back(entry(3, 5, 15'(new_gate()), i % 4));
    void'(add_net(2, entries, 0));
    void'(add_net(2, '{entry(3, 5, 15'(gate_r4[0]), 1)}, 1));
    entries.delete();
    for (int i = 0; i < 8; i++) entries.push_back(entry(4, 1, 15'(new_gate()), i % 4));
    void'(add_net(6, entries, 0));
    void'(add_net(6, '{entry(4, 1, 15'(gate_r4[1]), 2)}, 1));
    entries.delete();
    for (int i = 0; i < 6; i++) entries.push_back(entry(2, 7, 15'(new_gate()), i % 4));
    void'(add_net(4, entries, 0));
    void'(add_net(4, '{entry(2, 7, 15'(gate_r4[2]), 0)}, 1));

    // Unused credits at one time, then a full slot and a spilled event for one pin
    void'(add_net(0, '{entry(1, 3, 15'(new_gate()), 0), entry(2, 3, command_gate(stall), 1)}, 0));
    void'(add_net(0, '{entry(2, 3, 15'(new_gate()), 2)}, 1));
    void'(add_net(0, '{entry(1, 2, 15'(new_gate()), 3)}, 2));

    // Far-future events, released once at their time
    entries.delete();
    entries.push_back(entry(32, 6, 15'(new_gate()), 0));
    entries.push_back(entry(40, 6, 15'(new_gate()), 1));
    entries.push_back(entry(63, 6, 15'(new_gate()), 2));
    entries.push_back(entry(40, 1, 15'(new_gate()), 3));
    entries.push_back(entry(200, 2, 15'(new_gate()), 0));
    entries.push_back(entry(31, 6, 15'(new_gate()), 1));
    void'(add_net(1, entries, 0));
    entries.delete();
    for (int i = 0; i < 16; i++) entries.push_back(entry(40, 7, 15'(new_gate()), i % 4));
    void'(add_net(1, entries, 1));
    load_tables();
    evaluators_on = 8'hFF;

    inject(2, 0, 0);
    inject(2, 1, 1);
    inject(2, 1, 0);
    inject(6, 0, 0);
    inject(6, 1, 1);
    inject(6, 1, 0);
    inject(6, 1, 2);
    inject(4, 0, 0);
    inject(4, 1, 1);
    inject(4, 1, 0);
    wait_drained();

    // Evaluator 3 holds its ready low from the adoption of the full slot's time
    start = seen_time;
    ready_percent[3] = 100;
    inject(0, 0, 0);
    for (int i = 0; i < 8; i++) inject(0, 1, i % 4);
    wait_time_reached(start + 2, 2000);
    stall_until[3] = cycle + 80;
    wait_drained();
    ready_percent[3] = 70;

    // A far run for wheel 7, which the walk serves last at a new time. By
    // then the store holds the wheel's 8 credits, and the walk, the crossbar
    // and the release queue each pass one event per edge, so the first 8
    // events leave ev7_out on consecutive edges.
    ready_percent[7] = 100;
    release_edges[7].delete();
    release_record[7] = 1;
    inject(1, 1, 0);
    wait_drained();
    release_record[7] = 0;
    ready_percent[7] = 70;
    if (release_edges[7].size() != 16)
      fail($sformatf("far run leaves %0d events on ev7_out, expected 16", release_edges[7].size()));
    for (int i = 1; i < 8 && i < release_edges[7].size(); i++) begin
      if (release_edges[7][i] != release_edges[7][0] + i)
        fail($sformatf("event %0d of a far run leaves ev7_out %0d edges after the first, expected %0d",
                       i, release_edges[7][i] - release_edges[7][0], i));
    end

    // Two link events for one pin and time, the first 32 ahead
    start = seen_time;
    gate_s2 = 15'(new_gate());
    safe_value = start;
    safe_mode  = SAFE_VALUE;
    inject(0, 2, 1);
    peer_flit(peer_event(start + 32, 1, 6, 4, gate_s2, 3), 1, start, 30, SAFE_VALUE, start + 1);
    peer_flit(peer_event(start + 32, 0, 6, 4, gate_s2, 3), 1, start + 1, 20, SAFE_FAR, 0);
    wait_drained();

    inject(1, 0, 1);
    inject(1, 0, 0);
    inject(1, 0, 3);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // stall: release side held while the lane expands to its own wheel, then
  // unprompted events that meet a decided time step
  // ---------------------------------------------------------------------------
  task automatic test_stall();
    int        stall_one;
    int        stall_all;
    int        fill;
    bit [31:0] entries[$];
    watchdog_cycles = 80000;
    start_run();
    set_ready(80);
    late_idle_percent = 50;
    stall_one = new_command();
    stall_all = new_command();
    commands[stall_one].stall = 400;
    for (int i = 0; i < 6; i++) commands[stall_one].events.push_back(command_event(1, i % 4));
    commands[stall_one].events.push_back(command_event(2, 1));
    commands[stall_one].events.push_back(command_event(2, 0));
    commands[stall_all].stall = 150;
    for (int i = 0; i < 3; i++) commands[stall_all].events.push_back(command_event(3, i % 4));

    // Lane 0 fills slot now+1 of wheel 3 and spills 20 more
    entries.delete();
    entries.push_back(entry(1, 3, command_gate(stall_one), 0));
    for (int i = 0; i < 27; i++) entries.push_back(entry(1, 3, 15'(new_gate()), i % 4));
    void'(add_net(0, entries, 0));

    // Lane 3 expands to its own wheel while its evaluator does not take releases
    entries.delete();
    for (int d = 2; d <= 21; d++) entries.push_back(entry(d, 3, 15'(new_gate()), d % 4));
    void'(add_net(3, entries, 1));
    entries.delete();
    for (int i = 0; i < 10; i++) entries.push_back(entry(1, 3, 15'(new_gate()), i % 4));
    void'(add_net(3, entries, 2));

    // Every lane expands to its own wheel while every evaluator stalls
    for (int lane = 0; lane < 8; lane++) begin
      entries.delete();
      for (int d = 1; d <= 12; d++) entries.push_back(entry(d, lane, 15'(new_gate()), d % 4));
      for (int i = 0; i < 4; i++) entries.push_back(random_entry(1, 40));
      void'(add_net(lane, entries, 3));
    end
    entries.delete();
    for (int w = 0; w < 8; w++) entries.push_back(entry(1, w, command_gate(stall_all), 0));
    void'(add_net(0, entries, 4));

    // Ten far events of one time for each wheel, then five or seven slot
    // events of that time, emitted 20 ahead of it
    fill = new_command();
    commands[fill].per_lane = 1;
    commands[fill].events.push_back(command_event(6, 2));
    for (int lane = 0; lane < 8; lane++) begin
      entries.delete();
      for (int i = 0; i < 10; i++) entries.push_back(entry(40, lane, 15'(new_gate()), i % 4));
      entries.push_back(entry(20, lane, command_gate(fill), 1));
      void'(add_net(lane, entries, 5));
      entries.delete();
      for (int i = 0; i < 5 + 2 * (lane % 2); i++) entries.push_back(entry(20, lane, 15'(new_gate()), i % 4));
      void'(add_net(lane, entries, 6));
    end
    load_tables();
    evaluators_on = 8'hFF;

    inject(0, 0, 1);
    wait_drained();
    inject(0, 4, 2);
    wait_drained();

    // Every evaluator takes one release in eight cycles, so the far events
    // keep the release queue full and the slot is read one entry per release
    for (int lane = 0; lane < 8; lane++) ready_period[lane] = 8;
    for (int lane = 0; lane < 8; lane++) inject(lane, 5, lane % 4);
    wait_drained();
    for (int lane = 0; lane < 8; lane++) ready_period[lane] = 0;
    finish_run();

    unprompted_sweep();
    finish_run();
  endtask

  // Evaluator 7 holds the time while evaluator 1 leaves one event pending,
  // then raises its idle at edge i. Evaluator 0, idle until then, emits one
  // event at edge i + lag with its idle low from that edge, while the step
  // to the pending event may already be decided.
  task automatic unprompted_event(int lag, int net, int pending_net, bit to_peer, string fanout);
    int rise;
    int earlier;
    trial = $sformatf("ev0 emits unprompted %0d edges after the last idle rise, fanout %s", lag, fanout);
    earlier = releases[0];
    evaluators_on[7] = 0;
    inject(1, pending_net, 1, 0, 1, 0);
    wait_cycles(60);

    rise = cycle + 2;
    while (!finished) begin
      if (cycle == rise - 1) evaluators_on[7] = 1;
      if (cycle == rise + lag - 2) inject(0, net, lag % 4, 0, 1, 0);
      if (cycle >= rise - 1 && cycle >= rise + lag - 2) break;
      next_cycle();
    end
    next_cycle();
    if (last_rise_edge != rise)
      fail($sformatf("last idle rise at edge %0d, where the sweep planned edge %0d", last_rise_edge, rise));
    wait_drained(8);

    if (!to_peer && releases[0] != earlier + 1)
      fail($sformatf("ev0 takes %0d releases after its unprompted event, expected 1", releases[0] - earlier));
    apb_expect(REG_LATE, 32'd0, "LATE_COUNT");
    trial = "";
  endtask

  task automatic unprompted_sweep();
    int near_net;
    int peer_net;
    int far_net;
    int pending_net;
    int pending_far_net;
    set_ready(100);
    late_idle_percent = 0;
    near_net        = add_net(0, '{entry(1, 0, 15'(new_gate()), 1)});
    peer_net        = add_net(0, '{remote_entry(1, 1, 0, 15'(new_gate()), 2)});
    far_net         = add_net(0, '{entry(40, 0, 15'(new_gate()), 3)});
    pending_net     = add_net(1, '{entry(20, 1, 15'(new_gate()), 0)});
    pending_far_net = add_net(1, '{entry(50, 1, 15'(new_gate()), 1)});
    load_tables();

    for (int lag = 0; lag <= 9; lag++) unprompted_event(lag, near_net, pending_net, 0, "delay 1 to wheel 0");
    for (int lag = 0; lag <= 9; lag++) unprompted_event(lag, peer_net, pending_net, 1, "delay 1 to the peer");
    for (int lag = 0; lag <= 9; lag++)
      unprompted_event(lag, far_net, pending_far_net, 0, "delay 40 to wheel 0, pending event 50 ahead");

    waiting_sweep(5, pending_net);
    waiting_sweep(2, pending_net);
  endtask

  // Evaluator 7 holds the time while evaluator 1 leaves one event pending 20
  // ahead, then raises its idle at edge i. The evaluator under test, asleep
  // until then, offers one event of delay 1 from edge i + lag and keeps its
  // idle high until the edge that takes it. Its ready is low for 6 edges, so
  // for lags up to 1 only the offered event holds the step.
  task automatic waiting_event(int lane, int lag, int net, int pending_net);
    int rise;
    int earlier;
    trial = $sformatf("ev%0d offers an event with idle high from %0d edges after the last idle rise",
                      lane, lag);
    earlier = releases[lane];
    evaluators_on[7] = 0;
    inject(1, pending_net, 1, 0, 1, 0);
    wait_cycles(60);

    idle_until_taken[lane] = 1;
    rise = cycle + 2 + ((lag < 0) ? -lag : 0);
    while (!finished) begin
      if (cycle == rise - 1) evaluators_on[7] = 1;
      if (cycle == rise + lag - 2) inject(lane, net, (lag + 4) % 4, 0, 1, 0);
      if (cycle >= rise - 1 && cycle >= rise + lag - 2) break;
      next_cycle();
    end
    next_cycle();
    if (last_rise_edge != rise)
      fail($sformatf("last idle rise at edge %0d, where the sweep planned edge %0d", last_rise_edge, rise));
    wait_drained(8);
    idle_until_taken[lane] = 0;

    if (releases[lane] != earlier + 1)
      fail($sformatf("ev%0d takes %0d releases after its offered event, expected 1", lane,
                     releases[lane] - earlier));
    apb_expect(REG_LATE, 32'd0, "LATE_COUNT");
    trial = "";
  endtask

  task automatic waiting_sweep(int lane, int pending_net);
    int net;
    net = add_net(lane, '{entry(1, lane, 15'(new_gate()), 2)});
    load_tables();
    for (int lag = -5; lag <= 3; lag++) waiting_event(lane, lag, net, pending_net);
  endtask

  // ---------------------------------------------------------------------------
  // link: credits, resets of either side, late, misrouted and safe-time cases
  // ---------------------------------------------------------------------------
  task automatic peer_traffic(int count, int spread);
    bit [31:0] at;
    at = seen_time;
    for (int i = 0; i < count; i++) begin
      at = at + 32'(rng.range(0, spread));
      peer_flit(peer_event(rng.chance(25) ? at + 40 : at, rng.range(0, 3), int'(model.slice_id),
                           rng.range(0, 7), 15'(new_gate()), rng.range(0, 3)), 0, 0, 0, SAFE_MIN, 0);
    end
    safe_mode = SAFE_MIN;
  endtask

  task automatic check_credits_regained();
    wait_drained();
    if (peer_tx_credit != 8) fail($sformatf("peer holds %0d credits from the slice, expected 8", peer_tx_credit));
    peer_hold = 1;
    for (int lane = 0; lane < 8; lane++) inject(lane, 0, 1);
    wait_cycles(300);
    if (peer_rx_count != 8) fail($sformatf("slice sent %0d flits on its credits, expected 8", peer_rx_count));
    peer_hold = 0;
    wait_drained();
  endtask

  task automatic test_link();
    bit [31:0] entries[$];
    bit [31:0] start;
    watchdog_cycles = 150000;
    start_run();
    set_slice(9);
    set_ready(80);
    peer_drain_percent = 50;
    peer_send_percent  = 60;
    for (int lane = 0; lane < 8; lane++) begin
      entries.delete();
      for (int i = 0; i < 10; i++)
        entries.push_back(remote_entry(rng.range(1, 200), 2, rng.range(0, 7), 15'(new_gate()), rng.range(0, 3)));
      void'(add_net(lane, entries, 0));
      entries.delete();
      for (int i = 0; i < 4; i++) entries.push_back(random_entry(1, 31));
      void'(add_net(lane, entries, 1));
      void'(add_net(lane, '{entry(20, (lane + 3) % 8, 15'(new_gate()), 1)}, 2));
      if (lane < 4) begin
        entries.delete();
        for (int i = 0; i < 30; i++) entries.push_back(entry(i % 30 + 1, 5, 15'(new_gate()), i % 4));
        void'(add_net(lane, entries, 3));
      end
    end
    load_tables();
    evaluators_on = 8'hFF;

    // Traffic both ways
    peer_traffic(30, 3);
    for (int lane = 0; lane < 8; lane++) begin
      inject(lane, 0, 0, 0, 3);
      inject(lane, 1, 1, 0, 2);
    end
    wait_drained();

    // Core reset of the slice alone while the peer holds credits
    peer_traffic(20, 2);
    for (int lane = 0; lane < 8; lane++) inject(lane, 0, 2, 0, 4);
    wait_cycles(60);
    if (model.total_pending() == 0 && model.link_pending.size() == 0) fail("traffic ended before the core reset");
    peer_send_percent = 0;
    flush_evaluators();
    core_reset(12);
    peer_script.delete();
    wait_cycles(60);
    set_slice(9);
    peer_send_percent = 60;
    check_credits_regained();

    // Reset of the peer alone while it holds flits of the slice
    peer_hold = 1;
    for (int lane = 0; lane < 8; lane++) inject(lane, 0, 3);
    wait_cycles(200);
    if (peer_rx_count != 8) fail($sformatf("peer holds %0d flits before its reset, expected 8", peer_rx_count));
    peer_reset(10);
    wait_cycles(12);
    peer_hold = 0;
    check_credits_regained();

    // Peer reset alone while the link is idle: the slice returns all 8 credits
    peer_reset(4);
    wait_cycles(20);
    check_credits_regained();

    // A link burst into crossbar input 8 while four lanes flood the same
    // wheel, so that the receive buffer holds several flits at once
    peer_send_percent  = 100;
    peer_drain_percent = 100;
    start = seen_time;
    for (int lane = 0; lane < 4; lane++) inject(lane, 3, lane % 4);
    wait_cycles(8);
    for (int i = 0; i < 24; i++)
      peer_flit(peer_event(start + 32'(rng.range(1, 31)), rng.range(0, 3), 9, 5, 15'(new_gate()),
                           rng.range(0, 3)), 0, 0, 0, SAFE_MIN, 0);
    safe_mode = SAFE_MIN;
    wait_drained();

    // A peer flit for now+1, then the peer resets; an event 20 ahead waits
    start = seen_time;
    safe_value = start;
    safe_mode  = SAFE_VALUE;
    inject(0, 2, 1);
    peer_flit(peer_event(start + 1, 2, 9, 2, 15'(new_gate()), 0), 1, start, 10, SAFE_FAR, 0);
    for (int i = 0; i < 400 && peer_script.size() > 0; i++) next_cycle();
    if (peer_script.size() > 0) fail("peer flit for now+1 never sent");
    peer_reset(4);
    wait_drained();
    check_credits_regained();

    // Late and misrouted link flits
    start = seen_time;
    peer_flit(peer_event(start - 1, 1, 9, 2, 15'(new_gate()), 0), 0, 0, 10, SAFE_FAR, 0);
    peer_flit(peer_event(start - 100, 1, 9, 3, 15'(new_gate()), 0), 0, 0, 10, SAFE_FAR, 0);
    peer_flit(peer_event(start + 5, 1, 3, 4, 15'(new_gate()), 0), 0, 0, 10, SAFE_FAR, 0);
    wait_drained();

    // Safe time that rises just after a flit arrives, in the same and the next cycle
    start = seen_time;
    safe_value = start;
    safe_mode  = SAFE_VALUE;
    inject(0, 2, 1);
    peer_flit(peer_event(start + 1, 1, 9, 5, 15'(new_gate()), 2), 1, start, 40, SAFE_VALUE, start + 10, 1);
    peer_flit(peer_event(start + 11, 0, 9, 6, 15'(new_gate()), 1), 1, start + 10, 40, SAFE_VALUE, start + 15, 0);
    peer_flit(peer_event(start + 16, 2, 9, 7, 15'(new_gate()), 3), 1, start + 15, 40, SAFE_FAR, 0, 1);
    wait_drained();

    // Time holds while flits sent on the link have not returned their credits
    start = seen_time;
    peer_hold = 1;
    for (int lane = 0; lane < 8; lane++) begin
      inject(lane, 0, 1);
      inject(lane, 1, 0);
    end
    wait_cycles(200);
    if (seen_time != start) fail("time moved while the peer held flits of the slice");
    peer_hold = 0;
    finish_run(2, 0, 1, 4'b1111, 4'b1110);

    // Peer reset pulsed twice at the shortest length while credits and
    // flits are in flight both ways
    peer_drain_percent = 50;
    peer_send_percent  = 100;
    for (int lane = 4; lane < 8; lane++) inject(lane, 0, 2);
    for (int lane = 0; lane < 4; lane++) inject(lane, 3, 1);
    wait_cycles(8);
    peer_traffic(16, 2);
    wait_cycles(14);
    peer_reset(4);
    wait_cycles(5);
    peer_reset(4);
    for (int i = 0; i < 3000 && model.link_pending.size() > 0; i++) next_cycle();
    if (model.link_pending.size() > 0)
      fail($sformatf("%0d flits for slice 2 never sent on xs_tx after two short peer resets, first %016h",
                     model.link_pending.size(), model.link_pending[0]));
    check_credits_regained();
    finish_run(2, 0, 1, 4'b1111, 4'b1110);

    passed_flit_sweep();
  endtask

  // A core reset of the slice clears its time and counters, and a peer
  // reset then leaves the times of the pair unrelated
  task automatic passed_flit_sweep();
    int arrivals[] = '{2, 0, 1, 3, 4, 5, 6, 7, 8};
    int late;
    peer_send_percent = 0;
    flush_evaluators();
    core_reset(12);
    peer_script.delete();
    wait_cycles(60);
    set_slice(9);
    set_ready(100);
    late_idle_percent  = 0;
    peer_send_percent  = 100;
    peer_drain_percent = 100;
    peer_reset(4);
    wait_cycles(20);
    safe_mode = SAFE_APART;
    peer_flit(peer_event(32'd180, 1, 9, 3, 15'(new_gate()), 0), 0, 0, 0, SAFE_APART, 0);
    wait_drained();
    if (seen_time != 32'd180) fail($sformatf("time %0d after the peer event of 180", seen_time));

    late = 0;
    foreach (arrivals[i]) begin
      passed_flit(arrivals[i]);
      if (arrivals[i] >= 2) late++;
    end
    finish_run(late);
  endtask

  // Evaluator 7 holds the time at T while a link event of T+60 waits in the
  // store, then raises its idle at edge i. The peer presents a flit of T+40
  // at edge i + lag. From a lag of 2 on, the step to T+60 is decided
  // without the flit, which is then late.
  task automatic passed_flit(int lag);
    bit [31:0] start;
    int        rise;
    int        rise_seen;
    int        earlier;
    int        late_before;
    bit        passed;
    start       = seen_time;
    earlier     = releases[5];
    late_before = model.late_expected;
    passed      = lag >= 2;
    trial = $sformatf("peer flit of %0d presented %0d edges after the last idle rise, link event of %0d pending",
                      start + 40, lag, start + 60);
    evaluators_on[7] = 0;
    peer_flit(peer_event(start + 60, 1, 9, 4, 15'(new_gate()), 1), 0, 0, 0, SAFE_APART, 0);
    wait_cycles(60);

    rise = cycle + 2;
    while (!finished && cycle < rise + lag) begin
      if (cycle == rise - 1) evaluators_on[7] = 1;
      if (cycle == rise + lag - 2)
        peer_flit(peer_event(start + 40, 2, 9, 5, 15'(new_gate()), 2), 0, 0, 0, SAFE_APART, 0);
      next_cycle();
      if (cycle == rise) rise_seen = last_rise_edge;
    end
    if (rise_seen != rise || last_rx_edge != rise + lag)
      fail($sformatf("last idle rise at edge %0d and peer flit at edge %0d, where the sweep planned edges %0d and %0d",
                     rise_seen, last_rx_edge, rise, rise + lag));
    wait_drained(8);
    wait_cycles(60);

    if (seen_time != start + 60) fail($sformatf("time is %0d, expected %0d", seen_time, start + 60));
    if (releases[5] != earlier + (passed ? 0 : 1))
      fail($sformatf("ev5 takes %0d releases of the peer flit, expected %0d", releases[5] - earlier,
                     passed ? 0 : 1));
    if (model.late_expected != late_before + (passed ? 1 : 0))
      fail($sformatf("peer flit counted late %0d times by the model, expected %0d",
                     model.late_expected - late_before, passed ? 1 : 0));
    poll_register(REG_LATE, 32'(model.late_expected), 10, "LATE_COUNT");
    trial = "";
  endtask

  // ---------------------------------------------------------------------------
  // apb: table loads under traffic, errors, resets of either domain
  // ---------------------------------------------------------------------------
  task automatic test_apb();
    int        burst;
    bit [31:0] entries[$];
    bit [31:0] value;
    bit [31:0] rdata;
    bit        error;
    bit [63:0] word;
    watchdog_cycles = 200000;
    start_run();
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(12'h01C, 32'd0, "unlisted address 01C");
    apb_expect(12'hFFC, 32'd0, "unlisted address FFC");
    apb_write(12'h030, 32'hFFFF_FFFF);
    apb_expect(12'h030, 32'd0, "unlisted address 030");
    apb_expect(REG_TBL_LOAD, 32'd0, "TBL_LOAD");
    apb_write(REG_TBL_DATA0, 32'hA5A5_0F0F);
    apb_write(REG_TBL_DATA1, 32'h5A5A_F0F0);
    apb_expect(REG_TBL_DATA0, 32'hA5A5_0F0F, "TBL_DATA0");
    apb_expect(REG_TBL_DATA1, 32'h5A5A_F0F0, "TBL_DATA1");
    staged_valid = 0;
    set_slice(3);
    set_ready(85);
    burst = new_command();
    commands[burst].random_value = 1;
    commands[burst].per_lane     = 1;
    commands[burst].set_repeats(80);
    commands[burst].events.push_back(command_event(0, 0));
    for (int lane = 0; lane < 8; lane++) begin
      entries.delete();
      entries.push_back(entry(1, lane, command_gate(burst), 0));
      for (int i = 0; i < 7; i++) entries.push_back(random_entry(2, 31));
      void'(add_net(lane, entries, 0));
      entries.delete();
      for (int i = 0; i < 4; i++) entries.push_back(random_entry(1, 31));
      void'(add_net(lane, entries, 1));
    end
    load_tables();
    evaluators_on = 8'hFF;

    // Loads of new nets and rewrites of the nets in use, under traffic
    for (int lane = 0; lane < 8; lane++) inject(lane, 0, 1);
    wait_cycles(100);
    for (int lane = 0; lane < 8; lane++) begin
      entries.delete();
      for (int i = 0; i < 5; i++) entries.push_back(random_entry(1, 60));
      void'(add_net(lane, entries, 2));
    end
    for (int a = 0; a < 4; a++) begin
      fan_dirty[a][a] = 1;
      net_dirty[a][0] = 1;
    end
    load_tables();
    wait_drained();
    for (int lane = 0; lane < 8; lane++) inject(lane, 2, lane % 4);
    wait_drained();

    // Fanout word with a zero delay: PSLVERR and nothing loaded
    word = fan_image[1][fan_used[1] / 2 - 1];
    table_load(1, 1'b1, 8'(fan_used[1] / 2 - 1), {word[63:32], 8'd0, word[23:0]}, 1);
    table_load(1, 1'b1, 8'(fan_used[1] / 2 - 1), {8'd0, word[55:0]}, 1);
    inject(1, 2, 3);
    wait_drained();

    // SLICE reads after a table load that completes and after one that an
    // APB reset cuts off. Both loads rewrite the word that the table holds
    // already, so the tables match the model whether the second one wrote.
    table_load(0, 1'b1, 8'd0, fan_image[0][0]);
    apb_expect(REG_SLICE, 32'd3, "SLICE after a table load");
    apb_cut_load();
    apb_expect(REG_ID, ID_VALUE, "ID in the first cycle after an APB reset that cut off a table load");
    apb_expect(REG_SLICE, 32'd3, "SLICE after an APB reset that cut off a table load");

    // Accesses while the core domain is in reset
    fork
      core_reset(700);
      begin
        wait_cycles(30);
        table_load(2, 1'b1, 8'd200, 64'h0101_0101_0101_0101, 1);
        apb_write(REG_SLICE, 32'd5, 1);
        apb_read(REG_TIME, rdata, 1);
        apb_read(REG_STATUS, rdata, 1);
        apb_expect(REG_ID, ID_VALUE, "ID during core reset");
        apb_write(REG_TBL_ADDR, 32'h0000_1234);
        apb_expect(REG_TBL_ADDR, 32'h0000_1234, "TBL_ADDR during core reset");
        staged_valid = 0;
      end
    join
    // First access after the core reset ends; the bridge may still see the
    // core in reset, and then the write must have no effect.
    apb_access(1'b1, REG_SLICE, 32'd7, rdata, error);
    apb_expect(REG_SLICE, error ? 32'd0 : 32'd7, "SLICE after the first access");
    set_slice(3);

    // An access in progress when the core reset comes
    fork
      apb_access(1'b0, REG_STATUS, 32'd0, rdata, error);
      begin
        @(posedge apb_penable);
        core_reset(40);
      end
    join
    if (!error) fail("access in progress when the core reset came ends without PSLVERR");
    wait_cycles(60);
    set_slice(3);

    // APB reset alone in mid-traffic, then an access in its first cycle
    commands[burst].set_repeats(6);
    for (int lane = 0; lane < 8; lane++) inject(lane, 0, 2);
    wait_cycles(250);
    apb_reset(4);
    apb_expect(REG_ID, ID_VALUE, "ID in the first cycle after the APB reset");
    apb_expect(REG_SLICE, 32'd3, "SLICE after the APB reset");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // wrap: time across 2^32
  // ---------------------------------------------------------------------------
  task automatic test_wrap();
    localparam bit [31:0] FIRST = 32'h7FFF_FFF0;
    localparam bit [31:0] NEAR  = 32'hFFFF_FFD8;
    int        wrap_traffic;
    int        chain;
    int        late;
    bit [31:0] entries[$];
    watchdog_cycles = 60000;
    start_run();
    set_ready(80);
    wrap_traffic = new_command();
    chain = new_command();
    late  = new_command();
    commands[wrap_traffic].events.push_back(command_event(1, 1));
    commands[wrap_traffic].events.push_back(command_event(2, 0));
    commands[chain].set_repeats(12);
    commands[chain].events.push_back(command_event(3, 2));
    commands[late].events.push_back(command_event(4, 1, -20));
    commands[late].events.push_back(command_event(4, 0, -1));

    entries.delete();
    entries.push_back(entry(10, 0, 15'(new_gate()), 0));
    entries.push_back(entry(30, 1, 15'(new_gate()), 1));
    entries.push_back(entry(39, 2, 15'(new_gate()), 2));
    entries.push_back(entry(40, 3, 15'(new_gate()), 3));
    entries.push_back(entry(41, 4, 15'(new_gate()), 0));
    entries.push_back(entry(50, 5, 15'(new_gate()), 1));
    entries.push_back(entry(100, 6, 15'(new_gate()), 2));
    entries.push_back(entry(200, 7, 15'(new_gate()), 3));
    void'(add_net(0, entries, 1));
    void'(add_net(0, '{entry(45, 4, command_gate(late), 0), entry(7, 1, command_gate(chain), 1)}, 2));
    for (int lane = 0; lane < 8; lane++) begin
      void'(add_net(lane, '{entry(7, (lane + 3) % 8, command_gate(chain), 2), entry(33, lane, 15'(new_gate()), 0)}, 3));
      void'(add_net(lane, '{entry(1, (lane + 1) % 8, 15'(new_gate()), 3)}, 4));
    end
    load_tables();
    evaluators_on = 8'hFF;

    // Two link events take time to 2^31 - 16 and then to 2^32 - 40
    safe_value = FIRST;
    safe_mode  = SAFE_VALUE;
    peer_flit(peer_event(FIRST, 1, 0, 0, 15'(new_gate()), 0), 0, 0, 10, SAFE_VALUE, FIRST);
    peer_flit(peer_event(NEAR, 1, 0, 0, command_gate(wrap_traffic), 0), 1, FIRST, 20, SAFE_FAR, 0);
    wait_time_reached(32'd10, 20000);

    // A link event behind the time after the wrap
    peer_flit(peer_event(32'hFFFF_FFF0, 2, 0, 1, 15'(new_gate()), 1), 0, 0, 5, SAFE_FAR, 0);
    finish_run(2);
    if ((seen_time - NEAR) >= BEHIND || seen_time < 32'd100) fail($sformatf("run ended at time %0h", seen_time));
  endtask

  // ---------------------------------------------------------------------------
  // reset: core reset alone in mid-traffic, long and shortest pulses
  // ---------------------------------------------------------------------------
  task automatic test_reset();
    int        burst;
    bit [31:0] entries[$];
    bit [31:0] rdata;
    bit        error;
    watchdog_cycles = 120000;
    start_run();
    set_ready(75);
    late_idle_percent = 30;
    burst = new_command();
    commands[burst].random_value = 1;
    commands[burst].per_lane     = 1;
    commands[burst].events.push_back(command_event(0, 0));
    commands[burst].events.push_back(command_event(1, 0));
    for (int lane = 0; lane < 8; lane++) begin
      entries.delete();
      entries.push_back(entry(1, lane, command_gate(burst), 0));
      for (int i = 0; i < 12; i++) entries.push_back(random_entry(1, 45));
      void'(add_net(lane, entries, 0));
      entries.delete();
      for (int i = 0; i < 6; i++) entries.push_back(random_entry(1, 31));
      void'(add_net(lane, entries, 1));
      entries.delete();
      for (int i = 0; i < 5; i++) entries.push_back(random_entry(1, 70));
      void'(add_net(lane, entries, 2));
    end
    load_tables();
    evaluators_on = 8'hFF;

    // Long pulse in mid-traffic; pending emissions go on after the reset
    commands[burst].set_repeats(1000);
    for (int lane = 0; lane < 8; lane++) inject(lane, 0, 1);
    wait_cycles(400);
    core_reset(20);
    commands[burst].set_repeats(8);
    apb_access(1'b0, REG_TIME, 32'd0, rdata, error);
    if (!error && rdata != 0) fail($sformatf("TIME reads %0d in the first access after the core reset", rdata));
    wait_drained();
    apb_expect(REG_SLICE, 32'd0, "SLICE after core reset");

    // Shortest pulse in mid-traffic
    commands[burst].set_repeats(1000);
    for (int lane = 0; lane < 8; lane++) inject(lane, 0, 2);
    wait_cycles(300);
    core_reset(4);
    commands[burst].set_repeats(4);
    wait_drained();

    // Tables survive the core reset
    for (int lane = 0; lane < 8; lane++) inject(lane, 2, 3);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // apb_reset: a core-domain access in the first cycle after an APB reset,
  // then SLICE writes cut by core resets
  // ---------------------------------------------------------------------------
  task automatic test_apb_reset();
    real leads[] = '{30.0, 20.0, 10.0, 3.0, 0.4, 0.2, -5.0, -10.0};
    int  lengths[] = '{4, 5, 6, 7, 12, 23};
    watchdog_cycles = 40000;
    start_run();
    evaluators_on = 8'hFF;
    set_slice(3);
    apb_reset(4);
    apb_expect(REG_SLICE, 32'd3, "SLICE in the first cycle after the APB reset");
    finish_run();

    foreach (leads[i]) foreach (lengths[j]) slice_write_cut(leads[i], lengths[j]);

    // Requests that reach the bridge just as a short reset begins
    for (int length = 5; length <= 6; length++) begin
      slice_write_cut(0.1, length);
      slice_write_cut(0.3, length);
    end
    finish_run();
  endtask

  // A write of 9 to SLICE whose setup phase ends lead ns before rst_n falls
  // (after it, when negative), and a read right behind it. The reset clears
  // the write whatever its outcome, so SLICE reads 0 once the bridge sees
  // the core again.
  task automatic slice_write_cut(real lead, int length);
    bit [31:0] rdata;
    bit        error;
    realtime   setup_end;
    realtime   fall_at;
    realtime   rise_at;
    bit        write_error;
    string     cut;
    cut   = $sformatf("SLICE write of 9 whose setup phase ends %0.1f ns %s rst_n falls, %0d-cycle core reset",
                      lead < 0.0 ? -lead : lead, lead < 0.0 ? "after" : "before", length);
    trial = cut;
    apb_align();
    setup_end = last_pclk_rise + 20.0;
    fork
      begin
        @(posedge pclk);
        #1;
        apb_access(1'b1, REG_SLICE, 32'd9, rdata, write_error);
        cut   = {cut, write_error ? ", write ended with PSLVERR" : ", write ended without error"};
        trial = {cut, ", read right behind it"};
        apb_access(1'b0, REG_SLICE, 32'd0, rdata, error);
      end
      begin
        #(setup_end + lead - $realtime);
        rst_n   = 1'b0;
        fall_at = $realtime;
        apb_view.core_reset_fall();
        #(length * period_ns);
        rst_n   = 1'b1;
        rise_at = $realtime;
        apb_view.core_reset_rise();
      end
    join

    // Accesses complete normally from 5 clk plus 3 pclk cycles after the rise
    // and 8 clk plus 6 pclk cycles after the fall
    while (($realtime < rise_at + 5.0 * period_ns + 30.0 || $realtime < fall_at + 8.0 * period_ns + 60.0) &&
           !finished) next_cycle();
    trial = {cut, ", read once the bridge sees the core again"};
    apb_expect(REG_SLICE, 32'd0, "SLICE after the core reset");
    trial = "";
  endtask

  // ---------------------------------------------------------------------------
  // full_store: a lone far flit into the store's last free entry
  // ---------------------------------------------------------------------------
  // Edges from the probe event's transfer to the time step that releases its
  // far flit, which is the only pending event before the fill
  task automatic far_probe(int lane, int hold, output int latency);
    int changes;
    int waited;
    inject(lane, 0, rng.range(0, 3), 0, 1, hold);
    changes = time_changes;
    waited  = 0;
    while (time_changes == changes && !finished) begin
      next_cycle();
      waited++;
      if (waited > hold + 2000) begin
        fail($sformatf("far probe from ev%0d not released", lane));
        return;
      end
    end
    latency = last_change_edge - accept_edge[lane];
  endtask

  // A writer is stalled only for bandwidth, never because the store is
  // nearly full, so every probe must keep the latency that it has on the
  // empty store. Each probe is held for SETTLE cycles first, which outlasts
  // the store's walk of the fill's list after a time step.
  task automatic test_full_store();
    localparam int FILL_LANE   = 5;
    localparam int FILL_WHEEL  = 2;
    localparam int PROBE_LANE  = 1;
    localparam int PROBE_WHEEL = 6;
    localparam int SETTLE      = 1200;
    bit [31:0] entries[$];
    int        reference;
    int        latency;
    watchdog_cycles = 40000;
    start_run();
    void'(add_net(PROBE_LANE, '{entry(32, PROBE_WHEEL, 15'(new_gate()), 0)}, 0));
    void'(add_net(FILL_LANE, '{entry(32, FILL_WHEEL, 15'(new_gate()), 1)}, 0));
    for (int i = 0; i < 255; i++) entries.push_back(entry(255, FILL_WHEEL, 15'(new_gate()), i % 4));
    void'(add_net(FILL_LANE, entries, 1));
    void'(add_net(FILL_LANE, '{entry(255, FILL_WHEEL, 15'(new_gate()), 2)}, 2));
    load_tables();
    evaluators_on = 8'hFF;

    // Reference latency on the empty store, at both parities of the hold
    far_probe(PROBE_LANE, SETTLE, reference);
    far_probe(PROBE_LANE, SETTLE + 1, latency);
    if (latency != reference)
      fail($sformatf("far probe latency %0d and %0d on the empty store", reference, latency));
    $display("bench: far probe latency %0d edges on the empty store", reference);

    // The fill's first flit goes 32 ahead, the other 511 to 255 ahead. Its
    // release at the next step leaves one entry free.
    inject(FILL_LANE, 0, 1, 0, 1, 1);
    inject(FILL_LANE, 1, 2, 0, 2, 1);
    inject(FILL_LANE, 2, 3, 0, 1, 1);
    while (emit_queue[FILL_LANE].size() != 0 && !finished) next_cycle();
    wait_time_reached(seen_time + 32, SETTLE + 2000);

    // Each probe is injected as the time moves, so that the evaluator's idle
    // holds the time until the probe. Six steps of 32 stay short of the fill.
    for (int k = 0; k < 6; k++) begin
      far_probe(PROBE_LANE, SETTLE + k, latency);
      if (latency != reference)
        fail($sformatf("far probe %0d into the last free entry takes %0d edges, %0d on the empty store",
                       k, latency, reference));
    end
    finish_run();
  endtask

endmodule
