// ============================================================================
// evf_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps
module evf_xcheck_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [7:0]  in_valid = '0;
  logic [7:0]  out_ready = '1;
  logic [7:0]  idle = '1;
  wire  [7:0]  in_ready;
  wire  [7:0]  out_valid;
  wire  [24:0] scan_out;
  wire  [31:0] time_now;
  wire         xs_tx_valid;
  wire         xs_rx_credit;
  wire         xs_rx_up;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  integer      cycle = 0;
  integer      errors = 0;

  always #0.4445 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Slice with idle evaluators, link and APB
  // ---------------------------------------------------------------------------
  evf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .scan_in       (25'b0),
    .scan_out      (scan_out),
    .ev0_in_valid  (in_valid[0]), .ev0_in_ready (in_ready[0]), .ev0_in_data (64'b0),
    .ev0_out_valid (out_valid[0]), .ev0_out_ready (out_ready[0]), .ev0_out_data (), .ev0_idle (idle[0]),
    .ev1_in_valid  (in_valid[1]), .ev1_in_ready (in_ready[1]), .ev1_in_data (64'b0),
    .ev1_out_valid (out_valid[1]), .ev1_out_ready (out_ready[1]), .ev1_out_data (), .ev1_idle (idle[1]),
    .ev2_in_valid  (in_valid[2]), .ev2_in_ready (in_ready[2]), .ev2_in_data (64'b0),
    .ev2_out_valid (out_valid[2]), .ev2_out_ready (out_ready[2]), .ev2_out_data (), .ev2_idle (idle[2]),
    .ev3_in_valid  (in_valid[3]), .ev3_in_ready (in_ready[3]), .ev3_in_data (64'b0),
    .ev3_out_valid (out_valid[3]), .ev3_out_ready (out_ready[3]), .ev3_out_data (), .ev3_idle (idle[3]),
    .ev4_in_valid  (in_valid[4]), .ev4_in_ready (in_ready[4]), .ev4_in_data (64'b0),
    .ev4_out_valid (out_valid[4]), .ev4_out_ready (out_ready[4]), .ev4_out_data (), .ev4_idle (idle[4]),
    .ev5_in_valid  (in_valid[5]), .ev5_in_ready (in_ready[5]), .ev5_in_data (64'b0),
    .ev5_out_valid (out_valid[5]), .ev5_out_ready (out_ready[5]), .ev5_out_data (), .ev5_idle (idle[5]),
    .ev6_in_valid  (in_valid[6]), .ev6_in_ready (in_ready[6]), .ev6_in_data (64'b0),
    .ev6_out_valid (out_valid[6]), .ev6_out_ready (out_ready[6]), .ev6_out_data (), .ev6_idle (idle[6]),
    .ev7_in_valid  (in_valid[7]), .ev7_in_ready (in_ready[7]), .ev7_in_data (64'b0),
    .ev7_out_valid (out_valid[7]), .ev7_out_ready (out_ready[7]), .ev7_out_data (), .ev7_idle (idle[7]),
    .time_now      (time_now),
    .xs_tx_valid   (xs_tx_valid),
    .xs_tx_data    (),
    .xs_tx_credit  (1'b0),
    .xs_tx_up      (1'b1),
    .xs_rx_valid   (1'b0),
    .xs_rx_data    (64'b0),
    .xs_rx_credit  (xs_rx_credit),
    .xs_rx_up      (xs_rx_up),
    .xs_safe_time  (32'h4000_0000),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'b0),
    .apb_pwdata    (32'b0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Checks after both resets have had time to act
  // ---------------------------------------------------------------------------
  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("XCHECK unknown %s = %b at cycle %0d", name, value, cycle);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 40) begin
      check("evK_in_ready", {56'b0, in_ready});
      check("evK_out_valid", {56'b0, out_valid});
      check("time_now", {32'b0, time_now});
      check("xs_tx_valid", {63'b0, xs_tx_valid});
      check("xs_rx_credit", {63'b0, xs_rx_credit});
      check("xs_rx_up", {63'b0, xs_rx_up});
      check("apb_pready", {63'b0, apb_pready});
      check("apb_pslverr", {63'b0, apb_pslverr});
      check("scan_out", {39'b0, scan_out});
    end
  end

  initial begin
    // Reset held for 8 cycles of each clock, outputs judged from core cycle 40
    #80;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (400) @(posedge clk);
    if (errors == 0) begin
      $display("XCHECK PASS: no unknown control output over %0d cycles after reset", cycle - 40);
    end else begin
      $display("XCHECK FAIL: %0d unknown control output samples", errors);
    end
    $finish;
  end

endmodule
