// ============================================================================
// evf_xbar_output.sv
// Crossbar output register with two-entry skid
// ============================================================================
module evf_xbar_output
  import evf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_data,
  output logic              available,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [FLIT_W-1:0] out_data,
  output logic              busy
);

  logic              valid_q;
  logic              skid0_valid;
  logic              skid1_valid;
  logic [FLIT_W-1:0] data_q;
  logic [FLIT_W-1:0] skid0_data;
  logic [FLIT_W-1:0] skid1_data;
  logic              out_free;
  logic              pop;
  logic              push;
  logic              load_out;
  logic              load_skid0;
  logic              load_skid1;
  logic              out_clock;
  logic              skid0_clock;
  logic              skid1_clock;

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  // A grant lands one edge after it is made, so the arbiter may grant only
  // while the three places can take it with out_ready low for both edges.
  // This keeps out_ready, which arrives late from the port, off the arbiter.
  assign out_free   = ~valid_q | out_ready;
  assign pop        = out_free & skid0_valid;
  assign push       = in_valid & ~(out_free & ~skid0_valid);
  assign load_out   = out_free & (skid0_valid | in_valid);
  assign load_skid0 = pop ? (skid1_valid | push) : (~skid0_valid & push);
  assign load_skid1 = push & (pop ? skid1_valid : skid0_valid);

  assign available  = ~skid1_valid & ~(skid0_valid & in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      if (out_free) begin
        valid_q <= skid0_valid | in_valid;
      end
      if (pop) begin
        skid0_valid <= skid1_valid | push;
        skid1_valid <= skid1_valid & push;
      end else begin
        skid0_valid <= skid0_valid | push;
        skid1_valid <= skid1_valid | (skid0_valid & push);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  evf_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  evf_clock_gate u_skid0_gate (
    .clk     (clk),
    .en      (load_skid0),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (skid0_clock)
  );

  evf_clock_gate u_skid1_gate (
    .clk     (clk),
    .en      (load_skid1),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (skid1_clock)
  );

  always_ff @(posedge out_clock) begin
    data_q <= skid0_valid ? skid0_data : in_data;
  end

  always_ff @(posedge skid0_clock) begin
    skid0_data <= skid1_valid ? skid1_data : in_data;
  end

  always_ff @(posedge skid1_clock) begin
    skid1_data <= in_data;
  end

  assign out_valid = valid_q;
  assign out_data  = data_q;
  assign busy      = valid_q | skid0_valid;

endmodule
