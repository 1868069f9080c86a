// ============================================================================
// evf_xbar_queue.sv
// Crossbar input queue with registered ready
// ============================================================================
module evf_xbar_queue
  import evf_pkg::*;
#(
  parameter int QDEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [FLIT_W-1:0]    in_data,
  output logic [NUM_PORTS-1:0] request,
  input  logic                 grant,
  output logic [FLIT_W-1:0]    read_data,
  output logic                 busy
);

  // Pointers are one-hot, so entry selects need no decoder
  logic [QDEPTH-1:0]                    entry_valid;
  logic [QDEPTH-1:0]                    write_pointer;
  logic [QDEPTH-1:0]                    read_pointer;
  logic [QDEPTH-1:0]                    granted_pointer;
  logic [QDEPTH-1:0][FLIT_W-1:0]        entry_data;
  logic [QDEPTH-1:0][NUM_PORTS-1:0]     entry_request;
  logic [QDEPTH-1:0]                    entry_valid_next;
  logic [QDEPTH-1:0]                    entry_clock;
  logic [NUM_PORTS-1:0]                 port_request;
  logic [PORT_W-1:0]                    port;
  logic                                 ready_q;
  logic                                 write;

  assign write = in_valid & ready_q;

  // ---------------------------------------------------------------------------
  // Output port decode
  // ---------------------------------------------------------------------------
  // Port values 10 to 15 are never produced, and go to the store.
  assign port = in_data[FL_PORT_LSB +: PORT_W];

  always_comb begin
    port_request = '0;
    if (port >= PORT_W'(PORT_STORE)) begin
      port_request[PORT_STORE] = 1'b1;
    end else begin
      port_request[port] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < QDEPTH; e++) begin : g_entry
    evf_clock_gate u_gate (
      .clk     (clk),
      .en      (write & write_pointer[e]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    logic [FLIT_W-1:0]    data_q;
    logic [NUM_PORTS-1:0] request_q;

    always_ff @(posedge entry_clock[e]) begin
      data_q    <= in_data;
      request_q <= port_request;
    end

    assign entry_data[e]    = data_q;
    assign entry_request[e] = request_q;
  end

  // ---------------------------------------------------------------------------
  // Head request
  // ---------------------------------------------------------------------------
  always_comb begin
    request = '0;
    for (int e = 0; e < QDEPTH; e++) begin
      if (read_pointer[e] && entry_valid[e]) begin
        request = request | entry_request[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Granted entry read
  // ---------------------------------------------------------------------------
  // The flit leaves one edge after its grant. Its entry counts as free from
  // the grant on, and a new write into it lands on the same edge as the read.
  always_comb begin
    read_data = '0;
    for (int e = 0; e < QDEPTH; e++) begin
      if (granted_pointer[e]) begin
        read_data = read_data | entry_data[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy and pointers
  // ---------------------------------------------------------------------------
  always_comb begin
    entry_valid_next = entry_valid;
    if (write) begin
      entry_valid_next = entry_valid_next | write_pointer;
    end
    if (grant) begin
      entry_valid_next = entry_valid_next & ~read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      write_pointer   <= QDEPTH'(1);
      read_pointer    <= QDEPTH'(1);
      granted_pointer <= QDEPTH'(1);
      ready_q         <= 1'b0;
    end else begin
      entry_valid     <= entry_valid_next;
      granted_pointer <= read_pointer;
      ready_q         <= ~&entry_valid_next;
      if (write) begin
        write_pointer <= {write_pointer[QDEPTH-2:0], write_pointer[QDEPTH-1]};
      end
      if (grant) begin
        read_pointer <= {read_pointer[QDEPTH-2:0], read_pointer[QDEPTH-1]};
      end
    end
  end

  assign in_ready = ready_q;
  assign busy     = |entry_valid;

endmodule
