// ============================================================================
// evf_ref_pkg.sv
// Reference model of the slice for the testbench
// ============================================================================
`timescale 1ns/1ps

package evf_ref_pkg;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------
  localparam int        WHEELS      = 8;
  localparam int        LINK_SOURCE = 8;
  localparam bit [31:0] BEHIND      = 32'h8000_0000;
  localparam bit [14:0] COMMAND_BIT = 15'h4000;

  function automatic bit is_behind(bit [31:0] at, bit [31:0] now);
    return (at - now) >= BEHIND;
  endfunction

  function automatic bit [63:0] make_event(bit [31:0] at, bit [1:0] value, bit [29:0] net);
    return {at, value, net};
  endfunction

  function automatic bit [31:0] make_entry(bit [7:0] delay, bit [3:0] slice, bit [2:0] wheel,
                                           bit [14:0] gate, bit [1:0] pin);
    return {delay, slice, wheel, gate, pin};
  endfunction

  function automatic bit [63:0] make_flit(bit [31:0] at, bit [1:0] value, bit [3:0] slice,
                                          bit [2:0] wheel, bit [14:0] gate, bit [1:0] pin,
                                          bit [3:0] port);
    return {at, value, slice, wheel, gate, pin, port, 2'b00};
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // The bench draws from its own generator so that a seed gives the same
  // stimulus whatever the simulator does with $urandom.
  class evf_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Evaluator commands
  // ---------------------------------------------------------------------------
  // A released event whose gate has bit 14 set names a command. The time
  // field of each listed event holds a signed offset from the current time.
  // With random_nets above 0, each event takes a net drawn from 0 to
  // random_nets - 1 at every release.
  class evf_command;
    bit [63:0] events[$];
    int        repeats      = -1;
    bit        per_lane     = 0;
    int        used[WHEELS];
    int        think        = 0;
    int        stall        = 0;
    bit        random_value = 0;
    int        random_nets  = 0;
    int        kind         = 0;

    // Returns 0 once the command has run out of repeats for this evaluator
    function bit take(int lane);
      int slot;
      slot = per_lane ? lane : 0;
      if (repeats >= 0 && used[slot] >= repeats) return 0;
      used[slot]++;
      return 1;
    endfunction

    function void set_repeats(int count);
      repeats = count;
      foreach (used[i]) used[i] = 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Expected releases
  // ---------------------------------------------------------------------------
  typedef struct {
    bit [31:0] at;
    bit [1:0]  value;
    bit [14:0] gate;
    bit [1:0]  pin;
    int        source;
    longint    seq;
    int        step;
  } release_t;

  class evf_ref;
    bit [3:0]  slice_id;
    bit [33:0] net_table [WHEELS][256];
    bit [63:0] fan_table [WHEELS][256];
    bit [31:0] now;
    int        step;
    longint    seq;
    bit        discard;
    release_t  pending [WHEELS][$];
    release_t  stale [WHEELS][$];
    bit [31:0] stale_now;
    bit [63:0] link_pending[$];
    bit [63:0] link_maybe[$];
    int        late_expected;
    int        misroute_expected;
    int        wheel_flits;
    int        link_flits;
    int        released;

    function new();
      for (int k = 0; k < WHEELS; k++) begin
        for (int a = 0; a < 256; a++) begin
          net_table[k][a] = '0;
          fan_table[k][a] = '0;
        end
      end
      slice_id          = 0;
      now               = 0;
      step              = 0;
      seq               = 0;
      discard           = 0;
      late_expected     = 0;
      misroute_expected = 0;
      wheel_flits       = 0;
      link_flits        = 0;
      released          = 0;
    endfunction

    // Table load, as acknowledged on APB
    function void load(int lane, bit fanout, bit [7:0] address, bit [63:0] data);
      if (fanout) fan_table[lane][address] = data;
      else net_table[lane][address] = data[33:0];
    endfunction

    function bit [16:0] net_field(int lane, bit [8:0] net);
      bit [33:0] word;
      word = net_table[lane][net[8:1]];
      return net[0] ? word[33:17] : word[16:0];
    endfunction

    function bit [31:0] entry(int lane, bit [8:0] index);
      bit [63:0] word;
      word = fan_table[lane][index[8:1]];
      return index[0] ? word[63:32] : word[31:0];
    endfunction

    // Core reset: every flit inside the slice is lost. Releases already on
    // their way out may still appear while the reset takes hold.
    function void core_reset();
      for (int k = 0; k < WHEELS; k++) begin
        stale[k] = pending[k];
        pending[k].delete();
      end
      stale_now = now;
      foreach (link_pending[i]) link_maybe.push_back(link_pending[i]);
      link_pending.delete();
      slice_id          = 0;
      now               = 0;
      late_expected     = 0;
      misroute_expected = 0;
      discard           = 0;
      step++;
    endfunction

    // ---------------------------------------------------------------------------
    // Flits into the fabric
    // ---------------------------------------------------------------------------
    function void add_flit(int source, bit [31:0] at, bit [1:0] value, bit [3:0] slice,
                           bit [2:0] wheel, bit [14:0] gate, bit [1:0] pin);
      release_t item;
      if (slice != slice_id) begin
        link_pending.push_back(make_flit(at, value, slice, wheel, gate, pin, 4'd8));
        link_flits++;
        return;
      end
      if (discard) return;
      if (is_behind(at, now)) begin
        late_expected++;
        return;
      end
      item.at     = at;
      item.value  = value;
      item.gate   = gate;
      item.pin    = pin;
      item.source = source;
      item.seq    = seq;
      item.step   = step;
      seq++;
      pending[wheel].push_back(item);
      wheel_flits++;
    endfunction

    // Event accepted on evK_in; returns the number of fanout flits
    function int expand(int lane, bit [63:0] event_data);
      bit [16:0] field;
      bit [8:0]  index;
      bit [31:0] fan;
      int        count;
      field = net_field(lane, event_data[8:0]);
      count = int'(field[7:0]);
      for (int i = 0; i < count; i++) begin
        index = field[16:8] + 9'(i);
        fan   = entry(lane, index);
        add_flit(lane, event_data[63:32] + 32'(fan[31:24]), event_data[31:30], fan[23:20],
                 fan[19:17], fan[16:2], fan[1:0]);
      end
      return count;
    endfunction

    // Received flit that a time step has passed; returns 0 when the model
    // does not hold it
    function bit pass_link(bit [63:0] flit);
      bit [2:0] wheel;
      wheel = flit[25:23];
      foreach (pending[wheel][i]) begin
        if (pending[wheel][i].source == LINK_SOURCE && pending[wheel][i].at == flit[63:32] &&
            pending[wheel][i].value == flit[31:30] && pending[wheel][i].gate == flit[22:8] &&
            pending[wheel][i].pin == flit[7:6]) begin
          pending[wheel].delete(i);
          late_expected++;
          return 1;
        end
      end
      return 0;
    endfunction

    // Flit taken by the link receiver
    function void receive_link(bit [63:0] flit);
      if (flit[29:26] != slice_id) begin
        misroute_expected++;
        return;
      end
      add_flit(LINK_SOURCE, flit[63:32], flit[31:30], flit[29:26], flit[25:23], flit[22:8],
               flit[7:6]);
    endfunction

    // ---------------------------------------------------------------------------
    // Checks
    // ---------------------------------------------------------------------------
    function int total_pending();
      int total = 0;
      for (int k = 0; k < WHEELS; k++) total += pending[k].size();
      return total;
    endfunction

    function void forget_stale();
      for (int k = 0; k < WHEELS; k++) stale[k].delete();
    endfunction

    function bit must_precede(release_t first, release_t second);
      if (first.step != second.step) return first.step < second.step;
      return first.source == second.source && first.seq < second.seq;
    endfunction

    // Released event on evK_out; returns an empty string when it is expected
    function string release_event(int wheel, bit [63:0] data);
      bit [31:0] at;
      bit [1:0]  value;
      bit [14:0] gate;
      bit [1:0]  pin;
      int        chosen;
      int        candidates;
      bit        minimal;
      string     wanted;
      at    = data[63:32];
      value = data[31:30];
      gate  = data[22:8];
      pin   = data[7:6];
      if (data[29:23] != 0 || data[5:0] != 0)
        return $sformatf("release on ev%0d has nonzero unused bits: %016h", wheel, data);
      if (stale[wheel].size() > 0 && at == stale_now) begin
        foreach (stale[wheel][i]) begin
          if (stale[wheel][i].at == at && stale[wheel][i].gate == gate && stale[wheel][i].pin == pin &&
              stale[wheel][i].value == value) begin
            stale[wheel].delete(i);
            return "";
          end
        end
      end
      if (at != now)
        return $sformatf("release on ev%0d carries time %0d at time %0d", wheel, at, now);
      chosen     = -1;
      candidates = 0;
      wanted     = "";
      foreach (pending[wheel][i]) begin
        if (pending[wheel][i].at != at || pending[wheel][i].gate != gate ||
            pending[wheel][i].pin != pin) continue;
        candidates++;
        minimal = 1;
        foreach (pending[wheel][j]) begin
          if (j == i) continue;
          if (pending[wheel][j].at != at || pending[wheel][j].gate != gate ||
              pending[wheel][j].pin != pin) continue;
          if (must_precede(pending[wheel][j], pending[wheel][i])) begin
            minimal = 0;
            break;
          end
        end
        if (!minimal) continue;
        if (pending[wheel][i].value == value) begin
          chosen = i;
          break;
        end
        wanted = {wanted, $sformatf(" %0d", pending[wheel][i].value)};
      end
      if (candidates == 0)
        return $sformatf("unexpected release on ev%0d: time %0d gate %0d pin %0d value %0d",
                         wheel, at, gate, pin, value);
      if (chosen < 0)
        return $sformatf("order broken on ev%0d: time %0d gate %0d pin %0d released value %0d, expected value%s first",
                         wheel, at, gate, pin, value, wanted);
      pending[wheel].delete(chosen);
      released++;
      return "";
    endfunction

    // Flit sent on xs_tx
    function string link_event(bit [63:0] flit);
      foreach (link_pending[i]) begin
        if (link_pending[i][63:6] == flit[63:6]) begin
          link_pending.delete(i);
          return "";
        end
      end
      foreach (link_maybe[i]) begin
        if (link_maybe[i][63:6] == flit[63:6]) begin
          link_maybe.delete(i);
          return "";
        end
      end
      return $sformatf("unexpected flit on xs_tx: %016h", flit);
    endfunction

    // Flits on xs_tx lost while the peer was down
    function void link_lost(bit [63:0] flit);
      void'(link_event(flit));
    endfunction

    function bit earliest(output bit [31:0] offset);
      bit found = 0;
      offset = '1;
      for (int k = 0; k < WHEELS; k++) begin
        foreach (pending[k][i]) begin
          if (!found || pending[k][i].at - now < offset) offset = pending[k][i].at - now;
          found = 1;
        end
      end
      return found;
    endfunction

    // New time on time_now; safe holds the xs_safe_time values that the
    // time-advance unit may have sampled for this decision.
    function string advance(bit [31:0] new_time, bit [31:0] safe[$]);
      bit [31:0] event_offset;
      bit [31:0] safe_offset;
      bit [31:0] choice;
      string     tried;
      bit [31:0] tried_times[$];
      int        left;
      left = 0;
      for (int k = 0; k < WHEELS; k++) begin
        foreach (pending[k][i]) if (pending[k][i].at == now) left++;
      end
      if (left != 0)
        return $sformatf("time moved from %0d to %0d with %0d events of time %0d not released",
                         now, new_time, left, now);
      if (!earliest(event_offset))
        return $sformatf("time moved from %0d to %0d with no event pending", now, new_time);
      if (event_offset >= BEHIND)
        return $sformatf("model holds an event %0d behind time %0d", -event_offset, now);
      tried = "";
      foreach (safe[i]) begin
        safe_offset = safe[i] - now;
        if (safe_offset >= BEHIND) safe_offset = 0;
        choice = (safe_offset < event_offset) ? safe_offset : event_offset;
        if (choice != 0 && now + choice == new_time) begin
          now = new_time;
          step++;
          return "";
        end
        if (!(now + choice inside {tried_times})) begin
          tried_times.push_back(now + choice);
          tried = {tried, $sformatf(" %0d", now + choice)};
        end
      end
      return $sformatf("time moved from %0d to %0d, expected one of%s (earliest event %0d)",
                       now, new_time, tried, now + event_offset);
    endfunction

    function string summary(int limit);
      string text = "";
      int    shown = 0;
      for (int k = 0; k < WHEELS; k++) begin
        foreach (pending[k][i]) begin
          if (shown < limit)
            text = {text, $sformatf(" [ev%0d t%0d g%0d p%0d v%0d]", k, pending[k][i].at,
                                    pending[k][i].gate, pending[k][i].pin, pending[k][i].value)};
          shown++;
        end
      end
      return text;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // APB read data
  // ---------------------------------------------------------------------------
  localparam bit [11:0] APB_ID        = 12'h000;
  localparam bit [11:0] APB_SLICE     = 12'h004;
  localparam bit [11:0] APB_TBL_ADDR  = 12'h020;
  localparam bit [11:0] APB_TBL_DATA0 = 12'h024;
  localparam bit [11:0] APB_TBL_DATA1 = 12'h028;
  localparam bit [31:0] APB_ID_VALUE  = 32'h4556_4631;
  localparam bit [31:0] APB_ADDR_BITS = 32'h0000_17FF;

  // apb_prdata at the end of each access, from the registers as earlier
  // accesses and resets have left them. SLICE is not known while the core
  // is in reset, and an access that a core reset edge overlaps leaves it
  // to the reset.
  class evf_apb_ref;
    bit [31:0] tbl_addr;
    bit [31:0] tbl_data0;
    bit [31:0] tbl_data1;
    bit [3:0]  slice;
    bit        slice_known;
    int        core_edges;
    bit [31:0] last;
    int        start_edges;
    bit        start_known;
    bit [3:0]  start_slice;

    function new();
      apb_reset();
      slice       = 0;
      slice_known = 0;
      core_edges  = 0;
    endfunction

    function void apb_reset();
      tbl_addr  = 0;
      tbl_data0 = 0;
      tbl_data1 = 0;
      last      = 0;
    endfunction

    function void core_reset_fall();
      slice_known = 0;
      core_edges++;
    endfunction

    function void core_reset_rise();
      slice       = 0;
      slice_known = 1;
      core_edges++;
    endfunction

    function void start();
      start_edges = core_edges;
      start_known = slice_known;
      start_slice = slice;
    endfunction

    // Value of a register as an access finds it; returns 0 when the bench
    // cannot know it (core registers other than a known SLICE)
    function bit value(bit [11:0] address, output bit [31:0] data);
      data = '0;
      case (address)
        APB_ID:        data = APB_ID_VALUE;
        APB_TBL_ADDR:  data = tbl_addr;
        APB_TBL_DATA0: data = tbl_data0;
        APB_TBL_DATA1: data = tbl_data1;
        APB_SLICE: begin
          data = 32'(start_slice);
          return start_known;
        end
        12'h008, 12'h00C, 12'h010, 12'h014, 12'h018: return 0;
        default: data = '0;
      endcase
      return 1;
    endfunction

    // Checks apb_prdata at PREADY and takes the access's effect; returns an
    // empty string when the data is as expected
    function string finish(bit write, bit [11:0] address, bit [31:0] wdata, bit [31:0] prdata,
                           bit error);
      bit [31:0] expected;
      bit        known;
      string     kind;
      last = prdata;
      if (error) begin
        expected = '0;
        known    = 1;
      end else if (write && !(address inside {APB_ID, APB_SLICE, APB_TBL_ADDR, APB_TBL_DATA0,
                                                APB_TBL_DATA1})) begin
        expected = '0;
        known    = 1;
      end else begin
        known = value(address, expected);
      end
      if (!error && write) begin
        case (address)
          APB_TBL_ADDR:  tbl_addr  = wdata & APB_ADDR_BITS;
          APB_TBL_DATA0: tbl_data0 = wdata;
          APB_TBL_DATA1: tbl_data1 = wdata;
          APB_SLICE:     if (core_edges == start_edges && slice_known) slice = wdata[3:0];
          default: ;
        endcase
      end
      if (write) kind = "write";
      else kind = "read";
      if (error) kind = {kind, " with PSLVERR"};
      if (known && prdata !== expected && core_edges != start_edges)
        return $sformatf("%s of %03h leaves %0h on apb_prdata, expected %0h, the value before the core reset that cut it",
                         kind, address, prdata, expected);
      if (known && prdata !== expected)
        return $sformatf("%s of %03h leaves %0h on apb_prdata, expected %0h", kind, address, prdata,
                         expected);
      return "";
    endfunction
  endclass

endpackage
