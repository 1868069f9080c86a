// ============================================================================
// evf_station.sv
// Two-entry elastic buffer with registered ready
// ============================================================================
module evf_station #(
  parameter int W = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data,
  output logic         busy
);

  logic         skid_valid;
  logic [W-1:0] skid_data;
  logic         ready_q;
  logic         accept;
  logic         out_free;
  logic         load_out;
  logic         load_skid;
  logic         skid_valid_next;
  logic         out_valid_next;
  logic         out_clock;
  logic         skid_clock;

  assign accept   = in_valid & ready_q;
  assign out_free = out_ready | ~out_valid;
  assign load_out  = out_free & (skid_valid | accept);
  assign load_skid = accept & ~out_free;

  always_comb begin
    skid_valid_next = skid_valid;
    out_valid_next  = out_valid;
    if (out_free) begin
      out_valid_next  = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------
  evf_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  evf_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (load_skid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  assign in_ready = ready_q;
  assign busy     = out_valid | skid_valid;

endmodule
