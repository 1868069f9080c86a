// ============================================================================
// evf_store_free.sv
// Free-entry bitmaps and entry count of the store
// ============================================================================
module evf_store_free (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            core_rst_n,
  input  logic [3:0]      take,
  input  logic [1:0]      take_count,
  input  logic            release_valid,
  input  logic [8:0]      release_addr,
  output logic [3:0]      cand_valid,
  output logic [3:0][6:0] cand_index,
  output logic [9:0]      used,
  output logic            full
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

  // The 512 entries form four quarters of 128 (quarter = address [8:7]), each
  // with its own bitmap and one allocation candidate.
  logic [3:0][127:0] free_map;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    evf_store_quarter u_quarter (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .take          (take[q]),
      .release_valid (release_valid && release_addr[8:7] == 2'(q)),
      .release_index (release_addr[6:0]),
      .cand_valid    (cand_valid[q]),
      .cand_index    (cand_index[q]),
      .free_map      (free_map[q])
    );
  end

  // ---------------------------------------------------------------------------
  // Entry count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + 10'(take_count) - 10'(release_valid);
    end
  end

  assign full = used[9];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic [511:0] free_all;
  logic [9:0]   free_count;
  logic [2:0]   taken_count;

  // Entries taken in the previous cycle are still in the bitmaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count <= '0;
    end else begin
      taken_count <= 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);
    end
  end

  assign free_all = free_map;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < 512; i++) begin
      free_count = free_count + 10'(free_all[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_armed == evf_pkg::CHECK_ARMED) begin
      assert (11'(used) + 11'(free_count) == 11'd512 + 11'(taken_count));
      assert (used <= 10'd512);
      assert (take_count == 2'(take[0]) + 2'(take[1]) + 2'(take[2]) + 2'(take[3]));
    end
  end

endmodule
