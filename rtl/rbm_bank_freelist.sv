// ============================================================================
// rbm_bank_freelist.sv : free-list head, spill, fill and rebuild
// ============================================================================

module rbm_bank_freelist
  import rbm_pkg::*;
  import rbm_secded_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [9:0]              bank_wm,

  // Pop and push
  input  logic                    pop_take,
  input  logic                    push_valid,
  input  logic [LOCAL_SLOT_W-1:0] push_slot,
  input  logic [2:0]              push_member,
  input  logic [15:0]             push_high,
  input  logic [15:0]             push_low,
  output logic [7:0]              candidate_row,
  output logic [2:0]              candidate_member,
  output logic [15:0]             candidate_high,
  output logic [15:0]             candidate_low,
  output logic [LOCAL_SLOT_W-1:0] pop_slot,
  output logic                    pop_slot_valid,

  // Status
  output logic                    above_wm,
  output logic                    avail,
  output logic                    init_done,
  output logic                    rebuilding,
  output logic                    ecc_corrected,
  output logic                    ecc_uncorrectable,

  // Free-list macro
  output logic                    mem_ce,
  output logic                    mem_we,
  output logic [7:0]              mem_addr,
  output logic [63:0]             mem_wdata,
  input  logic [63:0]             mem_rdata
);

  // ------------------------------------------------------------------------
  // Sizes and thresholds
  // ------------------------------------------------------------------------
  // A fill issued at level 4 lands three edges later, so four pops in a row
  // leave one entry for the pop of the landing cycle. A fill issued at 4
  // with a push in every cycle lands at 7 and ends at 12. A spill at 10
  // leaves at least 5, so spill and fill never meet.
  localparam int          ENTRIES      = 12;
  localparam int          WORD_SLOTS   = 4;
  localparam int          LIST_WORDS   = SLOTS_PER_BANK / WORD_SLOTS;
  localparam logic [3:0]  SPILL_LEVEL  = 4'd10;
  localparam logic [3:0]  FILL_LEVEL   = 4'd4;
  localparam logic [9:0]  AVAIL_LEVEL  = 10'd4;
  localparam logic [7:0]  LAST_INIT    = 8'(LIST_WORDS - 1);

  logic [ENTRIES-1:0][LOCAL_SLOT_W-1:0]     entry_q;
  logic [ENTRIES-1:0][LOCAL_SLOT_W-1:0]     entry_d;
  logic [3:0]                               level_q;
  logic [3:0]                               level_d;
  logic [7:0]                               words_q;
  logic [9:0]                               count_q;
  logic [9:0]                               bank_wm_q;
  logic                                     init_written_q;

  logic [LOCAL_SLOT_W-1:0]                  candidate;
  logic [LOCAL_SLOT_W-1:0]                  top_q;
  logic [LOCAL_SLOT_W-1:0]                  top_d;
  logic [LOCAL_SLOT_W-1:0]                  second;
  logic [LOCAL_SLOT_W-1:0]                  top_if_pop;
  logic [LOCAL_SLOT_W-1:0]                  top_if_hold;
  logic [2:0]                               pop_member;
  logic [15:0]                              pop_high;
  logic [15:0]                              pop_low;
  logic [2:0]                               hold_member;
  logic [15:0]                              hold_high;
  logic [15:0]                              hold_low;
  logic [2:0]                               top_member_q;
  logic [15:0]                              top_high_q;
  logic [15:0]                              top_low_q;
  logic [2:0]                               top_member_d;
  logic [15:0]                              top_high_d;
  logic [15:0]                              top_low_d;
  logic                                     init_write;
  logic                                     spill_q;
  logic                                     fill;
  logic                                     fill_busy;
  logic [ENTRIES-1:0][LOCAL_SLOT_W-1:0]     entry_shifted;
  logic [ENTRIES-1:0][LOCAL_SLOT_W-1:0]     entry_pushed;
  logic [3:0]                               position;
  logic [3:0]                               level_pop;
  logic [3:0]                               level_hold;

  logic                                     fill_issue_q;
  logic                                     fill_data_q;
  logic                                     fill_land_q;
  logic                                     fill_word_clk;
  logic [CODE_W-1:0]                        fill_word_q;
  logic [WORD_SLOTS-1:0][LOCAL_SLOT_W-1:0]  fill_entries;
  logic                                     fill_corrected;
  logic                                     fill_uncorrectable;

  logic [7:0]                               init_quad;
  logic [WORD_SLOTS-1:0][LOCAL_SLOT_W-1:0]  init_entries;
  logic [WORD_SLOTS-1:0][LOCAL_SLOT_W-1:0]  spill_entries;
  logic [CHECK_W-1:0]                       spill_check;
  logic                                     spill_word_clk;
  logic [CODE_W-1:0]                        spill_word_q;

  logic [9:0]                               count_pop;
  logic [9:0]                               count_hold;
  logic                                     above_pop;
  logic                                     above_hold;
  logic                                     avail_pop;
  logic                                     avail_hold;

  // ------------------------------------------------------------------------
  // Pop candidate
  // ------------------------------------------------------------------------
  // The top entry is kept in its own register, binary and one-hot, so the
  // row lookup of the pop cycle starts from flip-flops. A push of this cycle
  // is taken first, so a pop and a push bypass the head.
  assign candidate        = push_valid ? push_slot : top_q;
  assign candidate_row    = candidate[7:0];
  assign candidate_member = push_valid ? push_member : top_member_q;
  assign candidate_high   = push_valid ? push_high : top_high_q;
  assign candidate_low    = push_valid ? push_low : top_low_q;

  // Entry below the top. At level 1 only a landing word can supply it.
  always_comb begin
    second = fill_entries[WORD_SLOTS-1];
    for (int i = 0; i < ENTRIES - 1; i++) begin
      if (level_q == 4'(i + 2)) begin
        second = entry_q[i];
      end
    end
  end

  // Both outcomes are decoded ahead of the pop_take selection.
  always_comb begin
    top_if_pop  = push_valid ? top_q : second;
    top_if_hold = top_q;
    if (push_valid) begin
      top_if_hold = push_slot;
    end else if (fill_land_q && level_q == 4'd0) begin
      top_if_hold = fill_entries[WORD_SLOTS-1];
    end
  end

  rbm_bank_slot_decode u_pop_decode (
    .slot   (top_if_pop),
    .member (pop_member),
    .high   (pop_high),
    .low    (pop_low)
  );

  rbm_bank_slot_decode u_hold_decode (
    .slot   (top_if_hold),
    .member (hold_member),
    .high   (hold_high),
    .low    (hold_low)
  );

  assign top_d        = pop_take ? top_if_pop : top_if_hold;
  assign top_member_d = pop_take ? pop_member : hold_member;
  assign top_high_d   = pop_take ? pop_high : hold_high;
  assign top_low_d    = pop_take ? pop_low : hold_low;

  always_ff @(posedge clk) begin
    top_q        <= top_d;
    top_member_q <= top_member_d;
    top_high_q   <= top_high_d;
    top_low_q    <= top_low_d;
  end

  always_ff @(posedge clk) begin
    if (pop_take) begin
      pop_slot <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_slot_valid <= 1'b0;
    end else begin
      pop_slot_valid <= pop_take;
    end
  end

  // ------------------------------------------------------------------------
  // Macro operation
  // ------------------------------------------------------------------------
  assign init_write = ~init_written_q;
  assign rebuilding = init_write;
  assign fill_busy  = fill_issue_q | fill_data_q | fill_land_q;
  assign fill       = init_written_q & ~fill_busy & (level_q <= FILL_LEVEL) & (words_q != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_q        <= 8'd0;
      init_written_q <= 1'b0;
    end else begin
      if (init_write | spill_q) begin
        words_q <= words_q + 8'd1;
      end else if (fill) begin
        words_q <= words_q - 8'd1;
      end
      if (init_write & (words_q == LAST_INIT)) begin
        init_written_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= init_write | spill_q | fill;
      mem_we <= init_write | spill_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      mem_addr <= words_q - 8'd1;
    end else begin
      mem_addr <= words_q;
    end
  end

  // ------------------------------------------------------------------------
  // Spill and rebuild words
  // ------------------------------------------------------------------------
  // The rebuild writes quad 191 - a at address a, entries 4q+3 down to 4q,
  // so the list pops slots 0, 1, 2 and on after reset.
  assign init_quad = LAST_INIT - words_q;

  always_comb begin
    for (int j = 0; j < WORD_SLOTS; j++) begin
      init_entries[j] = {init_quad, 2'(WORD_SLOTS - 1 - j)};
    end
  end

  assign spill_entries = init_write ? init_entries : entry_q[WORD_SLOTS-1:0];

  rbm_secded_enc u_encoder (
    .data  (spill_entries),
    .check (spill_check)
  );

  rbm_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (init_write | spill_q),
    .test_enable (scan_en),
    .gated_clk   (spill_word_clk)
  );

  always_ff @(posedge spill_word_clk) begin
    spill_word_q <= {spill_check, spill_entries};
  end

  assign mem_wdata = {{(64 - CODE_W){1'b0}}, spill_word_q};

  // ------------------------------------------------------------------------
  // Fill
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_issue_q <= 1'b0;
      fill_data_q  <= 1'b0;
      fill_land_q  <= 1'b0;
    end else begin
      fill_issue_q <= fill;
      fill_data_q  <= fill_issue_q;
      fill_land_q  <= fill_data_q;
    end
  end

  rbm_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_data_q),
    .test_enable (scan_en),
    .gated_clk   (fill_word_clk)
  );

  always_ff @(posedge fill_word_clk) begin
    fill_word_q <= mem_rdata[CODE_W-1:0];
  end

  rbm_secded_dec u_decoder (
    .word          (fill_word_q),
    .data          (fill_entries),
    .corrected     (fill_corrected),
    .uncorrectable (fill_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected     <= fill_land_q & fill_corrected;
      ecc_uncorrectable <= fill_land_q & fill_uncorrectable;
    end
  end

  // ------------------------------------------------------------------------
  // Head entries
  // ------------------------------------------------------------------------
  // A spill moves the bottom word out and shifts the head down by one word.
  // A landing fill shifts it up and puts the word at the bottom. The push
  // goes to the first free entry after the shift. A pop with the push takes
  // it by bypass, so pop_take only selects between the two results.
  always_comb begin
    position = level_q;
    if (fill_land_q) begin
      position = level_q + 4'(WORD_SLOTS);
    end else if (spill_q) begin
      position = level_q - 4'(WORD_SLOTS);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_shifted[i] = entry_q[i];
      if (spill_q && i < ENTRIES - WORD_SLOTS) begin
        entry_shifted[i] = entry_q[i + WORD_SLOTS];
      end else if (fill_land_q && i < WORD_SLOTS) begin
        entry_shifted[i] = fill_entries[i];
      end else if (fill_land_q) begin
        entry_shifted[i] = entry_q[i - WORD_SLOTS];
      end
      entry_pushed[i] = entry_shifted[i];
      if (push_valid && position == 4'(i)) begin
        entry_pushed[i] = push_slot;
      end
    end
  end

  assign entry_d = pop_take ? entry_shifted : entry_pushed;

  always_ff @(posedge clk) begin
    entry_q <= entry_d;
  end

  // ------------------------------------------------------------------------
  // Head level
  // ------------------------------------------------------------------------
  // Both outcomes are prepared from registers, so pop_take only selects.
  assign level_pop  = push_valid ? position : position - 4'd1;
  assign level_hold = push_valid ? position + 4'd1 : position;
  assign level_d    = pop_take ? level_pop : level_hold;

  // The spill decision is registered with the level, from both outcomes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q    <= 4'd0;
      spill_q    <= 1'b0;
    end else begin
      level_q    <= level_d;
      spill_q    <= init_written_q & (pop_take ? level_pop >= SPILL_LEVEL : level_hold >= SPILL_LEVEL);
    end
  end

  // ------------------------------------------------------------------------
  // Free count and flags
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    bank_wm_q <= bank_wm;
  end

  assign count_pop  = push_valid ? count_q : count_q - 10'd1;
  assign count_hold = push_valid ? count_q + 10'd1 : count_q;
  assign above_pop  = count_pop > bank_wm_q;
  assign above_hold = count_hold > bank_wm_q;
  assign avail_pop  = count_pop >= AVAIL_LEVEL;
  assign avail_hold = count_hold >= AVAIL_LEVEL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q  <= 10'(SLOTS_PER_BANK);
      above_wm <= 1'b0;
      avail    <= 1'b0;
    end else begin
      count_q  <= pop_take ? count_pop : count_hold;
      above_wm <= init_done & (pop_take ? above_pop : above_hold);
      avail    <= init_done & (pop_take ? avail_pop : avail_hold);
    end
  end

  // ------------------------------------------------------------------------
  // Rebuild done
  // ------------------------------------------------------------------------
  // Raised when the first fill has landed, so a pop can follow at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (init_written_q && level_q >= FILL_LEVEL) begin
      init_done <= 1'b1;
    end
  end

endmodule
