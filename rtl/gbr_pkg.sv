// ----------------------------------------------------------------------------
// gbr_pkg.sv    Shared widths and sideband field offsets
// ----------------------------------------------------------------------------

package gbr_pkg;

  // Common sideband fields of one read-pipeline operation
  localparam int OP_VALID      = 0;
  localparam int OP_ROW_VALID  = 1;
  localparam int OP_WEIGHT     = 2;
  localparam int OP_FIRST      = 7;
  localparam int OP_LAST       = 8;
  localparam int OP_BEAT_END   = 9;
  localparam int OP_STRIP_END  = 10;
  localparam int OP_COMMON     = 11;

  // Per-lane sideband fields, at OP_COMMON + LANE_FIELDS * lane
  localparam int LANE_ACTIVE   = 0;
  localparam int LANE_USED     = 1;
  localparam int LANE_X0       = 2;
  localparam int LANE_X1       = 17;
  localparam int LANE_FIELDS   = 32;

  localparam int EDGE_BITS     = 15;
  localparam int WEIGHT_BITS   = 5;
  localparam int COUNT_BITS    = 11;
  localparam int SUM_BITS      = 18;

  function automatic int sideband_width(input int lanes);
    return OP_COMMON + LANE_FIELDS * lanes;
  endfunction

endpackage
