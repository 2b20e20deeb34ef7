// ============================================================================
// rbm_bank_table.sv : owned bitmap and descriptor place table
// ============================================================================

module rbm_bank_table
  import rbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rebuilding,

  // Owned bit set, one-hot slot select
  input  logic                    set_valid,
  input  logic [2:0]              set_member,
  input  logic [15:0]             set_high,
  input  logic [15:0]             set_low,

  // Owned bit clear
  input  logic                    clear_valid,
  input  logic [LOCAL_SLOT_W-1:0] clear_slot,

  // Place update
  input  logic                    place_valid,
  input  logic [LOCAL_SLOT_W-1:0] place_slot,
  input  logic [1:0]              place_value,

  // Free lookup, one-hot slot select, registered result
  input  logic [2:0]              free_member,
  input  logic [15:0]             free_high,
  input  logic [15:0]             free_low,
  output logic                    free_owned,
  output logic [1:0]              free_place,

  // Row lookup, one-hot row select, registered result per member
  input  logic [15:0]             row_high,
  input  logic [15:0]             row_low,
  output logic [2:0]              row_owned,
  output logic [2:0][1:0]         row_place
);

  // Word w holds member w / 16, rows 16 * (w % 16) to 16 * (w % 16) + 15.
  localparam int WORD_SLOTS = 16;
  localparam int WORDS      = SLOTS_PER_BANK / WORD_SLOTS;
  localparam int GROUPS     = 16;

  logic [WORD_SLOTS-1:0]                    clear_bit;
  logic [WORD_SLOTS-1:0]                    place_bit;

  logic [WORDS-1:0]                         free_word_owned;
  logic [WORDS-1:0][1:0]                    free_word_place;
  logic [WORDS-1:0]                         row_word_owned;
  logic [WORDS-1:0][1:0]                    row_word_place;

  logic                                     free_owned_d;
  logic [1:0]                               free_place_d;
  logic [2:0]                               row_owned_d;
  logic [2:0][1:0]                          row_place_d;

  // ------------------------------------------------------------------------
  // Bit decodes
  // ------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < WORD_SLOTS; b++) begin
      clear_bit[b] = (clear_slot[3:0] == 4'(b));
      place_bit[b] = (place_slot[3:0] == 4'(b));
    end
  end

  // ------------------------------------------------------------------------
  // Storage words
  // ------------------------------------------------------------------------
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic                                     set_hit;
    logic                                     clear_hit;
    logic                                     owned_enable;
    logic                                     owned_clk;
    logic [WORD_SLOTS-1:0]                    owned_q;
    logic                                     place_hit;
    logic                                     place_clk;
    logic [WORD_SLOTS-1:0][1:0]               place_q;
    logic                                     free_bit_owned;
    logic [1:0]                               free_bit_place;
    logic                                     row_bit_owned;
    logic [1:0]                               row_bit_place;

    assign set_hit      = set_valid & set_member[w / GROUPS] & set_high[w % GROUPS];
    assign clear_hit    = clear_valid & (clear_slot[9:4] == 6'(w));
    assign owned_enable = set_hit | clear_hit | rebuilding;
    assign place_hit    = place_valid & (place_slot[9:4] == 6'(w));

    rbm_clock_gate u_owned_gate (
      .clk         (clk),
      .enable      (owned_enable),
      .test_enable (scan_en),
      .gated_clk   (owned_clk)
    );

    rbm_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_hit),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    // The bitmap is cleared while the free list is rebuilt, which keeps the
    // reset net off its 768 flip-flops. A slot is never set and cleared in
    // one cycle, because a freed slot is pushed only after its clear.
    always_ff @(posedge owned_clk) begin
      for (int b = 0; b < WORD_SLOTS; b++) begin
        owned_q[b] <= ~rebuilding & ((owned_q[b] & ~(clear_hit & clear_bit[b])) | (set_hit & set_low[b]));
      end
    end

    always_ff @(posedge place_clk) begin
      for (int b = 0; b < WORD_SLOTS; b++) begin
        if (place_bit[b]) begin
          place_q[b] <= place_value;
        end
      end
    end

    // Bit selection inside the word for both lookups
    always_comb begin
      free_bit_owned = 1'b0;
      free_bit_place = 2'd0;
      row_bit_owned  = 1'b0;
      row_bit_place  = 2'd0;
      for (int b = 0; b < WORD_SLOTS; b++) begin
        free_bit_owned = free_bit_owned | (owned_q[b] & free_low[b]);
        free_bit_place = free_bit_place | (place_q[b] & {2{free_low[b]}});
        row_bit_owned  = row_bit_owned | (owned_q[b] & row_low[b]);
        row_bit_place  = row_bit_place | (place_q[b] & {2{row_low[b]}});
      end
    end

    assign free_word_owned[w] = free_bit_owned;
    assign free_word_place[w] = free_bit_place;
    assign row_word_owned[w]  = row_bit_owned;
    assign row_word_place[w]  = row_bit_place;
  end

  // ------------------------------------------------------------------------
  // Word selection
  // ------------------------------------------------------------------------
  // Both lookups are AND-OR trees on one-hot selects prepared a stage
  // earlier, to keep the 768-way selection inside one cycle.
  always_comb begin
    free_owned_d = 1'b0;
    free_place_d = 2'd0;
    for (int w = 0; w < WORDS; w++) begin
      if (free_member[w / GROUPS] && free_high[w % GROUPS]) begin
        free_owned_d = free_owned_d | free_word_owned[w];
        free_place_d = free_place_d | free_word_place[w];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      row_owned_d[m] = 1'b0;
      row_place_d[m] = 2'd0;
      for (int h = 0; h < GROUPS; h++) begin
        if (row_high[h]) begin
          row_owned_d[m] = row_owned_d[m] | row_word_owned[m * GROUPS + h];
          row_place_d[m] = row_place_d[m] | row_word_place[m * GROUPS + h];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lookup registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    free_owned <= free_owned_d;
    free_place <= free_place_d;
    row_owned  <= row_owned_d;
    row_place  <= row_place_d;
  end

endmodule
