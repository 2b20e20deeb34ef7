// ============================================================================
// rbm_secded_pkg.sv : Hsiao (47,40) free-list word code
// ============================================================================

package rbm_secded_pkg;

  // ------------------------------------------------------------------------
  // Word layout
  // ------------------------------------------------------------------------
  localparam int DATA_W      = 40;
  localparam int CHECK_W     = 7;
  localparam int CODE_W      = DATA_W + CHECK_W;
  localparam int CHECK_LSB   = DATA_W;

  // ------------------------------------------------------------------------
  // Parity-check columns of the data bits
  // ------------------------------------------------------------------------
  // Data bit j enters check bit i when bit i of its column,
  // COLUMNS[CHECK_W*j +: CHECK_W], is set. All 35 weight-3 columns come
  // first, then five weight-5 columns picked so that every check bit covers
  // 18 or 19 data bits. Check bit i has column 1 << i. The list runs from
  // data bit 39 down to data bit 0, in one flat vector for older simulators.
  localparam logic [DATA_W*CHECK_W-1:0] COLUMNS = {
    7'h79, 7'h3E, 7'h4F, 7'h73, 7'h7C, 7'h70, 7'h68, 7'h64,
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };

endpackage
