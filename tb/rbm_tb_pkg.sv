// ============================================================================
// rbm_tb_pkg.sv : testbench controls read by the SRAM model
// ============================================================================

package rbm_tb_pkg;

  // --------------------------------------------------------------------------
  // Free-list error injection
  // --------------------------------------------------------------------------
  // The bench raises ecc_request after setting the other three. The free-list
  // model of bank ecc_bank then stores its next ecc_writes words with the bits
  // of ecc_mask inverted, so the error shows when the bank fills them back.
  int unsigned ecc_request = 0;
  int          ecc_bank    = -1;
  int          ecc_writes  = 0;
  logic [63:0] ecc_mask    = '0;

endpackage
