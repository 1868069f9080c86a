// ============================================================================
// evf_apb.sv
// APB registers, core handshake and table-load issue
// ============================================================================
module evf_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic [31:0] time_now,
  input  logic        overflow,
  input  logic        link_lost,
  input  logic        link_up,
  input  logic        quiet,
  input  logic [31:0] late_count,
  input  logic [31:0] drop_count,
  input  logic [31:0] misroute_count,
  output logic [3:0]  slice_id,
  output logic        tl_valid,
  output logic [2:0]  tl_evaluator,
  output logic        tl_table,
  output logic [7:0]  tl_addr,
  output logic [63:0] tl_data,
  input  logic        tl_done,
  output logic        tl_busy
);

  // Gate-level runs start from random state before the reset has acted, and
  // a reset pipeline that starts as 1 then 0 gives one cycle of reset and
  // then one out of it. The assertions therefore arm only after 16 reset
  // cycles in a row, with a pattern that only the reset writes.
  logic [15:0] check_run;
  logic [15:0] check_armed;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      check_run <= {check_run[14:0], 1'b1};
      if (&check_run) begin
        check_armed <= evf_pkg::CHECK_ARMED;
      end
    end else begin
      check_run <= '0;
    end
  end

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_SLICE     = 12'h004;
  localparam logic [11:0] ADDR_TIME      = 12'h008;
  localparam logic [11:0] ADDR_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_LATE      = 12'h010;
  localparam logic [11:0] ADDR_DROP      = 12'h014;
  localparam logic [11:0] ADDR_MISROUTE  = 12'h018;
  localparam logic [11:0] ADDR_TBL_ADDR  = 12'h020;
  localparam logic [11:0] ADDR_TBL_DATA0 = 12'h024;
  localparam logic [11:0] ADDR_TBL_DATA1 = 12'h028;
  localparam logic [11:0] ADDR_TBL_LOAD  = 12'h02C;

  localparam logic [31:0] ID_VALUE       = 32'h4556_4631;

  localparam logic [2:0]  OP_SLICE       = 3'd0;
  localparam logic [2:0]  OP_TIME        = 3'd1;
  localparam logic [2:0]  OP_STATUS      = 3'd2;
  localparam logic [2:0]  OP_LATE        = 3'd3;
  localparam logic [2:0]  OP_DROP        = 3'd4;
  localparam logic [2:0]  OP_MISROUTE    = 3'd5;
  localparam logic [2:0]  OP_LOAD        = 3'd6;

  localparam logic [1:0]  CORE_IDLE      = 2'd0;
  localparam logic [1:0]  CORE_LOAD      = 2'd1;
  localparam logic [1:0]  CORE_DONE      = 2'd2;

  // APB side
  logic        access_start;
  logic        decode_core;
  logic [2:0]  decode_op;
  logic [31:0] decode_data;
  logic        load_rejected;
  logic        active;
  logic        request;
  logic        acknowledge;
  logic        core_ready;
  logic        ready_seen;
  logic        complete;
  logic        prdata_load;
  logic [31:0] prdata_next;
  logic        prdata_clock;
  logic [7:0]  tbl_addr;
  logic [2:0]  tbl_evaluator;
  logic        tbl_table;
  logic [31:0] tbl_data0;
  logic [31:0] tbl_data1;
  logic        data0_clock;
  logic        data1_clock;
  logic [2:0]  op_code;
  logic        op_write;
  logic [3:0]  op_wdata;

  // Core side
  logic        request_core;
  logic        ready_seen_core;
  logic        ready_core;
  logic        acknowledge_core;
  logic [1:0]  core_state;
  logic        start;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_clock;
  logic        issue_clock;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  // A write to a read-only core register is answered at once and has no effect.
  // An access starts in its setup phase and is answered from a register, so
  // pclk-domain registers take no wait state. An access whose setup phase fell
  // in the last cycles of the APB reset starts from its access phase instead,
  // so that it is still answered.
  assign access_start = apb_psel & ~active & ~apb_pready;

  always_comb begin
    decode_core = 1'b0;
    decode_op   = OP_SLICE;
    decode_data = '0;
    case (apb_paddr)
      ADDR_ID: begin
        decode_data = ID_VALUE;
      end
      ADDR_SLICE: begin
        decode_core = 1'b1;
        decode_op   = OP_SLICE;
      end
      ADDR_TIME: begin
        decode_core = ~apb_pwrite;
        decode_op   = OP_TIME;
      end
      ADDR_STATUS: begin
        decode_core = ~apb_pwrite;
        decode_op   = OP_STATUS;
      end
      ADDR_LATE: begin
        decode_core = ~apb_pwrite;
        decode_op   = OP_LATE;
      end
      ADDR_DROP: begin
        decode_core = ~apb_pwrite;
        decode_op   = OP_DROP;
      end
      ADDR_MISROUTE: begin
        decode_core = ~apb_pwrite;
        decode_op   = OP_MISROUTE;
      end
      ADDR_TBL_ADDR: begin
        decode_data = {19'd0, tbl_table, 1'b0, tbl_evaluator, tbl_addr};
      end
      ADDR_TBL_DATA0: begin
        decode_data = tbl_data0;
      end
      ADDR_TBL_DATA1: begin
        decode_data = tbl_data1;
      end
      ADDR_TBL_LOAD: begin
        decode_core = apb_pwrite;
        decode_op   = OP_LOAD;
      end
      default: begin
        decode_data = '0;
      end
    endcase
  end

  assign load_rejected = (apb_paddr == ADDR_TBL_LOAD)
                       & tbl_table
                       & ((tbl_data0[31:24] == '0) | (tbl_data1[31:24] == '0));

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      tbl_addr      <= '0;
      tbl_evaluator <= '0;
      tbl_table     <= 1'b0;
    end else if (access_start && apb_pwrite && (apb_paddr == ADDR_TBL_ADDR)) begin
      tbl_addr      <= apb_pwdata[7:0];
      tbl_evaluator <= apb_pwdata[10:8];
      tbl_table     <= apb_pwdata[12];
    end
  end

  evf_clock_gate u_data0_gate (
    .clk     (pclk),
    .en      (access_start & apb_pwrite & (apb_paddr == ADDR_TBL_DATA0)),
    .rst_n   (presetn),
    .scan_en (scan_en),
    .gclk    (data0_clock)
  );

  evf_clock_gate u_data1_gate (
    .clk     (pclk),
    .en      (access_start & apb_pwrite & (apb_paddr == ADDR_TBL_DATA1)),
    .rst_n   (presetn),
    .scan_en (scan_en),
    .gclk    (data1_clock)
  );

  always_ff @(posedge data0_clock) begin
    if (!presetn) begin
      tbl_data0 <= '0;
    end else begin
      tbl_data0 <= apb_pwdata;
    end
  end

  always_ff @(posedge data1_clock) begin
    if (!presetn) begin
      tbl_data1 <= '0;
    end else begin
      tbl_data1 <= apb_pwdata;
    end
  end

  // Held from the start of the access until the next one, so stable while the
  // request is up. No reset, because an APB reset alone must not change them
  // under a request that the core may still be serving.
  always_ff @(posedge pclk) begin
    if (presetn && access_start && decode_core) begin
      op_code  <= decode_op;
      op_write <= apb_pwrite;
      op_wdata <= apb_pwdata[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // APB response and request
  // ---------------------------------------------------------------------------
  // A new request waits until the acknowledge of the last one has fallen. An
  // access ends with an error as soon as the core is seen in reset, which also
  // covers a core reset that arrives after the request was raised.
  assign complete = active & request & acknowledge;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      active      <= 1'b0;
      request     <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (access_start && decode_core) begin
        if (!core_ready || load_rejected) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          active <= 1'b1;
        end
      end else if (access_start) begin
        apb_pready <= 1'b1;
      end else if (active) begin
        if (!core_ready) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          active      <= 1'b0;
          request     <= 1'b0;
        end else if (complete) begin
          apb_pready <= 1'b1;
          active     <= 1'b0;
          request    <= 1'b0;
        end else if (!request && !acknowledge) begin
          request <= 1'b1;
        end
      end
    end
  end

  assign prdata_load = access_start | complete;
  assign prdata_next = active ? read_data : decode_data;

  evf_clock_gate u_prdata_gate (
    .clk     (pclk),
    .en      (prdata_load),
    .rst_n   (presetn),
    .scan_en (scan_en),
    .gclk    (prdata_clock)
  );

  always_ff @(posedge prdata_clock) begin
    if (!presetn) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= prdata_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  // No core reset on the request: a synchronizer cleared by the core reset
  // shows the request low after the reset, while the request of a cut access
  // may still be up.
  evf_sync #(
    .W (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  evf_sync #(
    .W (1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge_core),
    .q     (acknowledge)
  );

  // No APB reset: the bridge must see a ready core in the first cycle after
  // presetn rises, so this synchronizer follows the core's level through an
  // APB reset alone
  evf_sync #(
    .W (1)
  ) u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ready_core),
    .q     (core_ready)
  );

  // The ready level that the response logic used at each edge, returned to
  // the core. It changes only at edges at which the bridge may raise or drop
  // the request, so the core never takes it as low while a request raised on
  // the old level is still on its way. No reset, so that it always holds the
  // level that the bridge acted on.
  always_ff @(posedge pclk) begin
    ready_seen <= core_ready;
  end

  evf_sync #(
    .W (1)
  ) u_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ready_seen),
    .q     (ready_seen_core)
  );

  // ---------------------------------------------------------------------------
  // Core registers
  // ---------------------------------------------------------------------------
  // A core reset can be shorter than one pclk cycle, so the ready level stays
  // low after it until the bridge has seen it low and the request has fallen.
  // The bridge then has ended any access that the reset cut, and a raised
  // request is a new one.
  assign start = (core_state == CORE_IDLE) & ready_core & request_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_core       <= 1'b0;
      acknowledge_core <= 1'b0;
      core_state       <= CORE_IDLE;
      slice_id         <= '0;
      tl_valid         <= 1'b0;
    end else begin
      tl_valid <= 1'b0;
      if (!request_core && !ready_seen_core) begin
        ready_core <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (start) begin
            if (op_code == OP_LOAD) begin
              tl_valid   <= 1'b1;
              core_state <= CORE_LOAD;
            end else begin
              if (op_write && (op_code == OP_SLICE)) begin
                slice_id <= op_wdata;
              end
              acknowledge_core <= 1'b1;
              core_state       <= CORE_DONE;
            end
          end
        end
        CORE_LOAD: begin
          if (tl_done) begin
            acknowledge_core <= 1'b1;
            core_state       <= CORE_DONE;
          end
        end
        default: begin
          if (!request_core) begin
            acknowledge_core <= 1'b0;
            core_state       <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    case (op_code)
      OP_SLICE:    read_value = {28'd0, slice_id};
      OP_TIME:     read_value = time_now;
      OP_STATUS:   read_value = {28'd0, quiet, link_up, link_lost, overflow};
      OP_LATE:     read_value = late_count;
      OP_DROP:     read_value = drop_count;
      OP_MISROUTE: read_value = misroute_count;
      default:     read_value = '0;
    endcase
  end

  // The read register has no reset, and its gate stays shut in a core reset,
  // so an answer that the core gave before the reset reaches the bridge as
  // given.
  evf_clock_gate u_read_gate (
    .clk     (clk),
    .en      (start),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

  // ---------------------------------------------------------------------------
  // Table-load issue
  // ---------------------------------------------------------------------------
  evf_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (start & (op_code == OP_LOAD)),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    tl_evaluator <= tbl_evaluator;
    tl_table     <= tbl_table;
    tl_addr      <= tbl_addr;
    tl_data      <= {tbl_data1, tbl_data0};
  end

  assign tl_busy = core_state == CORE_LOAD;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always @(posedge pclk) begin
    if (presetn && check_armed == evf_pkg::CHECK_ARMED) begin
      access_held : assert (!active || (apb_psel && apb_penable));
    end
  end

endmodule
