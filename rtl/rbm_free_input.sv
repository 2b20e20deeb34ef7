// ============================================================================
// rbm_free_input.sv : free lane input skid buffer
// ============================================================================

module rbm_free_input
  import rbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n_raw,
  input  logic              rst_n,
  input  logic              banks_ready,
  input  logic              free_valid,
  output logic              free_ready,
  input  logic [SLOT_W-1:0] free_slot,
  output logic              head_valid,
  output logic [SLOT_W-1:0] head_slot,
  input  logic              head_take
);

  logic              ready_q;
  logic              head_valid_q;
  logic [SLOT_W-1:0] head_slot_q;
  logic              skid_valid_q;
  logic [SLOT_W-1:0] skid_slot_q;
  logic              push;
  logic              head_open;
  logic              skid_valid_next;

  assign push            = free_valid & ready_q;
  assign head_open       = !head_valid_q | head_take;
  assign skid_valid_next = !head_open & (skid_valid_q | push);

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Cleared from the reset pin itself, so it falls at the first edge that
  // samples the reset. It stays high while the skid entry is empty. The bank
  // flag falls at that same edge, so it holds ready low through the reset.
  always_ff @(posedge clk) begin
    if (!rst_n_raw) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= banks_ready & !skid_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Head and skid entries
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      if (head_open) begin
        head_valid_q <= skid_valid_q | push;
      end
    end
  end

  // The skid entry is empty whenever ready is high, so it may load the pins
  // on every such cycle without looking at free_valid.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      skid_slot_q <= free_slot;
    end
    if (head_open) begin
      head_slot_q <= skid_valid_q ? skid_slot_q : free_slot;
    end
  end

  assign free_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_slot  = head_slot_q;

endmodule
