// ============================================================================
// rbm_secded_enc.sv : Hsiao (47,40) check bit encoder
// ============================================================================

module rbm_secded_enc
  import rbm_secded_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  always_comb begin
    for (int i = 0; i < CHECK_W; i++) begin
      check[i] = 1'b0;
      for (int j = 0; j < DATA_W; j++) begin
        if (COLUMNS[CHECK_W*j + i]) begin
          check[i] = check[i] ^ data[j];
        end
      end
    end
  end

endmodule
