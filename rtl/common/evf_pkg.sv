// ============================================================================
// evf_pkg.sv
// Field positions and sizes of the event fabric
// ============================================================================
package evf_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int FLIT_W       = 64;
  localparam int TIME_W       = 32;
  localparam int NUM_PORTS    = 10;
  localparam int NUM_WHEELS   = 8;
  localparam int NUM_TILES    = 4;
  localparam int WHEEL_SLOTS  = 32;
  localparam int SLOT_EVENTS  = 8;
  localparam int FAR_OFFSET   = 32;
  localparam int STORE_DEPTH  = 512;
  localparam int LINK_CREDITS = 8;

  // ---------------------------------------------------------------------------
  // Crossbar port numbers
  // ---------------------------------------------------------------------------
  localparam int PORT_LINK    = 8;
  localparam int PORT_STORE   = 9;

  // ---------------------------------------------------------------------------
  // Evaluator event
  // ---------------------------------------------------------------------------
  localparam int EV_TIME_LSB  = 32;
  localparam int EV_VALUE_LSB = 30;
  localparam int EV_NET_LSB   = 0;
  localparam int EV_NET_W     = 30;
  localparam int EV_INDEX_W   = 9;

  // ---------------------------------------------------------------------------
  // Fabric flit
  // ---------------------------------------------------------------------------
  localparam int FL_TIME_LSB  = 32;
  localparam int FL_VALUE_LSB = 30;
  localparam int FL_SLICE_LSB = 26;
  localparam int FL_WHEEL_LSB = 23;
  localparam int FL_GATE_LSB  = 8;
  localparam int FL_PIN_LSB   = 6;
  localparam int FL_PORT_LSB  = 2;
  localparam int FL_REINJ_BIT = 1;
  localparam int FL_MARK_BIT  = 0;

  localparam int VALUE_W      = 2;
  localparam int SLICE_W      = 4;
  localparam int WHEEL_W      = 3;
  localparam int GATE_W       = 15;
  localparam int PIN_W        = 2;
  localparam int PORT_W       = 4;

  // ---------------------------------------------------------------------------
  // Fanout entry, two per fanout-list word
  // ---------------------------------------------------------------------------
  localparam int FO_ENTRY_W   = 32;
  localparam int FO_DELAY_LSB = 24;
  localparam int FO_DELAY_W   = 8;
  localparam int FO_SLICE_LSB = 20;
  localparam int FO_WHEEL_LSB = 17;
  localparam int FO_GATE_LSB  = 2;
  localparam int FO_PIN_LSB   = 0;

  // ---------------------------------------------------------------------------
  // Net-index entry, two per net-index word
  // ---------------------------------------------------------------------------
  localparam int NI_ENTRY_W   = 17;
  localparam int NI_BASE_LSB  = 8;
  localparam int NI_BASE_W    = 9;
  localparam int NI_COUNT_LSB = 0;
  localparam int NI_COUNT_W   = 8;

  // ---------------------------------------------------------------------------
  // Assertion arming
  // ---------------------------------------------------------------------------
  // Pattern that only a reset writes into an assertion's arming register
  localparam logic [15:0] CHECK_ARMED = 16'hA5C3;

  // ---------------------------------------------------------------------------
  // Time offsets
  // ---------------------------------------------------------------------------
  // An offset of 2^31 or more from the current time lies behind it.
  function automatic logic offset_behind(input logic [TIME_W-1:0] offset);
    return offset[TIME_W-1];
  endfunction

  function automatic logic offset_far(input logic [TIME_W-1:0] offset);
    return !offset[TIME_W-1] && (offset[TIME_W-2:5] != '0);
  endfunction

endpackage
