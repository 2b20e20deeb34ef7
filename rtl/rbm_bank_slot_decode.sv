// ============================================================================
// rbm_bank_slot_decode.sv : local slot to one-hot select fields
// ============================================================================

module rbm_bank_slot_decode
  import rbm_pkg::*;
(
  input  logic [LOCAL_SLOT_W-1:0] slot,
  output logic [2:0]              member,
  output logic [15:0]             high,
  output logic [15:0]             low
);

  // Member 3 names no slot and selects nothing.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      member[m] = (slot[9:8] == 2'(m));
    end
    for (int i = 0; i < 16; i++) begin
      high[i] = (slot[7:4] == 4'(i));
      low[i]  = (slot[3:0] == 4'(i));
    end
  end

endmodule
