// ============================================================================
// rbm_pkg.sv : Ceyhan-RBM sizes and field layouts
// ============================================================================

package rbm_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int BANKS            = 4;
  localparam int SLOTS_PER_BANK   = 768;
  localparam int ROWS_PER_BANK    = 256;
  localparam int POOL_SLOTS       = BANKS * SLOTS_PER_BANK;
  localparam int SOURCES          = 1024;
  localparam int CLASSES          = 8;
  localparam int RETRY_GRANTS     = 16;
  localparam int RELEASE_DEPTH    = 8;
  localparam int SCAN_CHAINS      = 16;

  // ------------------------------------------------------------------------
  // Widths
  // ------------------------------------------------------------------------
  localparam int SOURCE_W         = 10;
  localparam int SEQ_W            = 26;
  localparam int CLASS_W          = 3;
  localparam int LENGTH_W         = 14;
  localparam int QUEUE_W          = 11;
  localparam int HEADER_W         = 64;
  localparam int LOCAL_SLOT_W     = 10;
  localparam int SLOT_W           = 12;
  localparam int COUNT_W          = 12;
  localparam int GRANT_W          = 40;
  localparam int RECORD_W         = 48;
  localparam int RETRY_W          = 48;
  localparam int POOL_W           = 12;

  // ------------------------------------------------------------------------
  // Request header
  // ------------------------------------------------------------------------
  localparam int HDR_SOURCE_LSB   = 0;
  localparam int HDR_SEQ_LSB      = 10;
  localparam int HDR_CLASS_LSB    = 36;
  localparam int HDR_LENGTH_LSB   = 39;
  localparam int HDR_QUEUE_LSB    = 53;

  // ------------------------------------------------------------------------
  // Grant word
  // ------------------------------------------------------------------------
  localparam int GNT_STATUS_LSB   = 0;
  localparam int GNT_SLOT_LSB     = 2;
  localparam int GNT_SEQ_LSB      = 14;

  localparam logic [1:0] STATUS_GRANTED = 2'b01;
  localparam logic [1:0] STATUS_NACKED  = 2'b10;

  localparam logic [2:0] NACK_FLAGGED   = 3'd1;
  localparam logic [2:0] NACK_QUOTA     = 3'd2;
  localparam logic [2:0] NACK_POOL      = 3'd3;
  localparam logic [2:0] NACK_NO_BANK   = 3'd4;

  // ------------------------------------------------------------------------
  // Release record and retry grant
  // ------------------------------------------------------------------------
  localparam int REL_SLOT_LSB     = 0;
  localparam int REL_SOURCE_LSB   = 12;
  localparam int REL_SEQ_LSB      = 22;

  localparam int RTY_SOURCE_LSB   = 0;
  localparam int RTY_SEQ_LSB      = 10;
  localparam int RTY_COUNT_LSB    = 36;

  // ------------------------------------------------------------------------
  // Register map (byte addresses)
  // ------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_POOL_WM       = 12'h010;
  localparam logic [11:0] REG_BANK_WM       = 12'h014;
  localparam logic [11:0] REG_RETRY_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_POOL_FREE     = 12'h01C;
  localparam logic [11:0] REG_QUOTA         = 12'h020;
  localparam logic [11:0] REG_IN_USE        = 12'h040;
  localparam logic [11:0] REG_RESERVED      = 12'h060;
  localparam logic [11:0] REG_COUNTERS      = 12'h080;

  localparam logic [31:0] BLOCK_ID          = 32'h5242_4D01;
  localparam int          COUNTERS          = 14;

  localparam logic [11:0] POOL_WM_RESET     = 12'd64;
  localparam logic [9:0]  BANK_WM_RESET     = 10'd16;
  localparam logic [15:0] RETRY_TIMEOUT_RESET = 16'd1024;
  localparam logic [11:0] QUOTA_RESET       = 12'd3072;
  localparam logic [9:0]  BANK_WM_FLOOR     = 10'd8;

endpackage
