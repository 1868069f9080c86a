// ============================================================================
// evf_reset_probe_tb.sv
// Core reset while a released event waits
// ============================================================================
`timescale 1ns/1ps
module evf_reset_probe_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        ev3_in_valid = 1'b0;
  logic [63:0] ev3_in_data = '0;
  logic        ev3_out_ready = 1'b0;
  logic [7:0]  idle = '1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [7:0]  in_ready;
  wire  [7:0]  out_valid;
  wire  [63:0] ev3_out_data;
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

  localparam logic [11:0] REG_TBL_ADDR  = 12'h020;
  localparam logic [11:0] REG_TBL_DATA0 = 12'h024;
  localparam logic [11:0] REG_TBL_DATA1 = 12'h028;
  localparam logic [11:0] REG_TBL_LOAD  = 12'h02C;

  // Net 0 of evaluator 3 has one fanout entry: delay 5, slice 0, wheel 3,
  // gate 0x12, pin 1. The unused entry of the word needs a legal delay.
  localparam logic [31:0] NET_WORD    = 32'h0000_0001;
  localparam logic [31:0] FANOUT_WORD = {8'd5, 4'd0, 3'd3, 15'h12, 2'd1};
  localparam logic [31:0] FANOUT_PAD  = 32'h0100_0000;
  localparam logic [31:0] EVENT_TIME  = 32'd5;

  always #0.4445 clk = ~clk;
  always #5.0 pclk = ~pclk;

  evf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .scan_in       (25'b0),
    .scan_out      (scan_out),
    .ev0_in_valid  (1'b0), .ev0_in_ready (in_ready[0]), .ev0_in_data (64'b0),
    .ev0_out_valid (out_valid[0]), .ev0_out_ready (1'b1), .ev0_out_data (), .ev0_idle (idle[0]),
    .ev1_in_valid  (1'b0), .ev1_in_ready (in_ready[1]), .ev1_in_data (64'b0),
    .ev1_out_valid (out_valid[1]), .ev1_out_ready (1'b1), .ev1_out_data (), .ev1_idle (idle[1]),
    .ev2_in_valid  (1'b0), .ev2_in_ready (in_ready[2]), .ev2_in_data (64'b0),
    .ev2_out_valid (out_valid[2]), .ev2_out_ready (1'b1), .ev2_out_data (), .ev2_idle (idle[2]),
    .ev3_in_valid  (ev3_in_valid), .ev3_in_ready (in_ready[3]), .ev3_in_data (ev3_in_data),
    .ev3_out_valid (out_valid[3]), .ev3_out_ready (ev3_out_ready), .ev3_out_data (ev3_out_data),
    .ev3_idle      (idle[3]),
    .ev4_in_valid  (1'b0), .ev4_in_ready (in_ready[4]), .ev4_in_data (64'b0),
    .ev4_out_valid (out_valid[4]), .ev4_out_ready (1'b1), .ev4_out_data (), .ev4_idle (idle[4]),
    .ev5_in_valid  (1'b0), .ev5_in_ready (in_ready[5]), .ev5_in_data (64'b0),
    .ev5_out_valid (out_valid[5]), .ev5_out_ready (1'b1), .ev5_out_data (), .ev5_idle (idle[5]),
    .ev6_in_valid  (1'b0), .ev6_in_ready (in_ready[6]), .ev6_in_data (64'b0),
    .ev6_out_valid (out_valid[6]), .ev6_out_ready (1'b1), .ev6_out_data (), .ev6_idle (idle[6]),
    .ev7_in_valid  (1'b0), .ev7_in_ready (in_ready[7]), .ev7_in_data (64'b0),
    .ev7_out_valid (out_valid[7]), .ev7_out_ready (1'b1), .ev7_out_data (), .ev7_idle (idle[7]),
    .time_now      (time_now),
    .xs_tx_valid   (xs_tx_valid),
    .xs_tx_data    (),
    .xs_tx_credit  (1'b0),
    .xs_tx_up      (1'b0),
    .xs_rx_valid   (1'b0),
    .xs_rx_data    (64'b0),
    .xs_rx_credit  (xs_rx_credit),
    .xs_rx_up      (xs_rx_up),
    .xs_safe_time  (time_now + 32'h7FFF_FFFF),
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
  // APB writes
  // ---------------------------------------------------------------------------
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel   = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr  = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge pclk);
    if (apb_pslverr !== 1'b0) begin
      errors = errors + 1;
      $display("PROBE error: APB write of %03h ended with PSLVERR", address);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic table_load(input logic fanout, input logic [31:0] data0, input logic [31:0] data1);
    apb_write(REG_TBL_ADDR, {19'd0, fanout, 1'b0, 3'd3, 8'd0});
    apb_write(REG_TBL_DATA0, data0);
    apb_write(REG_TBL_DATA1, data1);
    apb_write(REG_TBL_LOAD, 32'd1);
  endtask

  // ---------------------------------------------------------------------------
  // Cycle table
  // ---------------------------------------------------------------------------
  // Each row is read just after the falling edge, once the inputs driven
  // there have settled. It shows the cycle that follows rising edge number
  // cycle.
  logic table_on = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    #0.05;
    if (table_on) begin
      $display("PROBE %4d  %b      %b         %08h  %b             %08h         %02h",
               cycle, rst_n, xs_rx_up, time_now, out_valid[3], ev3_out_data[63:32], in_ready);
      if (xs_rx_up === 1'b0 && out_valid !== 8'h00) begin
        errors = errors + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  integer wait_cycles;

  initial begin
    // Both resets, tables, one event
    #80;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    table_load(1'b0, NET_WORD, 32'd0);
    table_load(1'b1, FANOUT_WORD, FANOUT_PAD);

    // Ready rises only once evaluator 3 has lowered its idle
    @(negedge clk);
    idle[3]      = 1'b0;
    ev3_in_valid = 1'b1;
    ev3_in_data  = {32'd0, 2'd1, 21'd0, 9'd0};
    while (in_ready[3] !== 1'b1) @(negedge clk);
    @(negedge clk);
    ev3_in_valid = 1'b0;
    idle[3]      = 1'b1;

    // The released event waits, since evaluator 3 holds its ready low
    wait_cycles = 0;
    while (out_valid[3] !== 1'b1 && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (out_valid[3] !== 1'b1 || time_now !== EVENT_TIME || ev3_out_data[63:32] !== EVENT_TIME) begin
      $display("PROBE FAIL: no event of time %0d offered to evaluator 3 after %0d cycles", EVENT_TIME, wait_cycles);
      $finish;
    end
    repeat (2) @(negedge clk);

    // Core reset of exactly the shortest legal pulse
    $display("PROBE cycle rst_n  xs_rx_up  time_now  ev3_out_valid  ev3 data time  evK_in_ready");
    table_on = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    table_on = 1'b0;

    if (errors == 0) begin
      $display("PROBE PASS: no evK_out_valid high while xs_rx_up is low");
    end else begin
      $display("PROBE FAIL: %0d cycles with an evK_out_valid high while xs_rx_up is low", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("PROBE FAIL: time-out");
    $finish;
  end

endmodule
