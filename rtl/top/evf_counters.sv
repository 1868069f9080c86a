// ============================================================================
// evf_counters.sv
// Saturating late, drop and misroute event counters
// ============================================================================
module evf_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] late,
  input  logic        drop,
  input  logic        misroute,
  output logic [31:0] late_count,
  output logic [31:0] drop_count,
  output logic [31:0] misroute_count
);

  logic [12:0] late_q;
  logic [3:0]  late_sum;
  logic        late_full;
  logic        late_clock;
  logic        drop_clock;
  logic        misroute_clock;

  // ---------------------------------------------------------------------------
  // Late pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_q   <= '0;
      late_sum <= '0;
    end else begin
      late_q   <= late;
      late_sum <= 4'($countones(late_q));
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // At most thirteen late flits a cycle (eight wheels and five store
  // writers), so only a count whose upper bits are all ones can pass the top.
  // The test stays off the carry chain.
  assign late_full = (&late_count[31:4])
                   & ((5'(late_count[3:0]) + 5'(late_sum)) > 5'd15);

  evf_clock_gate u_late_gate (
    .clk     (clk),
    .en      (late_sum != '0),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (late_clock)
  );

  evf_clock_gate u_drop_gate (
    .clk     (clk),
    .en      (drop),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (drop_clock)
  );

  evf_clock_gate u_misroute_gate (
    .clk     (clk),
    .en      (misroute),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (misroute_clock)
  );

  always_ff @(posedge late_clock) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (late_full) begin
      late_count <= '1;
    end else begin
      late_count <= late_count + {28'd0, late_sum};
    end
  end

  always_ff @(posedge drop_clock) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_count != '1) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge misroute_clock) begin
    if (!rst_n) begin
      misroute_count <= '0;
    end else if (misroute_count != '1) begin
      misroute_count <= misroute_count + 32'd1;
    end
  end

endmodule
