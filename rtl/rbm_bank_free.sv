// ============================================================================
// rbm_bank_free.sv : free check, descriptor read and result
// ============================================================================

module rbm_bank_free
  import rbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Free input
  input  logic                    free_take,
  input  logic [LOCAL_SLOT_W-1:0] free_slot,
  input  logic                    free_lane,

  // Table lookup
  output logic [2:0]              lookup_member,
  output logic [15:0]             lookup_high,
  output logic [15:0]             lookup_low,
  input  logic                    looked_owned,
  input  logic [1:0]              looked_place,

  // Pops ahead of their place table update
  input  logic                    choosing_valid,
  input  logic [LOCAL_SLOT_W-1:0] choosing_slot,
  input  logic                    written_valid,
  input  logic [LOCAL_SLOT_W-1:0] written_slot,
  input  logic [1:0]              written_place,
  input  logic [1:0]              stored_place,

  // Owned clear and descriptor read, this cycle
  output logic                    clear_valid,
  output logic [LOCAL_SLOT_W-1:0] clear_slot,
  output logic                    read_valid,
  output logic [1:0]              read_place,
  output logic [7:0]              read_row,

  // Push onto the free list
  output logic                    push_valid,
  output logic [LOCAL_SLOT_W-1:0] push_slot,
  output logic [2:0]              push_member,
  output logic [15:0]             push_high,
  output logic [15:0]             push_low,

  // Descriptor macros
  input  logic [3:0][HEADER_W-1:0] desc_rdata,

  // Result
  output logic                    result_valid,
  output logic                    result_ok,
  output logic                    result_bad,
  output logic                    result_lane,
  output logic [LOCAL_SLOT_W-1:0] result_slot,
  output logic [HEADER_W-1:0]     result_desc
);

  logic                                     check_valid_q;
  logic [LOCAL_SLOT_W-1:0]                  check_slot_q;
  logic                                     check_lane_q;
  logic [2:0]                               free_member;
  logic [15:0]                              free_high;
  logic [15:0]                              free_low;

  logic                                     decide_valid_q;
  logic [LOCAL_SLOT_W-1:0]                  decide_slot_q;
  logic                                     decide_lane_q;
  logic                                     ahead_same_q;
  logic                                     choosing_same_q;
  logic                                     written_same_q;
  logic                                     decide_bad;
  logic                                     decide_owned;
  logic                                     decide_ok;
  logic [2:0]                               decide_member;
  logic [15:0]                              decide_high;
  logic [15:0]                              decide_low;

  logic                                     read_valid_q;
  logic                                     read_ok_q;
  logic                                     read_bad_q;
  logic                                     read_lane_q;
  logic [LOCAL_SLOT_W-1:0]                  read_slot_q;
  logic [3:0]                               read_select_q;

  logic                                     data_valid_q;
  logic                                     data_ok_q;
  logic                                     data_bad_q;
  logic                                     data_lane_q;
  logic [LOCAL_SLOT_W-1:0]                  data_slot_q;
  logic [3:0]                               data_select_q;

  logic [HEADER_W-1:0]                      desc_selected;
  logic                                     desc_clk;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= free_take;
    end
  end

  // The one-hot select feeds the lookup of the next cycle.
  rbm_bank_slot_decode u_free_decode (
    .slot   (free_slot),
    .member (free_member),
    .high   (free_high),
    .low    (free_low)
  );

  always_ff @(posedge clk) begin
    check_slot_q  <= free_slot;
    check_lane_q  <= free_lane;
    lookup_member <= free_member;
    lookup_high   <= free_high;
    lookup_low    <= free_low;
  end

  // ------------------------------------------------------------------------
  // Check: owned bit and place lookup
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid_q <= 1'b0;
    end else begin
      decide_valid_q <= check_valid_q;
    end
  end

  // Compares for the forwarding of the next stage
  always_ff @(posedge clk) begin
    decide_slot_q   <= check_slot_q;
    decide_lane_q   <= check_lane_q;
    ahead_same_q    <= (decide_slot_q == check_slot_q);
    choosing_same_q <= choosing_valid & (choosing_slot == check_slot_q);
    written_same_q  <= written_valid & (written_slot == check_slot_q);
  end

  // ------------------------------------------------------------------------
  // Decide: legality, clear, read request
  // ------------------------------------------------------------------------
  // The lookup missed the clear of a legal free one cycle ahead, and the
  // places of the two pops ahead of their table update. All three are
  // forwarded here.
  assign decide_bad   = (decide_slot_q[9:8] == 2'd3);
  assign decide_owned = looked_owned & ~(read_ok_q & ahead_same_q);
  assign decide_ok    = decide_valid_q & ~decide_bad & decide_owned;

  assign clear_valid = decide_ok;
  assign clear_slot  = decide_slot_q;
  assign read_valid  = decide_ok;
  assign read_row    = decide_slot_q[7:0];

  always_comb begin
    read_place = looked_place;
    if (written_same_q) begin
      read_place = stored_place;
    end
    if (written_valid && choosing_same_q) begin
      read_place = written_place;
    end
  end

  // ------------------------------------------------------------------------
  // Read: macro access and push
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_ok_q    <= 1'b0;
    end else begin
      read_valid_q <= decide_valid_q;
      read_ok_q    <= decide_ok;
    end
  end

  rbm_bank_slot_decode u_push_decode (
    .slot   (decide_slot_q),
    .member (decide_member),
    .high   (decide_high),
    .low    (decide_low)
  );

  always_ff @(posedge clk) begin
    read_bad_q  <= decide_bad;
    read_lane_q <= decide_lane_q;
    read_slot_q <= decide_slot_q;
    push_member <= decide_member;
    push_high   <= decide_high;
    push_low    <= decide_low;
    for (int k = 0; k < 4; k++) begin
      read_select_q[k] <= decide_ok & (read_place == 2'(k));
    end
  end

  // The slot is pushed in the cycle its descriptor is read, so a pop can
  // take it at once and still write its new descriptor two cycles later.
  assign push_valid = read_ok_q;
  assign push_slot  = read_slot_q;

  // ------------------------------------------------------------------------
  // Data: descriptor capture
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      data_ok_q    <= 1'b0;
    end else begin
      data_valid_q <= read_valid_q;
      data_ok_q    <= read_ok_q;
    end
  end

  always_ff @(posedge clk) begin
    data_bad_q    <= read_bad_q;
    data_lane_q   <= read_lane_q;
    data_slot_q   <= read_slot_q;
    data_select_q <= read_select_q;
  end

  always_comb begin
    desc_selected = '0;
    for (int k = 0; k < 4; k++) begin
      desc_selected = desc_selected | (desc_rdata[k] & {HEADER_W{data_select_q[k]}});
    end
  end

  // ------------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_ok    <= 1'b0;
      result_bad   <= 1'b0;
    end else begin
      result_valid <= data_valid_q;
      result_ok    <= data_ok_q;
      result_bad   <= data_valid_q & data_bad_q;
    end
  end

  always_ff @(posedge clk) begin
    result_lane <= data_lane_q;
    result_slot <= data_slot_q;
  end

  rbm_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (data_ok_q),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    result_desc <= desc_selected;
  end

endmodule
