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
  output logic             drop
);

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

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Writers: 0 far, 1 to 4 spill channels
  logic [WRITERS-1:0]              writer_valid;
  logic [WRITERS-1:0][63:0]        writer_data;
  logic [WRITERS-1:0][2:0]         writer_wheel;
  logic [WRITERS-1:0]              writer_append;
  logic [WRITERS-1:0]              writer_bank;
  logic [WRITERS-1:0][ADDR_W-1:0]  writer_tail;
  logic [WRITERS-1:0][BODY_W-1:0]  writer_body;
  logic [3:0]                      spill_taken;
  logic [WRITERS-1:0][9:0]         unused_fields;

  // Lists
  logic [7:0][ADDR_W-1:0]          head;
  logic [7:0][ADDR_W-1:0]          tail_addr;
  logic [7:0][BODY_W-1:0]          tail_body;
  logic [7:0]                      listed;
  logic [7:0][9:0]                 far_count;

  // Allocation
  logic [3:0]                      cand_valid;
  logic [3:0][6:0]                 cand_index;
  logic [3:0]                      take;
  logic [9:0]                      used;
  logic                            full;
  logic [2:0]                      cand_count;

  // Write grants, slot A then slot B
  logic                            grant_a;
  logic                            grant_b;
  logic [2:0]                      pick_a;
  logic [2:0]                      pick_b;
  logic                            drop_grant;
  logic [2:0]                      drop_pick;
  logic [1:0]                      spill_turn;
  logic [1:0]                      quarter_a;
  logic [1:0]                      quarter_b;
  logic [ADDR_W-1:0]               new_addr_a;
  logic [ADDR_W-1:0]               new_addr_b;
  logic [2:0]                      wheel_a;
  logic [2:0]                      wheel_b;
  logic [ADDR_W-1:0]               old_tail_a;
  logic [ADDR_W-1:0]               old_tail_b;
  logic [BODY_W-1:0]               old_body_a;
  logic [BODY_W-1:0]               old_body_b;
  logic                            bank_a;
  logic                            bank_b;
  logic                            write_a;
  logic                            write_b;
  logic [1:0]                      writer_write;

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
  logic              wheel_writer;
  logic [1:0]        bank_taken;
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

  // SRAM banks
  logic [1:0]                      bank_ce;
  logic [1:0]                      bank_we;
  logic [1:0][7:0]                 bank_addr;
  logic [1:0][63:0]                bank_wdata;
  logic [1:0][63:0]                bank_rdata;

  logic                            current_epoch;
  logic                            adopt;

  assign adopt = (time_epoch != current_epoch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_epoch <= 1'b0;
    end else begin
      current_epoch <= time_epoch;
    end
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
    assign writer_append[i] = listed[writer_wheel[i]];
    assign writer_tail[i]   = tail_addr[writer_wheel[i]];
    assign writer_bank[i]   = writer_tail[i][8];
  end

  assign cand_count = 3'(cand_valid[0]) + 3'(cand_valid[1]) + 3'(cand_valid[2]) + 3'(cand_valid[3]);

  // ---------------------------------------------------------------------------
  // Write arbitration
  // ---------------------------------------------------------------------------
  // The far writer goes first, then the spill channels in round-robin order.
  // Two writes share a cycle only for different wheels, and only if the old
  // tail words that they push into the SRAM lie in different banks. A full
  // store takes one writer a cycle and discards its event.
  logic [WRITERS-1:0][2:0] order;
  logic                    pair_ok;

  always_comb begin
    order[0] = 3'd0;
    for (int k = 0; k < 4; k++) begin
      order[k+1] = 3'd1 + 3'(2'(spill_turn + 2'(k)));
    end

    grant_a    = 1'b0;
    grant_b    = 1'b0;
    pick_a     = 3'd0;
    pick_b     = 3'd0;
    drop_grant = 1'b0;
    drop_pick  = 3'd0;
    pair_ok    = 1'b0;

    for (int k = 0; k < WRITERS; k++) begin
      pair_ok = (writer_wheel[order[k]] != writer_wheel[pick_a])
              & !(writer_append[order[k]] & writer_append[pick_a]
                  & (writer_bank[order[k]] == writer_bank[pick_a]));
      if (full) begin
        if (!drop_grant && writer_valid[order[k]]) begin
          drop_grant = 1'b1;
          drop_pick  = order[k];
        end
      end else if (!grant_a) begin
        if (writer_valid[order[k]] && cand_count != 3'd0) begin
          grant_a = 1'b1;
          pick_a  = order[k];
        end
      end else if (!grant_b) begin
        if (writer_valid[order[k]] && pair_ok && cand_count >= 3'd2) begin
          grant_b = 1'b1;
          pick_b  = order[k];
        end
      end
    end
  end

  assign wheel_a     = writer_wheel[pick_a];
  assign wheel_b     = writer_wheel[pick_b];
  assign old_tail_a  = tail_addr[wheel_a];
  assign old_tail_b  = tail_addr[wheel_b];
  assign old_body_a  = tail_body[wheel_a];
  assign old_body_b  = tail_body[wheel_b];
  assign bank_a      = old_tail_a[8];
  assign bank_b      = old_tail_b[8];
  assign write_a = grant_a & writer_append[pick_a];
  assign write_b = grant_b & writer_append[pick_b];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      spill_taken[j] = (grant_a & (pick_a == 3'(j + 1))) | (grant_b & (pick_b == 3'(j + 1)))
                     | (drop_grant & (drop_pick == 3'(j + 1)));
    end
  end

  assign far_ready   = full | (cand_count != 3'd0);
  assign spill_ready = spill_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_turn <= '0;
    end else if (grant_b && pick_b != 3'd0) begin
      spill_turn <= 2'(pick_b);
    end else if (grant_a && pick_a != 3'd0) begin
      spill_turn <= 2'(pick_a);
    end else if (drop_grant && drop_pick != 3'd0) begin
      spill_turn <= 2'(drop_pick);
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  // A new tail is placed in the bank opposite to the one its list writes
  // now, so that two streams settle into alternate banks.
  function automatic logic [1:0] pick_quarter(input logic [3:0] valid, input logic bank);
    logic [3:0][1:0] rank;
    logic [1:0]      result;
    rank   = {{~bank, 1'b1}, {~bank, 1'b0}, {bank, 1'b1}, {bank, 1'b0}};
    result = 2'b00;
    for (int k = 3; k >= 0; k--) begin
      if (valid[rank[k]]) begin
        result = rank[k];
      end
    end
    return result;
  endfunction

  logic [3:0] left_after_a;

  always_comb begin
    quarter_a    = pick_quarter(cand_valid, writer_append[pick_a] ? ~writer_bank[pick_a] : 1'b0);
    left_after_a = cand_valid & ~(4'(grant_a) << quarter_a);
    quarter_b    = pick_quarter(left_after_a, writer_append[pick_b] ? ~writer_bank[pick_b] : 1'b1);
    take         = (4'(grant_a) << quarter_a) | (4'(grant_b) << quarter_b);
  end

  assign new_addr_a = {quarter_a, cand_index[quarter_a]};
  assign new_addr_b = {quarter_b, cand_index[quarter_b]};

  evf_store_free u_free (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (take),
    .release_valid (walk_send),
    .release_addr  (walk_addr),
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
  // and leaves it to any writer that is about to append to the same wheel.

  assign walk_pass = (walk_state == WALK_PASS);
  assign out_free  = !rj_valid | rj_ready;

  always_comb begin
    wheel_writer = 1'b0;
    for (int i = 0; i < WRITERS; i++) begin
      wheel_writer = wheel_writer | (writer_valid[i] & (writer_wheel[i] == walk_wheel));
    end
  end

  assign walk_tail_turn = walk_pass & !held_valid & !read_inflight & !wheel_writer
                        & (cursor == tail_addr[walk_wheel]);
  assign walk_valid     = (walk_pass & held_valid) | walk_tail_turn;
  assign walk_body      = held_valid ? held_body : tail_body[walk_wheel];
  assign walk_addr      = held_valid ? held_addr : tail_addr[walk_wheel];

  assign walk_now    = (walk_body[51:20] == time_now);
  assign walk_match  = walk_now & (!walk_far | walk_body[17]);
  assign walk_credit = walk_far ? (far_credits[walk_wheel] != '0) : (back_credits[walk_wheel] != '0);
  assign link_bank   = prev_addr[8];

  // A kept entry after removed ones rewrites the previous kept word, whose
  // bank must then be free of writer writes.
  assign walk_send = walk_valid & walk_match & walk_credit & out_free;
  assign walk_keep = walk_valid & !walk_match & (!prev_stale | !writer_write[link_bank]);
  assign walk_link = walk_keep & prev_stale;
  assign walk_end  = walk_tail_turn & (walk_send | walk_keep);

  // A far pass visits the whole list, so it also folds the earliest time. The
  // back pass of its wheel is needed only if it met a spill-class entry of
  // the current time, and then starts at the kept entry before the first
  // one; entries appended later are revisited anyway.
  assign back_skip = walk_far & !back_seen & !(walk_keep & walk_now);

  assign walk_marker = (walk_state == WALK_MARK) & (far_credits[walk_wheel] != '0) & out_free;

  // Fetch of the next entry
  assign held_free    = !held_valid | (walk_send | walk_keep);
  assign capture      = read_inflight & held_free;
  assign read_word    = read_bank ? bank_rdata[1] : bank_rdata[0];
  assign read_body    = {read_word[63:30], read_word[29], read_word[22:6]};
  assign read_next    = {read_word[25:23], read_word[5:0]};
  assign unused_spare = read_word[28:26];
  assign fetch_addr   = capture ? read_next : cursor;
  assign fetch        = walk_pass & held_free & !walk_end & (fetch_addr != tail_addr[walk_wheel])
                      & !bank_taken[fetch_addr[8]];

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
      revisit[w] = back_done[w] & listed[w] & (!visit_valid[w] | (visit_addr[w] != tail_addr[w]));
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

  // Walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state      <= WALK_IDLE;
      walk_far        <= 1'b0;
      walk_wheel      <= 3'd0;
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
        walk_wheel <= job_wheel;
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

  always_ff @(posedge clk) begin
    if (walk_state == WALK_IDLE) begin
      cursor <= (job_kind != JOB_MARKER && visit_valid[job_wheel]) ? visit_addr[job_wheel] : head[job_wheel];
    end else if (capture) begin
      cursor <= read_next;
    end
    if (capture) begin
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
  // The walk never removes a tail while a writer of the same wheel is valid,
  // so the walk and an append never change the same tail in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      listed    <= '0;
      far_count <= '0;
    end else begin
      if (walk_send) begin
        far_count[walk_wheel] <= far_count[walk_wheel] - 10'(walk_body[17]);
        if (walk_tail_turn && !prev_valid) begin
          listed[walk_wheel] <= 1'b0;
        end
      end
      if (grant_a) begin
        listed[wheel_a]    <= 1'b1;
        far_count[wheel_a] <= far_count[wheel_a] + 10'(pick_a == 3'd0)
                            - 10'(walk_send && walk_body[17] && walk_wheel == wheel_a);
      end
      if (grant_b) begin
        listed[wheel_b]    <= 1'b1;
        far_count[wheel_b] <= far_count[wheel_b] + 10'(pick_b == 3'd0)
                            - 10'(walk_send && walk_body[17] && walk_wheel == wheel_b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_send && !walk_tail_turn && !prev_valid) begin
      head[walk_wheel] <= held_next;
    end
    if (walk_send && walk_tail_turn && prev_valid) begin
      tail_body[walk_wheel] <= prev_body;
      tail_addr[walk_wheel] <= prev_addr;
    end
    if (grant_a) begin
      tail_body[wheel_a] <= writer_body[pick_a];
      tail_addr[wheel_a] <= new_addr_a;
      if (!listed[wheel_a]) begin
        head[wheel_a] <= new_addr_a;
      end
    end
    if (grant_b) begin
      tail_body[wheel_b] <= writer_body[pick_b];
      tail_addr[wheel_b] <= new_addr_b;
      if (!listed[wheel_b]) begin
        head[wheel_b] <= new_addr_b;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM banks
  // ---------------------------------------------------------------------------
  // Writer writes come first, then the walk's relink write, then its read.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      writer_write[b] = (write_a & (bank_a == 1'(b))) | (write_b & (bank_b == 1'(b)));
      bank_taken[b]   = writer_write[b] | (walk_link & (link_bank == 1'(b)));
      bank_we[b]      = bank_taken[b];
      bank_ce[b]      = bank_taken[b] | (fetch & (fetch_addr[8] == 1'(b)));
      if (write_a && bank_a == 1'(b)) begin
        bank_addr[b]  = old_tail_a[7:0];
        bank_wdata[b] = entry_word(old_body_a, new_addr_a);
      end else if (write_b && bank_b == 1'(b)) begin
        bank_addr[b]  = old_tail_b[7:0];
        bank_wdata[b] = entry_word(old_body_b, new_addr_b);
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
      far_down[w]  = walk_send & walk_far & (walk_wheel == 3'(w));
      back_down[w] = walk_send & !walk_far & (walk_wheel == 3'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_credits  <= '0;
      back_credits <= '0;
    end else if (adopt) begin
      for (int w = 0; w < 8; w++) begin
        far_credits[w]  <= CREDIT_W'(far_up[w]);
        back_credits[w] <= CREDIT_W'(back_up[w]);
      end
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (marker_done[w] || (walk_marker && walk_wheel == 3'(w))) begin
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rj_valid <= 1'b0;
    end else begin
      rj_valid <= walk_send | walk_marker | (rj_valid & !rj_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_send) begin
      rj_data <= {walk_body[51:18], 4'b0000, walk_wheel, walk_body[16:0], 1'b0, walk_wheel, 2'b10};
    end else if (walk_marker) begin
      rj_data <= {38'd0, walk_wheel, 17'd0, 1'b0, walk_wheel, 2'b11};
    end
  end

  // ---------------------------------------------------------------------------
  // Earliest time
  // ---------------------------------------------------------------------------
  // Every live entry lies less than 2^31 ahead of now, so the sign of a time
  // difference orders two entries.
  assign {fold_earlier, unused_difference} = fold_time - least_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
                   | (|revisit) | rj_valid | fold_valid | (|writer_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b1;
      epoch          <= 1'b0;
      earliest_valid <= 1'b0;
      overflow       <= 1'b0;
      drop           <= 1'b0;
    end else begin
      busy           <= busy_next;
      epoch          <= current_epoch;
      earliest_valid <= least_valid & !adopt;
      overflow       <= overflow | drop_grant;
      drop           <= drop_grant;
    end
  end

  always_ff @(posedge clk) begin
    earliest_offset <= least_time - time_now;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic [7:0][9:0] list_length;
  logic [12:0]     length_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_length <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        list_length[w] <= list_length[w]
                        + 10'(grant_a && wheel_a == 3'(w)) + 10'(grant_b && wheel_b == 3'(w))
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
    if (rst_n) begin
      assert (length_sum == 13'(used));
      for (int w = 0; w < 8; w++) begin
        assert (listed[w] == (list_length[w] != '0));
        assert (far_count[w] <= list_length[w]);
        assert (!listed[w] || list_length[w] != 10'd1 || head[w] == tail_addr[w]);
        assert (far_credits[w] != '1 && back_credits[w] != '1);
      end
      assert (!(grant_a && grant_b && wheel_a == wheel_b));
      assert (!(grant_a && grant_b && new_addr_a == new_addr_b));
      assert (!(write_a && write_b && bank_a == bank_b));
      assert (!(grant_b && !grant_a));
      assert (!(drop_grant && (grant_a || grant_b)));
      assert (!(walk_send && walk_tail_turn && (grant_a && wheel_a == walk_wheel)));
      assert (!(walk_send && walk_tail_turn && (grant_b && wheel_b == walk_wheel)));
      assert (!(read_inflight && walk_pass && !held_valid && cursor == tail_addr[walk_wheel]));
      assert (!(adopt && (walk_state != WALK_IDLE || rj_valid || held_valid || read_inflight)));
      assert (!(walk_pass && !listed[walk_wheel]));
    end
  end

endmodule
