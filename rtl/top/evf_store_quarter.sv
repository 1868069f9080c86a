// ============================================================================
// evf_store_quarter.sv
// Free bitmap and allocation candidate of 128 entries
// ============================================================================
module evf_store_quarter (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         take,
  input  logic         release_valid,
  input  logic [6:0]   release_index,
  output logic         cand_valid,
  output logic [6:0]   cand_index,
  output logic [127:0] free_map
);

  // The quarter leaves reset one cycle after the core, as the rest of the
  // store does, from a flop of its own: one flop for the whole store's
  // synchronous resets spread over the north region and missed setup.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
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
        check_armed <= evf_pkg::CHECK_ARMED;
      end
    end else begin
      check_run <= '0;
    end
  end

  // A new candidate is searched in the bitmap minus the current candidate,
  // so the search never waits for the grant of the same cycle. A taken
  // entry leaves the bitmap one cycle later, to keep the take off the
  // 128-bit update, and the search skips it in that cycle. An entry
  // released in a cycle becomes a candidate one cycle later.

  localparam int ENTRIES = 128;

  function automatic logic [7:0] find_first(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0]      valid;
    logic [ENTRIES-1:0][6:0] index;
    valid = bits;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (ENTRIES >> (level + 1)); i++) begin
        index[i] = valid[2*i] ? index[2*i] : (index[2*i+1] | 7'(1 << level));
        valid[i] = valid[2*i] | valid[2*i+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  logic [ENTRIES-1:0] cand_mask;
  logic [ENTRIES-1:0] taken_mask;
  logic               taken_valid;
  logic [6:0]         taken_index;
  logic [ENTRIES-1:0] released_mask;
  logic [7:0]         search;
  logic               replace;

  // ---------------------------------------------------------------------------
  // Candidate search
  // ---------------------------------------------------------------------------
  assign cand_mask     = ENTRIES'(cand_valid) << cand_index;
  assign taken_mask    = ENTRIES'(taken_valid) << taken_index;
  assign released_mask = ENTRIES'(release_valid) << release_index;
  assign search        = find_first(free_map & ~cand_mask & ~taken_mask);
  assign replace       = take | ~cand_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (replace) begin
      cand_valid <= search[7];
    end
  end

  // Reset so that the candidate mask is known while no candidate is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_index <= '0;
    end else if (replace) begin
      cand_index <= search[6:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Bitmap
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_index <= '0;
    end else begin
      taken_valid <= take;
      taken_index <= cand_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~taken_mask) | released_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && check_armed == evf_pkg::CHECK_ARMED) begin
      assert (!take || (cand_valid && (free_map & cand_mask & ~taken_mask) != '0));
      assert (!cand_valid || (free_map & cand_mask & ~taken_mask) != '0);
      assert (!release_valid || (free_map & released_mask) == '0);
      assert (!release_valid || !taken_valid || release_index != taken_index);
    end
  end

endmodule
