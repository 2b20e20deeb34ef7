// ============================================================================
// fakeram_256x64.sv : behavioural 256x64 single-port SRAM
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  // --------------------------------------------------------------------------
  // Free-list bank of this instance, from its path
  // --------------------------------------------------------------------------
  // Only a free-list macro takes injected errors. Its bank is the digit after
  // the last "u_bank" of the path, which holds for the RTL and for netlists.
  int          freelist_bank = -1;
  int unsigned seen_request  = 0;
  int          mask_index    = 0;
  int          mask_limit    = 0;

  function automatic int path_bank(string path);
    int bank;
    bank = -1;
    if (path.len() < 10) return -1;
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "u_freelist") begin
        for (int j = 0; j + 7 <= i; j++)
          if (path.substr(j, j + 5) == "u_bank" && path[j + 6] >= "0" && path[j + 6] <= "3")
            bank = path[j + 6] - "0";
        return bank;
      end
    return -1;
  endfunction

  initial freelist_bank = path_bank($sformatf("%m"));

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------
  logic [63:0] stored;

  always_comb begin
    stored = wd_in;
    if (mask_index < mask_limit) stored = wd_in ^ rbm_tb_pkg::ecc_masks[freelist_bank][mask_index];
  end

  always @(posedge clk) begin
    if (freelist_bank >= 0 && rbm_tb_pkg::ecc_request != seen_request) begin
      seen_request <= rbm_tb_pkg::ecc_request;
      mask_index   <= 0;
      mask_limit   <= rbm_tb_pkg::ecc_mask_count[freelist_bank];
    end else if (ce_in && we_in && mask_index < mask_limit) begin
      mask_index   <= mask_index + 1;
    end
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) mem[addr_in] <= stored;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
