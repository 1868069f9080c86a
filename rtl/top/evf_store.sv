// ============================================================================
// evf_store.sv
// Overflow store with per-wheel lists and re-injection
// ============================================================================
module evf_store
  import evf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      time_now,
  input  logic             time_epoch,
  input  logic             far_valid,
  output logic             far_ready,
  input  logic [63:0]      far_data,
  input  logic [3:0]       spill_valid,
  output logic [3:0]       spill_ready,
  input  logic [3:0][63:0] spill_data,
  output logic             rj_valid,
  input  logic             rj_ready,
  output logic [63:0]      rj_data,
  input  logic [7:0]       credit,
  input  logic [7:0]       credit_phase,
  input  logic [7:0]       credit_epoch,
  output logic             busy,
  output logic             epoch,
  output logic             earliest_valid,
  output logic [31:0]      earliest_offset,
  output logic             overflow,
  output logic             drop,
  output logic [4:0]       late
);

  // The store leaves reset one cycle after the core, from a local flop that
  // keeps the core reset net off its synchronous resets.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Gate-level runs start from random state before the reset has acted, and
  // a reset pipeline that starts as 1 then 0 gives one cycle of reset and
  // then one out of it. The assertions therefore arm only after 16 reset
  // cycles in a row, with a pattern that only the reset writes.
  logic [15:0] check_run;
  logic [15:0] check_armed;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      check_run <= {check_run[14:0], 1'b1};
      if (&check_run) begin
        check_armed <= CHECK_ARMED;
      end
    end else begin
      check_run <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry format
  // ---------------------------------------------------------------------------
  // Each wheel owns a singly linked list in write order. An event is held as
  // a 52-bit body (time, value, class, gate, pin). In the SRAM word the next
  // pointer takes the wheel, port, reinj and mark fields and the class takes
  // slice bit 29. Only this slice's events reach the store, so the slice
  // field is not kept and re-injected flits carry slice 0, which the wheel
  // ignores.
  localparam int BODY_W   = 52;
  localparam int ADDR_W   = 9;
  localparam int WRITERS  = 5;
  localparam int CREDIT_W = 4;

  function automatic logic [63:0] entry_word(input logic [BODY_W-1:0] body, input logic [ADDR_W-1:0] next);
    return {body[51:18], body[17], 3'b000, next[8:6], body[16:0], next[5:0]};
  endfunction

  function automatic logic [7:0] wheel_select(input logic [2:0] wheel);
    return 8'(1) << wheel;
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Writers: 0 far, 1 to 4 spill channels
  logic [WRITERS-1:0]              writer_valid;
  logic [WRITERS-1:0][63:0]        writer_data;
  logic [WRITERS-1:0][2:0]         writer_wheel;
  logic [WRITERS-1:0][BODY_W-1:0]  writer_body;
  logic [WRITERS-1:0][9:0]         unused_fields;

  // Input queues
  logic [WRITERS-1:0]              writer_ready;
  logic [WRITERS-1:0]              accept;
  logic [WRITERS-1:0]              arrive_late;
  logic [WRITERS-1:0]              enqueue;
  logic [WRITERS-1:0]              head_valid;
  logic [WRITERS-1:0][1:0][BODY_W-1:0] queue_body;
  logic [WRITERS-1:0]              queue_pointer;
  logic [WRITERS-1:0][7:0]         head_select;
  logic [WRITERS-1:0][7:0]         queued_wheels;
  logic [WRITERS-1:0]              dequeue;

  // Lists
  logic [7:0][ADDR_W-1:0]          head;
  logic [7:0][ADDR_W-1:0]          tail_addr;
  logic [7:0][BODY_W-1:0]          tail_body;
  logic [7:0][BODY_W-1:0]          current_body;
  logic [7:0]                      body_from_a;
  logic [7:0]                      body_from_b;
  logic [7:0]                      body_from_prev;
  logic [7:0]                      tail_bank;
  logic [7:0]                      listed;
  logic [7:0][9:0]                 far_count;

  // Allocation
  logic [3:0]                      cand_valid;
  logic [3:0][6:0]                 cand_index;
  logic [3:0]                      take;
  logic [9:0]                      used;
  logic                            full;

  // Arbitration, slot A then slot B
  logic [WRITERS-1:0]              first_a;
  logic [WRITERS-1:0]              first_b;
  logic [WRITERS-1:0]              select_a;
  logic [WRITERS-1:0]              select_b;
  logic [WRITERS-1:0]              select_drop;
  logic                            grant_a;
  logic                            grant_b;
  logic                            drop_grant;
  logic                            room_one;
  logic                            room_two;
  logic [1:0]                      spill_turn;

  // Write stage, slot A then slot B
  logic [1:0]                      stage_valid;
  logic [1:0][BODY_W-1:0]          stage_body;
  logic [1:0][BODY_W-1:0]          stage_kept;
  logic [1:0][WRITERS-1:0]         stage_writer;
  logic [1:0][WRITERS-1:0]         stage_pointer;
  logic [1:0]                      stage_fresh;
  logic [1:0][7:0]                 stage_select;
  logic [7:0]                      wheel_of_a;
  logic [7:0]                      wheel_of_b;
  logic [1:0]                      stage_bank;
  logic [1:0]                      stage_append;
  logic [1:0]                      stage_old_bank;
  logic [1:0]                      fallback;
  logic [1:0]                      execute;
  logic                            stage_free;
  logic [1:0]                      stage_count;
  logic [1:0][1:0]                 quarter;
  logic [1:0][ADDR_W-1:0]          new_addr;
  logic [1:0][ADDR_W-1:0]          old_tail;
  logic [1:0][BODY_W-1:0]          old_body;
  logic [1:0]                      old_bank;
  logic [1:0]                      write;
  logic [1:0]                      writer_write;
  logic [1:0]                      writer_claim;

  // Walk step
  logic              walk_pass;
  logic              walk_tail_turn;
  logic              walk_valid;
  logic [BODY_W-1:0] walk_body;
  logic [ADDR_W-1:0] walk_addr;
  logic              walk_now;
  logic              walk_match;
  logic              back_seen;
  logic              back_from_valid;
  logic [ADDR_W-1:0] back_from_addr;
  logic              back_skip;
  logic              walk_credit;
  logic              walk_send;
  logic              walk_keep;
  logic              walk_link;
  logic              walk_end;
  logic              walk_marker;
  logic              out_free;
  logic              held_free;
  logic              capture;
  logic [63:0]       read_word;
  logic [BODY_W-1:0] read_body;
  logic [ADDR_W-1:0] read_next;
  logic [2:0]        unused_spare;
  logic [ADDR_W-1:0] fetch_addr;
  logic              fetch;
  logic [7:0]        wheel_pending;
  logic [7:0]        walk_select;
  logic              held_now;
  logic [7:0]        tail_now;
  logic [BODY_W-1:0] walk_tail;
  logic              cursor_at_tail;
  logic              read_at_tail;
  logic              walk_append;
  logic [7:0]        head_at_tail;
  logic [7:0]        visit_at_tail;
  logic [7:0]        far_credit_any;
  logic [7:0]        back_credit_any;
  logic              walk_class;
  logic [ADDR_W-1:0] walk_tail_addr;
  logic              release_valid;
  logic [ADDR_W-1:0] release_addr;
  logic              full_now;
  logic              link_bank;

  // Walk engine
  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_PASS = 2'd1;
  localparam logic [1:0] WALK_MARK = 2'd2;

  logic [1:0]                      walk_state;
  logic                            walk_far;
  logic [2:0]                      walk_wheel;
  logic [ADDR_W-1:0]               cursor;
  logic                            held_valid;
  logic [BODY_W-1:0]               held_body;
  logic [ADDR_W-1:0]               held_addr;
  logic [ADDR_W-1:0]               held_next;
  logic                            read_inflight;
  logic                            read_bank;
  logic                            prev_valid;
  logic                            prev_stale;
  logic [BODY_W-1:0]               prev_body;
  logic [ADDR_W-1:0]               prev_addr;

  // Re-injection output
  logic              rj_push;
  logic              rj_take;
  logic              rj_skid_valid;
  logic [63:0]       rj_skid_data;
  logic [63:0]       rj_push_data;

  // Epoch progress per wheel
  logic [7:0]                      marker_done;
  logic [7:0]                      back_done;
  logic [7:0]                      visit_valid;
  logic [7:0][ADDR_W-1:0]          visit_addr;
  logic [7:0]                      revisit;
  logic [7:0][CREDIT_W-1:0]        far_credits;
  logic [7:0][CREDIT_W-1:0]        back_credits;

  // Earliest time
  logic                            fold_valid;
  logic [31:0]                     fold_time;
  logic                            least_valid;
  logic [31:0]                     least_time;
  logic                            fold_earlier;
  logic [30:0]                     unused_difference;
  logic                            offset_settling;
  logic [16:0]                     offset_low;
  logic [15:0]                     least_high;
  logic [15:0]                     now_high;

  // SRAM banks
  logic [1:0]                      bank_ce;
  logic [1:0]                      bank_we;
  logic [1:0][7:0]                 bank_addr;
  logic [1:0][63:0]                bank_wdata;
  logic [1:0][63:0]                bank_rdata;

  logic                            current_epoch;
  logic                            adopt;
  logic [31:0]                     now;

  assign adopt = (time_epoch != current_epoch);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      current_epoch <= 1'b0;
    end else begin
      current_epoch <= time_epoch;
    end
  end

  // The walk compares against a copy of the time one cycle late. It is idle
  // in the cycle of a new time and in the cycle after, so it never sees the
  // old copy.
  always_ff @(posedge clk) begin
    now <= time_now;
  end

  // ---------------------------------------------------------------------------
  // Writers
  // ---------------------------------------------------------------------------
  assign writer_valid = {spill_valid, far_valid};
  assign writer_data  = {spill_data, far_data};

  // Slice, port, reinj and mark of an arriving flit are not stored
  for (genvar i = 0; i < WRITERS; i++) begin : g_writer
    assign writer_wheel[i]  = writer_data[i][FL_WHEEL_LSB +: WHEEL_W];
    assign writer_body[i]   = {writer_data[i][63:FL_VALUE_LSB], 1'(i == 0),
                               writer_data[i][FL_GATE_LSB+GATE_W-1:FL_PIN_LSB]};
    assign unused_fields[i] = {writer_data[i][FL_SLICE_LSB +: SLICE_W], writer_data[i][FL_PIN_LSB-1:0]};
  end

  // ---------------------------------------------------------------------------
  // Input queues
  // ---------------------------------------------------------------------------
  // Each writer lands in a two-entry queue behind a registered ready, so
  // that arbitration starts from flops while a writer still moves one flit
  // a cycle. Bodies are written and read through pointers, which keeps the
  // grant off the data registers. The wheels of the head and the second
  // entry are kept as one-hot vectors in their own flops, so that the
  // arbitration starts without the pointer multiplexer.
  assign accept = writer_valid & writer_ready;

  // A flit routed here against an earlier time arrives behind the current
  // one when a step decided without it has been broadcast on its way. It is
  // taken and discarded as late instead of queued. The compare starts from
  // the station's output register and the local copy of the time, which lags
  // the broadcast by a cycle. No flit that entered the slice after the
  // decision's snapshot gets here that soon, so none is queued behind the
  // time and none is ever a step candidate.
  for (genvar i = 0; i < WRITERS; i++) begin : g_arrival
    assign arrive_late[i] = offset_behind(writer_data[i][FL_TIME_LSB +: TIME_W] - now);
  end

  assign enqueue = accept & ~arrive_late;

  for (genvar i = 0; i < WRITERS; i++) begin : g_input
    logic [7:0]             arriving;
    logic [7:0]             second_select;
    logic [1:0]             count;
    logic [1:0]             count_next;
    logic                   write_pointer;
    logic                   read_pointer;

    assign arriving         = wheel_select(writer_wheel[i]);
    assign count_next       = count + 2'(enqueue[i]) - 2'(dequeue[i]);
    assign head_valid[i]    = (count != 2'd0);
    assign queue_pointer[i] = read_pointer;
    assign queued_wheels[i] = (head_valid[i] ? head_select[i] : 8'd0)
                            | ((count == 2'd2) ? second_select : 8'd0);

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        count           <= '0;
        write_pointer   <= 1'b0;
        read_pointer    <= 1'b0;
        writer_ready[i] <= 1'b0;
      end else begin
        count           <= count_next;
        write_pointer   <= write_pointer ^ enqueue[i];
        read_pointer    <= read_pointer ^ dequeue[i];
        writer_ready[i] <= dequeue[i] | !((count == 2'd2) | ((count == 2'd1) & accept[i]));
      end
    end

    always_ff @(posedge clk) begin
      if (enqueue[i] && !write_pointer) begin
        queue_body[i][0] <= writer_body[i];
      end
      if (enqueue[i] && write_pointer) begin
        queue_body[i][1] <= writer_body[i];
      end
    end

    // Head and second wheel
    always_ff @(posedge clk) begin
      if (dequeue[i] && count == 2'd2) begin
        head_select[i] <= second_select;
      end else if (enqueue[i] && (count == 2'd0 || dequeue[i])) begin
        head_select[i] <= arriving;
      end
      if (enqueue[i] && count == 2'd1 && !dequeue[i]) begin
        second_select <= arriving;
      end
    end

    always_ff @(posedge clk) begin
      if (local_rst_n && check_armed == CHECK_ARMED) begin
        assert (!dequeue[i] || head_valid[i]);
        assert (!accept[i] || count != 2'd2);
        assert (!enqueue[i] || !offset_behind(writer_data[i][FL_TIME_LSB +: TIME_W] - time_now));
      end
    end
  end

  assign far_ready   = writer_ready[0];
  assign spill_ready = writer_ready[4:1];

  // ---------------------------------------------------------------------------
  // Write arbitration
  // ---------------------------------------------------------------------------
  // The far writer goes first, then the spill channels in round-robin order.
  // Two writes share a cycle only for different wheels, and only if the old
  // tail words that they push into the SRAM lie in different banks. A wheel
  // that the write stage appends to in this cycle is seen with the bank that
  // its new tail asks for, and the write stage checks the pair again.
  // A full store takes one writer a cycle and discards its event.
  logic [WRITERS-1:0][2:0]         rank;
  logic [WRITERS*WRITERS-1:0]      outranks;
  logic [WRITERS-1:0]              head_append;
  logic [WRITERS-1:0]              head_bank;
  logic [WRITERS*WRITERS-1:0]      pair_ok;
  logic [WRITERS-1:0]              pair_a;
  logic [WRITERS-1:0]              eligible_b;
  logic [WRITERS-1:0]              match_a;
  logic [WRITERS-1:0]              match_b;

  always_comb begin
    rank[0] = 3'd0;
    for (int i = 1; i < WRITERS; i++) begin
      rank[i] = 3'd1 + 3'(2'(2'(i - 1) - spill_turn));
    end
    for (int i = 0; i < WRITERS; i++) begin
      for (int j = 0; j < WRITERS; j++) begin
        outranks[i*WRITERS+j] = (rank[i] < rank[j]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WRITERS; i++) begin
      match_a[i]     = stage_valid[0] & (|(head_select[i] & stage_select[0]));
      match_b[i]     = stage_valid[1] & (|(head_select[i] & stage_select[1]));
      head_append[i] = match_a[i] | match_b[i] | (|(head_select[i] & listed));
      if (match_a[i]) begin
        head_bank[i] = stage_bank[0];
      end else if (match_b[i]) begin
        head_bank[i] = stage_bank[1];
      end else begin
        head_bank[i] = |(head_select[i] & tail_bank);
      end
    end
    for (int i = 0; i < WRITERS; i++) begin
      for (int j = 0; j < WRITERS; j++) begin
        pair_ok[i*WRITERS+j] = !(|(head_select[i] & head_select[j]))
                             & !(head_append[i] & head_append[j] & (head_bank[i] == head_bank[j]));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < WRITERS; j++) begin
      first_a[j] = head_valid[j];
      for (int i = 0; i < WRITERS; i++) begin
        if (outranks[i*WRITERS+j] && head_valid[i]) begin
          first_a[j] = 1'b0;
        end
      end
    end
    for (int j = 0; j < WRITERS; j++) begin
      pair_a[j] = 1'b0;
      for (int i = 0; i < WRITERS; i++) begin
        pair_a[j] = pair_a[j] | (first_a[i] & pair_ok[i*WRITERS+j]);
      end
      eligible_b[j] = head_valid[j] & !first_a[j] & pair_a[j];
    end
    for (int j = 0; j < WRITERS; j++) begin
      first_b[j] = eligible_b[j];
      for (int i = 0; i < WRITERS; i++) begin
        if (outranks[i*WRITERS+j] && eligible_b[i]) begin
          first_b[j] = 1'b0;
        end
      end
    end
  end

  // Entries that the write stage takes in this cycle are already counted as
  // reserved, so a grant never lacks an entry one cycle later.
  assign stage_count = 2'(stage_valid[0]) + 2'(stage_valid[1]);
  assign room_one    = (11'(used) + 11'(stage_count)) <= 11'd511;
  assign room_two    = (11'(used) + 11'(stage_count)) <= 11'd510;

  // An entry released in the previous cycle is still counted, so a full
  // count with a release pending makes the writer wait instead of dropping.
  assign full_now    = full & !release_valid;
  assign select_a    = first_a & {WRITERS{stage_free & room_one}};
  assign select_b    = first_b & {WRITERS{stage_free & room_two}};
  assign select_drop = first_a & {WRITERS{full_now}};
  assign grant_a     = |select_a;
  assign grant_b     = |select_b;
  assign drop_grant  = |select_drop;
  assign dequeue     = select_a | select_b | select_drop;

  // The round-robin turn passes to the last spill channel served. The channel
  // numbers are encoded from the first choices ahead of the grant.
  logic [1:0] turn_a;
  logic [1:0] turn_b;

  always_comb begin
    turn_a = '0;
    turn_b = '0;
    for (int i = 1; i < WRITERS; i++) begin
      turn_a = turn_a | ({2{first_a[i]}} & 2'(i));
      turn_b = turn_b | ({2{first_b[i]}} & 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      spill_turn <= '0;
    end else if (|select_b[4:1]) begin
      spill_turn <= turn_b;
    end else if (|(select_a[4:1] | select_drop[4:1])) begin
      spill_turn <= turn_a;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  // A granted event waits here one cycle while the candidates of the free
  // map serve it. A new tail is placed in the bank opposite to the one its
  // list writes now, so that two streams settle into alternate banks, or in
  // the other bank when its own has no candidate. Slot B goes one cycle
  // after slot A when only one candidate is left or when that fallback put
  // both old tails in one bank, and arbitration waits for both.
  // The old tail bank of a grant is known exactly one cycle later: a wheel
  // that the write stage served in the grant's cycle took the bank it asked
  // for unless that write fell back to the other bank.
  logic [1:0] bank_wanted;
  logic [1:0] grant_append;
  logic [1:0] grant_bank;
  logic [1:0] grant_old_bank;

  always_comb begin
    grant_append   = '0;
    grant_bank     = '0;
    grant_old_bank = '0;
    for (int i = 0; i < WRITERS; i++) begin
      grant_append[0]   = grant_append[0]   | (first_a[i] & head_append[i]);
      grant_bank[0]     = grant_bank[0]     | (first_a[i] & head_bank[i]);
      grant_append[1]   = grant_append[1]   | (first_b[i] & head_append[i]);
      grant_bank[1]     = grant_bank[1]     | (first_b[i] & head_bank[i]);
      grant_old_bank[0] = grant_old_bank[0]
                        | (first_a[i] & (head_bank[i] ^ (match_a[i] & fallback[0]) ^ (match_b[i] & fallback[1])));
      grant_old_bank[1] = grant_old_bank[1]
                        | (first_b[i] & (head_bank[i] ^ (match_a[i] & fallback[0]) ^ (match_b[i] & fallback[1])));
    end
    bank_wanted[0] = grant_append[0] ? ~grant_bank[0] : 1'b0;
    bank_wanted[1] = grant_append[1] ? ~grant_bank[1] : 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stage_valid <= '0;
    end else if (stage_free) begin
      stage_valid <= {grant_b, grant_a};
    end else begin
      stage_valid <= stage_valid & ~execute;
    end
  end

  logic [1:0][7:0] grant_select;

  always_comb begin
    grant_select = '0;
    for (int i = 0; i < WRITERS; i++) begin
      grant_select[0] = grant_select[0] | ({8{first_a[i]}} & head_select[i]);
      grant_select[1] = grant_select[1] | ({8{first_b[i]}} & head_select[i]);
    end
  end

  // Slot data loads whenever the slot is not held, so that only the valid
  // bits wait for the grant
  logic [1:0] stage_open;

  assign stage_open[0] = !(stage_valid[0] & !execute[0]);
  assign stage_open[1] = !(stage_valid[1] & !execute[1]);

  always_ff @(posedge clk) begin
    if (stage_open[0]) begin
      stage_append[0]   <= grant_append[0];
      stage_old_bank[0] <= grant_old_bank[0];
      stage_bank[0]     <= bank_wanted[0];
      stage_select[0]   <= grant_select[0];
      stage_writer[0]   <= first_a;
      stage_pointer[0]  <= queue_pointer;
    end
    if (stage_open[1]) begin
      stage_append[1]   <= grant_append[1];
      stage_old_bank[1] <= grant_old_bank[1];
      stage_bank[1]     <= bank_wanted[1];
      stage_select[1]   <= grant_select[1];
      stage_writer[1]   <= first_b;
      stage_pointer[1]  <= queue_pointer;
    end
  end

  // The body of a granted event is read from its queue entry in the first
  // cycle of the write stage and kept from then on, so that the late grant
  // only selects a writer. A dequeued entry can be written again at the end
  // of that first cycle at the earliest.
  always_ff @(posedge clk) begin
    stage_fresh <= stage_open;
    for (int s = 0; s < 2; s++) begin
      if (stage_fresh[s]) begin
        stage_kept[s] <= stage_body[s];
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stage_body
    logic [WRITERS-1:0][BODY_W-1:0] entry;

    for (genvar i = 0; i < WRITERS; i++) begin : g_entry
      assign entry[i] = {BODY_W{stage_writer[s][i]}} & queue_body[i][stage_pointer[s][i]];
    end

    assign stage_body[s] = stage_fresh[s] ? (entry[0] | entry[1] | entry[2] | entry[3] | entry[4]) : stage_kept[s];
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  // A slot prefers the lower and then the upper quarter of its wanted bank,
  // then those of the other bank. The first and second choices are formed
  // as one-hot vectors straight from the candidate bits.
  function automatic logic [3:0] first_quarter(input logic [3:0] valid, input logic bank);
    logic low_free;
    logic high_free;
    low_free  = !bank | !(valid[2] | valid[3]);
    high_free = bank | !(valid[0] | valid[1]);
    return {valid[3] & !valid[2] & high_free, valid[2] & high_free,
            valid[1] & !valid[0] & low_free, valid[0] & low_free};
  endfunction

  function automatic logic [3:0] second_quarter(input logic [3:0] valid, input logic bank);
    logic [3:0] result;
    if (bank) begin
      result[3] = valid[3] & valid[2];
      result[2] = 1'b0;
      result[1] = valid[1] & ((valid[0] & !valid[2] & !valid[3])
                            | (!valid[0] & (valid[2] ^ valid[3])));
      result[0] = valid[0] & (valid[2] ^ valid[3]);
    end else begin
      result[3] = valid[3] & ((valid[2] & !valid[0] & !valid[1])
                            | (!valid[2] & (valid[0] ^ valid[1])));
      result[2] = valid[2] & (valid[0] ^ valid[1]);
      result[1] = valid[1] & valid[0];
      result[0] = 1'b0;
    end
    return result;
  endfunction

  // Slot B takes its first choice, or its second when slot A takes the same
  // quarter, so that its choice does not wait for slot A's. Slot B executes
  // with a valid slot A only if slot A executes too, so the clash is judged
  // on slot A's valid bit instead of its execute.
  logic [1:0][3:0] quarter_hot;
  logic [3:0]      choice_first;
  logic [3:0]      choice_second;
  logic            cand_one;
  logic            cand_two;
  logic            bank_clash;

  assign bank_clash = stage_valid[0] & stage_append[0] & stage_append[1] & (old_bank[0] == old_bank[1]);
  assign cand_one   = cand_valid != '0;
  assign cand_two   = (cand_valid[0] & (cand_valid[1] | cand_valid[2] | cand_valid[3]))
                    | (cand_valid[1] & (cand_valid[2] | cand_valid[3]))
                    | (cand_valid[2] & cand_valid[3]);

  always_comb begin
    quarter_hot[0] = first_quarter(cand_valid, stage_bank[0]);
    choice_first   = first_quarter(cand_valid, stage_bank[1]);
    choice_second  = second_quarter(cand_valid, stage_bank[1]);
    if (stage_valid[0] && (quarter_hot[0] & choice_first) != '0) begin
      quarter_hot[1] = choice_second;
    end else begin
      quarter_hot[1] = choice_first;
    end
    execute[0] = stage_valid[0] & cand_one;
    execute[1] = stage_valid[1] & !bank_clash & (stage_valid[0] ? cand_two : cand_one);
    stage_free = !(stage_valid[0] & !execute[0]) & !(stage_valid[1] & !execute[1]);
    take       = ({4{execute[0]}} & quarter_hot[0]) | ({4{execute[1]}} & quarter_hot[1]);
  end

  for (genvar s = 0; s < 2; s++) begin : g_quarter
    assign quarter[s] = {quarter_hot[s][3] | quarter_hot[s][2], quarter_hot[s][3] | quarter_hot[s][1]};
  end

  assign wheel_of_a = stage_select[0];
  assign wheel_of_b = stage_select[1];

  always_comb begin
    old_tail = '0;
    old_body = '0;
    for (int w = 0; w < 8; w++) begin
      old_tail[0] = old_tail[0] | ({ADDR_W{wheel_of_a[w]}} & tail_addr[w]);
      old_body[0] = old_body[0] | ({BODY_W{wheel_of_a[w]}} & current_body[w]);
      old_tail[1] = old_tail[1] | ({ADDR_W{wheel_of_b[w]}} & tail_addr[w]);
      old_body[1] = old_body[1] | ({BODY_W{wheel_of_b[w]}} & current_body[w]);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_comb begin
      new_addr[s] = {quarter[s], 7'd0};
      for (int q = 0; q < 4; q++) begin
        new_addr[s][6:0] = new_addr[s][6:0] | ({7{quarter_hot[s][q]}} & cand_index[q]);
      end
    end

    assign old_bank[s] = stage_old_bank[s];
    assign write[s]    = execute[s] & stage_append[s];
    assign fallback[s] = execute[s] & (quarter[s][1] != stage_bank[s]);
  end

  for (genvar w = 0; w < 8; w++) begin : g_tail_bank
    assign tail_bank[w] = tail_addr[w][8];
  end

  // Entries sent by the walk return to the free map one cycle later
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= walk_send;
    end
  end

  always_ff @(posedge clk) begin
    release_addr <= walk_addr;
  end

  evf_store_free u_free (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .core_rst_n    (rst_n),
    .take          (take),
    .take_count    (2'(execute[0]) + 2'(execute[1])),
    .release_valid (release_valid),
    .release_addr  (release_addr),
    .cand_valid    (cand_valid),
    .cand_index    (cand_index),
    .used          (used),
    .full          (full)
  );

  // ---------------------------------------------------------------------------
  // Walk engine
  // ---------------------------------------------------------------------------
  // The walk visits one wheel's list at a time. The held register takes the
  // entry read from the SRAM, and the next pointer in the read data goes
  // straight to the SRAM address so that the walk reads one entry a cycle.
  // The tail is never in the SRAM; the walk takes it from the tail register
  // and leaves it to any event of the same wheel that waits in an input
  // queue or in the write stage.

  assign walk_pass = (walk_state == WALK_PASS);
  assign out_free  = !rj_skid_valid;

  // The wheels with a waiting event are registered from the cycle before,
  // arrivals included, so the mask covers every event in an input queue or
  // in the write stage and may hold one cycle too long.
  logic [7:0] pending_next;

  always_comb begin
    pending_next = '0;
    for (int i = 0; i < WRITERS; i++) begin
      pending_next = pending_next | queued_wheels[i] | ({8{accept[i]}} & wheel_select(writer_wheel[i]));
    end
    for (int s = 0; s < 2; s++) begin
      pending_next = pending_next | ({8{stage_valid[s]}} & stage_select[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      wheel_pending <= '0;
    end else begin
      wheel_pending <= pending_next;
    end
  end

  // Per-wheel flags are formed in parallel and then picked by the one-hot
  // walk wheel, which keeps the wide tail multiplexers off the walk's step.
  // Whether each tail lies at the current time is kept in flops, recomputed
  // every cycle from the current body. A flag is one cycle late after its
  // tail changes, in the cycle in which the walk cannot reach that tail.
  logic [7:0] tail_at_now;

  for (genvar w = 0; w < 8; w++) begin : g_tail_flags
    assign tail_at_now[w]     = (current_body[w][51:20] == now);
    assign head_at_tail[w]    = (head[w] == tail_addr[w]);
    assign visit_at_tail[w]   = (visit_addr[w] == tail_addr[w]);
    assign far_credit_any[w]  = (far_credits[w] != '0);
    assign back_credit_any[w] = (back_credits[w] != '0);

    always_ff @(posedge clk) begin
      tail_now[w] <= tail_at_now[w];
    end
  end

  assign walk_tail_turn = walk_pass & !held_valid & !read_inflight & cursor_at_tail
                        & !(|(walk_select & wheel_pending));
  assign walk_valid     = (walk_pass & held_valid) | walk_tail_turn;
  assign walk_body      = held_valid ? held_body : walk_tail;
  assign walk_addr      = held_valid ? held_addr : walk_tail_addr;

  always_comb begin
    walk_tail_addr = '0;
    for (int w = 0; w < 8; w++) begin
      walk_tail_addr = walk_tail_addr | ({ADDR_W{walk_select[w]}} & tail_addr[w]);
    end
  end

  assign walk_now    = held_valid ? held_now : (|(walk_select & tail_now));
  assign walk_class  = held_valid ? held_body[17] : walk_tail[17];
  assign walk_match  = walk_now & (!walk_far | walk_class);
  assign walk_credit = |(walk_select & (walk_far ? far_credit_any : back_credit_any));
  assign link_bank   = prev_addr[8];

  // A kept entry after removed ones rewrites the previous kept word, whose
  // bank must then be free of writer writes.
  assign walk_send = walk_valid & walk_match & walk_credit & out_free;
  assign walk_keep = walk_valid & !walk_match & (!prev_stale | !writer_claim[link_bank]);
  assign walk_link = walk_keep & prev_stale;
  assign walk_end  = walk_tail_turn & (walk_send | walk_keep);

  // A far pass visits the whole list, so it also folds the earliest time. The
  // back pass of its wheel is needed only if it met a spill-class entry of
  // the current time, and then starts at the kept entry before the first
  // one; entries appended later are revisited anyway.
  assign back_skip = walk_far & !back_seen & !(walk_keep & walk_now);

  assign walk_marker = (walk_state == WALK_MARK) & (|(walk_select & far_credit_any)) & out_free;

  // Fetch of the next entry. The held entry alone decides whether the held
  // register frees up, because the tail is visited only with it empty, and
  // the walk's relink can then only come from the held entry.
  logic held_match;
  logic held_link;

  assign held_match   = held_now & (!walk_far | held_body[17]);
  assign held_link    = walk_pass & held_valid & !held_match & prev_stale & !writer_claim[link_bank];
  assign held_free    = !held_valid
                      | (walk_pass & (held_match ? (walk_credit & out_free) : (!prev_stale | !writer_claim[link_bank])));
  assign capture      = read_inflight & held_free;
  assign read_word    = read_bank ? bank_rdata[1] : bank_rdata[0];
  assign read_body    = {read_word[63:30], read_word[29], read_word[22:6]};
  assign read_next    = {read_word[25:23], read_word[5:0]};
  assign unused_spare = read_word[28:26];
  assign read_at_tail = (read_next == walk_tail_addr);

  // The fetch is formed for both sources and gated by the held register
  // last, to keep the wide capture enable off its path. The address needs
  // no capture, as it only counts with a fetch.
  logic fetch_read;
  logic fetch_cursor;

  assign fetch_addr   = read_inflight ? read_next : cursor;
  assign fetch_read   = !read_at_tail & !writer_claim[read_next[8]]
                      & !(held_link & (link_bank == read_next[8]));
  assign fetch_cursor = !cursor_at_tail & !writer_claim[cursor[8]]
                      & !(held_link & (link_bank == cursor[8]));
  assign fetch        = walk_pass & held_free & (read_inflight ? fetch_read : fetch_cursor);

  // Whether the cursor is at the tail is kept in a flop, to keep the tail
  // compare off the fetch. An append moves the tail to a new entry, which
  // is never the cursor.
  assign walk_append = (execute[0] & (|(stage_select[0] & walk_select)))
                     | (execute[1] & (|(stage_select[1] & walk_select)));

  // Job choice
  logic [7:0] todo_marker;
  logic [7:0] todo_back;
  logic [2:0] job_wheel;
  logic [1:0] job_kind;

  localparam logic [1:0] JOB_NONE    = 2'd0;
  localparam logic [1:0] JOB_MARKER  = 2'd1;
  localparam logic [1:0] JOB_BACK    = 2'd2;
  localparam logic [1:0] JOB_REVISIT = 2'd3;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      revisit[w] = back_done[w] & listed[w] & (!visit_valid[w] | !visit_at_tail[w]);
    end
    todo_marker = ~marker_done;
    todo_back   = ~back_done;
    job_kind    = JOB_NONE;
    job_wheel   = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (revisit[w]) begin
        job_kind  = JOB_REVISIT;
        job_wheel = 3'(w);
      end
    end
    for (int w = 7; w >= 0; w--) begin
      if (todo_back[w]) begin
        job_kind  = JOB_BACK;
        job_wheel = 3'(w);
      end
    end
    for (int w = 7; w >= 0; w--) begin
      if (todo_marker[w]) begin
        job_kind  = JOB_MARKER;
        job_wheel = 3'(w);
      end
    end
  end

  // The tail of the walk's wheel is copied into its own register, which
  // follows the current body one cycle late like the tail registers, so
  // that the walk step reads no wide multiplexer.
  always_ff @(posedge clk) begin
    if (walk_state == WALK_IDLE) begin
      walk_tail <= current_body[job_wheel];
    end else begin
      walk_tail <= current_body[walk_wheel];
    end
  end

  // Walk state
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      walk_state      <= WALK_IDLE;
      walk_far        <= 1'b0;
      walk_wheel      <= 3'd0;
      walk_select     <= 8'd1;
      held_valid      <= 1'b0;
      read_inflight   <= 1'b0;
      prev_valid      <= 1'b0;
      prev_stale      <= 1'b0;
      back_seen       <= 1'b0;
      back_from_valid <= 1'b0;
      marker_done     <= '1;
      back_done       <= '1;
      visit_valid     <= '0;
    end else if (adopt) begin
      walk_state      <= WALK_IDLE;
      held_valid      <= 1'b0;
      read_inflight   <= 1'b0;
      marker_done     <= '0;
      back_done       <= '0;
      visit_valid     <= '0;
    end else begin
      read_inflight <= fetch;
      read_bank     <= fetch_addr[8];

      if (capture) begin
        held_valid <= 1'b1;
      end else if (walk_send || walk_keep) begin
        held_valid <= 1'b0;
      end

      if (walk_send && prev_valid && !walk_tail_turn) begin
        prev_stale <= 1'b1;
      end
      if (walk_keep) begin
        prev_valid <= 1'b1;
        prev_stale <= 1'b0;
      end

      if (walk_keep && walk_now) begin
        back_seen <= 1'b1;
      end
      if (walk_keep && walk_now && !back_seen) begin
        back_from_valid <= prev_valid;
      end

      if (walk_end) begin
        walk_state <= walk_far ? WALK_MARK : WALK_IDLE;
        if (!walk_far || back_skip) begin
          back_done[walk_wheel]   <= 1'b1;
          visit_valid[walk_wheel] <= walk_keep | prev_valid;
        end else begin
          visit_valid[walk_wheel] <= back_seen ? back_from_valid : prev_valid;
        end
      end

      if (walk_marker) begin
        walk_state              <= WALK_IDLE;
        marker_done[walk_wheel] <= 1'b1;
      end

      if (walk_state == WALK_IDLE) begin
        walk_wheel  <= job_wheel;
        walk_select <= wheel_select(job_wheel);
        prev_valid <= 1'b0;
        prev_stale <= 1'b0;
        back_seen  <= 1'b0;
        case (job_kind)
          JOB_MARKER: begin
            walk_far   <= 1'b1;
            walk_state <= (listed[job_wheel] && far_count[job_wheel] != '0) ? WALK_PASS : WALK_MARK;
          end
          JOB_BACK: begin
            walk_far <= 1'b0;
            if (listed[job_wheel]) begin
              walk_state <= WALK_PASS;
            end else begin
              back_done[job_wheel]   <= 1'b1;
              visit_valid[job_wheel] <= 1'b0;
            end
          end
          JOB_REVISIT: begin
            walk_far   <= 1'b0;
            walk_state <= WALK_PASS;
          end
          default: begin
          end
        endcase
      end
    end
  end

  logic job_append;

  assign job_append = (execute[0] & stage_select[0][job_wheel]) | (execute[1] & stage_select[1][job_wheel]);

  always_ff @(posedge clk) begin
    if (walk_state == WALK_IDLE) begin
      if (job_kind != JOB_MARKER && visit_valid[job_wheel]) begin
        cursor         <= visit_addr[job_wheel];
        cursor_at_tail <= visit_at_tail[job_wheel] & !job_append;
      end else begin
        cursor         <= head[job_wheel];
        cursor_at_tail <= head_at_tail[job_wheel] & !job_append;
      end
    end else if (capture) begin
      cursor         <= read_next;
      cursor_at_tail <= read_at_tail & !walk_append;
    end else if (walk_append) begin
      cursor_at_tail <= 1'b0;
    end
    if (capture) begin
      held_now  <= (read_body[51:20] == now);
      held_body <= read_body;
      held_next <= read_next;
      held_addr <= cursor;
    end
    if (walk_keep) begin
      prev_body <= walk_body;
      prev_addr <= walk_addr;
    end
    if (walk_keep && walk_now && !back_seen) begin
      back_from_addr <= prev_addr;
    end
    if (walk_end && (!walk_far || back_skip)) begin
      visit_addr[walk_wheel] <= walk_keep ? walk_addr : prev_addr;
    end else if (walk_end) begin
      visit_addr[walk_wheel] <= back_seen ? back_from_addr : prev_addr;
    end
  end


  // ---------------------------------------------------------------------------
  // Lists
  // ---------------------------------------------------------------------------
  // The walk never removes a tail while an event of the same wheel waits, so
  // the walk and an append never change the same tail in one cycle.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      listed    <= '0;
      far_count <= '0;
    end else begin
      if (walk_send) begin
        far_count[walk_wheel] <= far_count[walk_wheel] - 10'(walk_body[17]);
        if (walk_tail_turn && !prev_valid) begin
          listed[walk_wheel] <= 1'b0;
        end
      end
      for (int w = 0; w < 8; w++) begin
        if (execute[0] && wheel_of_a[w]) begin
          listed[w]    <= 1'b1;
          far_count[w] <= far_count[w] + 10'(stage_body[0][17])
                        - 10'(walk_send && walk_body[17] && walk_select[w]);
        end
        if (execute[1] && wheel_of_b[w]) begin
          listed[w]    <= 1'b1;
          far_count[w] <= far_count[w] + 10'(stage_body[1][17])
                        - 10'(walk_send && walk_body[17] && walk_select[w]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_send && !walk_tail_turn && !prev_valid) begin
      head[walk_wheel] <= held_next;
    end
    if (walk_send && walk_tail_turn && prev_valid) begin
      tail_addr[walk_wheel] <= prev_addr;
    end
    for (int w = 0; w < 8; w++) begin
      if (execute[0] && wheel_of_a[w]) begin
        tail_addr[w] <= new_addr[0];
        if (!stage_append[0]) begin
          head[w] <= new_addr[0];
        end
      end
      if (execute[1] && wheel_of_b[w]) begin
        tail_addr[w] <= new_addr[1];
        if (!stage_append[1]) begin
          head[w] <= new_addr[1];
        end
      end
    end
  end

  // A tail body is loaded one cycle after its change, from registers that
  // still hold it then, to keep the execute and the walk step off the wide
  // enables. The old tail word of the next append reads the current body
  // through the bypass. The walk never reaches a tail in the cycle after it
  // changes, because the wheel of an append is still pending then and the
  // walk's own change ends its pass.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      body_from_a    <= '0;
      body_from_b    <= '0;
      body_from_prev <= '0;
    end else begin
      body_from_a    <= {8{execute[0]}} & wheel_of_a;
      body_from_b    <= {8{execute[1]}} & wheel_of_b;
      body_from_prev <= {8{walk_send & walk_tail_turn & prev_valid}} & walk_select;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_tail_body
    always_comb begin
      if (body_from_a[w]) begin
        current_body[w] = stage_kept[0];
      end else if (body_from_b[w]) begin
        current_body[w] = stage_kept[1];
      end else if (body_from_prev[w]) begin
        current_body[w] = prev_body;
      end else begin
        current_body[w] = tail_body[w];
      end
    end

    always_ff @(posedge clk) begin
      tail_body[w] <= current_body[w];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM banks
  // ---------------------------------------------------------------------------
  // Writes of the write stage come first, then the walk's relink write, then
  // its read. The walk yields a bank to every waiting append, even one that
  // is held back in this cycle, so that it never waits for the free map.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      writer_claim[b] = (stage_valid[0] & stage_append[0] & (old_bank[0] == 1'(b)))
                      | (stage_valid[1] & stage_append[1] & (old_bank[1] == 1'(b)));
      writer_write[b] = (write[0] & (old_bank[0] == 1'(b))) | (write[1] & (old_bank[1] == 1'(b)));
      bank_we[b]      = writer_write[b] | (walk_link & (link_bank == 1'(b)));
      bank_ce[b]      = bank_we[b] | (fetch & (fetch_addr[8] == 1'(b)));
      if (write[0] && old_bank[0] == 1'(b)) begin
        bank_addr[b]  = old_tail[0][7:0];
        bank_wdata[b] = entry_word(old_body[0], new_addr[0]);
      end else if (write[1] && old_bank[1] == 1'(b)) begin
        bank_addr[b]  = old_tail[1][7:0];
        bank_wdata[b] = entry_word(old_body[1], new_addr[1]);
      end else if (walk_link && link_bank == 1'(b)) begin
        bank_addr[b]  = prev_addr[7:0];
        bank_wdata[b] = entry_word(prev_body, walk_addr);
      end else begin
        bank_addr[b]  = fetch_addr[7:0];
        bank_wdata[b] = entry_word(prev_body, walk_addr);
      end
    end
  end

  evf_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  evf_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // Only pulses tagged with the current epoch count. A pulse that arrives in
  // the cycle of a new epoch is compared with the new epoch.
  logic [7:0] far_up;
  logic [7:0] back_up;
  logic [7:0] far_down;
  logic [7:0] back_down;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      far_up[w]    = credit[w] & (credit_epoch[w] == time_epoch) & !credit_phase[w];
      back_up[w]   = credit[w] & (credit_epoch[w] == time_epoch) & credit_phase[w];
      far_down[w]  = walk_send & walk_far & walk_select[w];
      back_down[w] = walk_send & !walk_far & walk_select[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      far_credits  <= '0;
      back_credits <= '0;
    end else if (adopt) begin
      for (int w = 0; w < 8; w++) begin
        far_credits[w]  <= CREDIT_W'(far_up[w]);
        back_credits[w] <= CREDIT_W'(back_up[w]);
      end
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (marker_done[w] || (walk_marker && walk_select[w])) begin
          far_credits[w] <= '0;
        end else begin
          far_credits[w] <= far_credits[w] + CREDIT_W'(far_up[w]) - CREDIT_W'(far_down[w]);
        end
        back_credits[w] <= back_credits[w] + CREDIT_W'(back_up[w]) - CREDIT_W'(back_down[w]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Re-injection output
  // ---------------------------------------------------------------------------
  // A skid behind the output register lets the walk run from its own flops
  // instead of the crossbar's ready.
  assign rj_push = walk_send | walk_marker;
  assign rj_take = !rj_valid | rj_ready;

  always_comb begin
    if (walk_send) begin
      rj_push_data = {walk_body[51:18], 4'b0000, walk_wheel, walk_body[16:0], 1'b0, walk_wheel, 2'b10};
    end else begin
      rj_push_data = {38'd0, walk_wheel, 17'd0, 1'b0, walk_wheel, 2'b11};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      rj_valid      <= 1'b0;
      rj_skid_valid <= 1'b0;
    end else if (rj_take) begin
      rj_valid      <= rj_skid_valid | rj_push;
      rj_skid_valid <= 1'b0;
    end else if (rj_push) begin
      rj_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rj_take && rj_skid_valid) begin
      rj_data <= rj_skid_data;
    end else if (rj_take && rj_push) begin
      rj_data <= rj_push_data;
    end
    if (!rj_take && rj_push) begin
      rj_skid_data <= rj_push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Earliest time
  // ---------------------------------------------------------------------------
  // Every live entry lies less than 2^31 ahead of now, so the sign of a time
  // difference orders two entries.
  assign {fold_earlier, unused_difference} = fold_time - least_time;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fold_valid  <= 1'b0;
      least_valid <= 1'b0;
    end else if (adopt) begin
      fold_valid  <= 1'b0;
      least_valid <= 1'b0;
    end else begin
      fold_valid <= walk_keep & !walk_now;
      if (fold_valid) begin
        least_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      offset_settling <= 1'b1;
    end else begin
      offset_settling <= (fold_valid & (!least_valid | fold_earlier)) | adopt;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_keep) begin
      fold_time <= walk_body[51:20];
    end
    if (fold_valid && (!least_valid || fold_earlier)) begin
      least_time <= fold_time;
    end
  end

  // ---------------------------------------------------------------------------
  // Reports
  // ---------------------------------------------------------------------------
  logic busy_next;

  assign busy_next = adopt | !(&marker_done) | !(&back_done) | (walk_state != WALK_IDLE)
                   | (|revisit) | rj_valid | rj_skid_valid | fold_valid | offset_settling
                   | (|writer_valid) | (|head_valid) | (|stage_valid);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      busy           <= 1'b1;
      epoch          <= 1'b0;
      earliest_valid <= 1'b0;
      overflow       <= 1'b0;
      drop           <= 1'b0;
      late           <= '0;
    end else begin
      busy           <= busy_next;
      epoch          <= current_epoch;
      earliest_valid <= least_valid & !adopt;
      overflow       <= overflow | drop_grant;
      drop           <= drop_grant;
      late           <= accept & arrive_late;
    end
  end

  // The offset is formed in two steps of 16 bits. The busy report covers
  // the cycle in which a new least time or a new current time is still on
  // its way through, so the offset is exact whenever the store is quiet.
  always_ff @(posedge clk) begin
    offset_low      <= {1'b0, least_time[15:0]} - {1'b0, now[15:0]};
    least_high      <= least_time[31:16];
    now_high        <= now[31:16];
    earliest_offset <= {least_high - now_high - 16'(offset_low[16]), offset_low[15:0]};
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic [7:0][9:0] list_length;
  logic [12:0]     length_sum;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      list_length <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        list_length[w] <= list_length[w]
                        + 10'(execute[0] && stage_select[0][w])
                        + 10'(execute[1] && stage_select[1][w])
                        - 10'(walk_send && walk_wheel == 3'(w));
      end
    end
  end

  always_comb begin
    length_sum = '0;
    for (int w = 0; w < 8; w++) begin
      length_sum = length_sum + 13'(list_length[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst_n && check_armed == CHECK_ARMED) begin
      assert (length_sum + 13'(release_valid) == 13'(used));
      assert (11'(used) + 11'(stage_count) <= 11'd512);
      assert (walk_select == wheel_select(walk_wheel));
      assert (!held_valid || held_now == (held_body[51:20] == time_now));
      assert (!walk_valid || !offset_behind(walk_body[51:20] - time_now));
      for (int w = 0; w < 8; w++) begin
        assert (!(walk_tail_turn && walk_select[w]) || tail_now[w] == tail_at_now[w]);
      end
      for (int w = 0; w < 8; w++) begin
        assert (listed[w] == (list_length[w] != '0));
        assert (far_count[w] <= list_length[w]);
        assert (!listed[w] || list_length[w] != 10'd1 || head[w] == tail_addr[w]);
        assert (far_credits[w] != '1 && back_credits[w] != '1);
      end
      for (int i = 0; i < WRITERS; i++) begin
        assert (!head_valid[i] || $onehot(head_select[i]));
      end
      for (int s = 0; s < 2; s++) begin
        assert (!stage_valid[s] || $onehot(stage_select[s]));
        assert (!stage_valid[s] || stage_append[s] == |(listed & stage_select[s]));
        assert (!stage_valid[s] || !stage_append[s] || stage_old_bank[s] == |(tail_bank & stage_select[s]));
      end
      assert (!(stage_valid[0] && stage_valid[1] && (stage_select[0] & stage_select[1]) != '0));
      assert (!(execute[0] && execute[1] && new_addr[0] == new_addr[1]));
      assert (!(write[0] && write[1] && old_bank[0] == old_bank[1]));
      assert (!(grant_b && !grant_a));
      assert (!(drop_grant && (grant_a || grant_b || stage_valid != '0)));
      for (int s = 0; s < 2; s++) begin
        assert (!(walk_send && walk_tail_turn && execute[s] && (stage_select[s] & walk_select) != '0));
      end
      assert (!(read_inflight && walk_pass && !held_valid && cursor == tail_addr[walk_wheel]));
      assert (!walk_pass || cursor_at_tail == (cursor == walk_tail_addr));
      assert (held_free == (!held_valid || walk_send || walk_keep));
      assert (!(fetch && (walk_end || (walk_link && link_bank == fetch_addr[8]))));
      assert (!(adopt && (walk_state != WALK_IDLE || rj_valid || rj_skid_valid || held_valid || read_inflight)));
      assert (!(rj_push && rj_skid_valid));
      for (int i = 0; i < WRITERS; i++) begin
        assert (!head_valid[i] || (head_select[i] & ~wheel_pending) == '0);
      end
      for (int s = 0; s < 2; s++) begin
        assert (!stage_valid[s] || (stage_select[s] & ~wheel_pending) == '0);
      end
      assert (!(walk_pass && !listed[walk_wheel]));
      assert (!(walk_tail_turn && (walk_select & (body_from_a | body_from_b | body_from_prev)) != '0));
      assert (!walk_tail_turn || walk_tail == tail_body[walk_wheel]);
      assert ((body_from_a & body_from_b) == '0 && (body_from_a & body_from_prev) == '0 && (body_from_b & body_from_prev) == '0);
    end
  end

endmodule
