// ============================================================================
// evf_reset_proof.sv
// Bounded check of the slice outputs around resets
// ============================================================================
module evf_reset_proof (
  input logic         clk,
  input logic         pclk,
  input logic         rst_n,
  input logic         presetn,
  input logic [7:0]   in_valid,
  input logic [7:0]   out_ready,
  input logic [7:0]   idle,
  input logic [511:0] in_data,
  input logic         xs_tx_credit,
  input logic         xs_tx_up,
  input logic         xs_rx_valid,
  input logic [63:0]  xs_rx_data,
  input logic [31:0]  xs_safe_time,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata
);

  logic [7:0]       in_ready;
  logic [7:0]       out_valid;
  logic [7:0][63:0] out_data;
  logic [24:0]      scan_out;
  logic [31:0]      time_now;
  logic             xs_tx_valid;
  logic [63:0]      xs_tx_data;
  logic             xs_rx_credit;
  logic             xs_rx_up;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;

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
    .ev0_in_data   (in_data[0 +: 64]),
    .ev0_out_valid (out_valid[0]),
    .ev0_out_ready (out_ready[0]),
    .ev0_out_data  (out_data[0]),
    .ev0_idle      (idle[0]),
    .ev1_in_valid  (in_valid[1]),
    .ev1_in_ready  (in_ready[1]),
    .ev1_in_data   (in_data[64 +: 64]),
    .ev1_out_valid (out_valid[1]),
    .ev1_out_ready (out_ready[1]),
    .ev1_out_data  (out_data[1]),
    .ev1_idle      (idle[1]),
    .ev2_in_valid  (in_valid[2]),
    .ev2_in_ready  (in_ready[2]),
    .ev2_in_data   (in_data[128 +: 64]),
    .ev2_out_valid (out_valid[2]),
    .ev2_out_ready (out_ready[2]),
    .ev2_out_data  (out_data[2]),
    .ev2_idle      (idle[2]),
    .ev3_in_valid  (in_valid[3]),
    .ev3_in_ready  (in_ready[3]),
    .ev3_in_data   (in_data[192 +: 64]),
    .ev3_out_valid (out_valid[3]),
    .ev3_out_ready (out_ready[3]),
    .ev3_out_data  (out_data[3]),
    .ev3_idle      (idle[3]),
    .ev4_in_valid  (in_valid[4]),
    .ev4_in_ready  (in_ready[4]),
    .ev4_in_data   (in_data[256 +: 64]),
    .ev4_out_valid (out_valid[4]),
    .ev4_out_ready (out_ready[4]),
    .ev4_out_data  (out_data[4]),
    .ev4_idle      (idle[4]),
    .ev5_in_valid  (in_valid[5]),
    .ev5_in_ready  (in_ready[5]),
    .ev5_in_data   (in_data[320 +: 64]),
    .ev5_out_valid (out_valid[5]),
    .ev5_out_ready (out_ready[5]),
    .ev5_out_data  (out_data[5]),
    .ev5_idle      (idle[5]),
    .ev6_in_valid  (in_valid[6]),
    .ev6_in_ready  (in_ready[6]),
    .ev6_in_data   (in_data[384 +: 64]),
    .ev6_out_valid (out_valid[6]),
    .ev6_out_ready (out_ready[6]),
    .ev6_out_data  (out_data[6]),
    .ev6_idle      (idle[6]),
    .ev7_in_valid  (in_valid[7]),
    .ev7_in_ready  (in_ready[7]),
    .ev7_in_data   (in_data[448 +: 64]),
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
  // Start with both resets applied
  // ---------------------------------------------------------------------------
  logic [3:0] edges = '0;
  logic [2:0] pclk_edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 4'd8) begin
      edges <= edges + 4'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_edges != 3'd4) begin
      pclk_edges <= pclk_edges + 3'd1;
    end
  end

  always_comb begin
    if (edges != 4'd8) begin
      assume (!rst_n);
    end
    if (pclk_edges != 3'd4) begin
      assume (!presetn);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset pulses
  // ---------------------------------------------------------------------------
  // Each reset, once sampled low by its own clock, stays low for at least
  // PULSE edges of that clock. Either may fall at any edge, alone or with the
  // other.
  localparam int PULSE = 4;

  logic [2:0] core_low = '0;
  logic [2:0] apb_low  = '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      core_low <= 3'd0;
    end else if (core_low != 3'd4) begin
      core_low <= core_low + 3'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (presetn) begin
      apb_low <= 3'd0;
    end else if (apb_low != 3'd4) begin
      apb_low <= apb_low + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (core_low != 3'd0 && core_low < 3'(PULSE)) begin
      assume (!rst_n);
    end
  end

  always @(posedge pclk) begin
    if (apb_low != 3'd0 && apb_low < 3'(PULSE)) begin
      assume (!presetn);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset history at the ports
  // ---------------------------------------------------------------------------
  // core_history[k] holds rst_n as sampled k+1 edges before the current one,
  // apb_history the same for presetn on pclk.
  logic [4:0] core_history = '0;
  logic [2:0] apb_history  = '0;
  logic       up_before    = 1'b0;
  logic       offer_before = 1'b0;

  always_ff @(posedge clk) begin
    core_history <= {core_history[3:0], rst_n};
    up_before    <= xs_rx_up;
    offer_before <= out_valid[3] && out_data[3][63:32] != '0;
  end

  always_ff @(posedge pclk) begin
    apb_history <= {apb_history[1:0], presetn};
  end

  // ---------------------------------------------------------------------------
  // Claims
  // ---------------------------------------------------------------------------
  // Every claim reads the outputs of the cycle that ends at this edge. The
  // core is in reset while xs_rx_up is 0, which the claims first tie to the
  // rst_n pulse.
  logic core_down;
  logic core_rising;

  assign core_down   = !xs_rx_up;
  assign core_rising = xs_rx_up & !up_before;

  always @(posedge clk) begin
    if (edges == 4'd8) begin
`ifdef HELD
      // Up signal, low for exactly the pulse, 5 edges behind rst_n
      assert (xs_rx_up == core_history[4]);

      // Quiet while the core is in reset
      assert (!core_down || in_ready == '0);
      assert (!core_down || !xs_tx_valid);
      assert (!core_down || !xs_rx_credit);
      assert (!core_down || time_now == '0);

      // First cycle out of reset
      assert (!core_rising || time_now == '0);
      assert (!core_rising || out_valid == '0);
      assert (!core_rising || !xs_tx_valid);
`endif
`ifdef RELEASE
      // Released events
      assert (!core_down || out_valid == '0);
`endif
`ifdef WITNESS
      // This claim must fail. Its trace offers evaluator 3 an event of a
      // time after 0 in the last cycle before xs_rx_up falls, so that task
      // release covers the cycle in which the core enters reset.
      assert (!(core_down && up_before && offer_before));
`endif
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset during a core-domain access
  // ---------------------------------------------------------------------------
  // The proof script connects these to the bridge's core reset, service
  // start and access flag. The access in progress when the core enters reset
  // is marked on clk and unmarked on pclk when it ends, by PREADY or by an
  // APB reset, so that the mark follows that access whatever the two clocks
  // do in between.
  logic bridge_rst_n;
  logic bridge_start;
  logic bridge_active;
  logic bridge_rst_before = 1'b0;
  logic cut_marked        = 1'b0;
  logic cut_ended         = 1'b0;
  logic cut;
  logic armed;

  // Both domains must have been through their first reset, which pclk may
  // not have reached when clk has
  assign armed = (edges == 4'd8) && (pclk_edges == 3'd4);
  assign cut   = cut_marked ^ cut_ended;

  always_ff @(posedge clk) begin
    bridge_rst_before <= bridge_rst_n;
    if (armed && bridge_rst_before && !bridge_rst_n && bridge_active && !cut) begin
      cut_marked <= !cut_marked;
    end
  end

  always_ff @(posedge pclk) begin
    if (cut && (apb_pready || !presetn)) begin
      cut_ended <= !cut_ended;
    end
  end

  // That access is never served by the core after the reset
  always @(posedge clk) begin
    if (armed) begin
`ifdef ACCESS
      assert (!(bridge_rst_n && bridge_start && cut));
`endif
    end
  end

  // The bridge applies its synchronized reset two pclk edges after presetn
  // is sampled low. From the edge after that, until the bridge has left
  // reset, apb_pready stays low.
  always @(posedge pclk) begin
    if (pclk_edges == 3'd4) begin
`ifdef HELD
      assert (apb_history[2] || !apb_pready);
`endif
    end
  end

endmodule
