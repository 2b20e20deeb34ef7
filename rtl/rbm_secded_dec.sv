// ============================================================================
// rbm_secded_dec.sv : Hsiao (47,40) decoder and corrector
// ============================================================================

module rbm_secded_dec
  import rbm_secded_pkg::*;
(
  input  logic [CODE_W-1:0]  word,
  output logic [DATA_W-1:0]  data,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [CHECK_W-1:0]                       expected;
  logic [CHECK_W-1:0]                       syndrome;
  logic [DATA_W-1:0]                        flip;
  logic                                     check_hit;

  // ------------------------------------------------------------------------
  // Syndrome
  // ------------------------------------------------------------------------
  rbm_secded_enc u_enc (
    .data  (word[DATA_W-1:0]),
    .check (expected)
  );

  assign syndrome = expected ^ word[CHECK_LSB +: CHECK_W];

  // ------------------------------------------------------------------------
  // Single-bit correction
  // ------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < DATA_W; j++) begin
      flip[j] = (syndrome == COLUMNS[CHECK_W*j +: CHECK_W]);
    end
  end

  always_comb begin
    check_hit = 1'b0;
    for (int i = 0; i < CHECK_W; i++) begin
      check_hit = check_hit | (syndrome == CHECK_W'(1 << i));
    end
  end

  assign data = word[DATA_W-1:0] ^ flip;

  // Every odd syndrome that names no column (weight 5 unused, weight 7) is
  // reported with the even ones as uncorrectable.
  assign corrected     = (|flip) | check_hit;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
