// ============================================================================
// rbm_tb_pkg.sv : testbench controls read by the SRAM model
// ============================================================================

package rbm_tb_pkg;

  // --------------------------------------------------------------------------
  // Free-list error injection
  // --------------------------------------------------------------------------
  // The bench fills ecc_masks and ecc_mask_count for each bank, then raises
  // ecc_request. From then on the free-list model of bank b stores its next
  // ecc_mask_count[b] words with the bits of ecc_masks[b][0], [1] and so on
  // inverted, so each error shows when the bank fills that word back.
  localparam int ECC_MASKS_MAX = 512;

  int unsigned ecc_request = 0;
  int          ecc_mask_count [4];
  logic [63:0] ecc_masks      [4][ECC_MASKS_MAX];

endpackage
