// ============================================================================
// rbm_adm_pending.sv : NACK-pending vector, one bit per source
// ============================================================================

module rbm_adm_pending
  import rbm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0][SOURCE_W-1:0] read_source,
  output logic [1:0]               read_flag,
  input  logic [1:0]               write_enable,
  input  logic [1:0][SOURCE_W-1:0] write_source,
  input  logic [1:0]               write_value,
  output logic [1:0]               staged_enable,
  output logic [1:0][SOURCE_W-1:0] staged_source,
  output logic [1:0]               staged_value
);

  localparam int WORDS  = SOURCES / 32;
  localparam int WORD_W = SOURCE_W - 5;

  logic [WORDS-1:0][31:0] flags;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------
  // Decide's writes are registered here and reach the vector one cycle later,
  // so the wide write fan-out starts from flops. Lookup forwards the staged
  // writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_enable <= '0;
    end else begin
      staged_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    staged_source <= write_source;
    staged_value  <= write_value;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  // AND-OR over decoded word and bit selects, which maps to wide AO cells in
  // about a third of the cells of a binary mux tree.
  for (genvar x = 0; x < 2; x++) begin : g_read
    logic [WORDS-1:0] word_select;
    logic [31:0]      bit_select;
    logic [WORDS-1:0] word_hit;

    for (genvar w = 0; w < WORDS; w++) begin : g_word_select
      assign word_select[w] = read_source[x][SOURCE_W-1:5] == WORD_W'(w);
      assign word_hit[w]    = word_select[w] & ((flags[w] & bit_select) != '0);
    end

    for (genvar b = 0; b < 32; b++) begin : g_bit_select
      assign bit_select[b] = read_source[x][4:0] == 5'(b);
    end

    assign read_flag[x] = word_hit != '0;
  end

  // --------------------------------------------------------------------------
  // Word update
  // --------------------------------------------------------------------------
  // Each bit is set or cleared through bit lines shared by all words and word
  // lines per word. When both lanes name one source, lane 0 can only clear it
  // (retried admission) and lane 1 only set it (new NACK), and set wins, which
  // keeps request order. Reset opens every word gate and clears.
  logic [1:0][31:0] bit_line;

  for (genvar x = 0; x < 2; x++) begin : g_bit_line
    for (genvar b = 0; b < 32; b++) begin : g_bit
      assign bit_line[x][b] = (staged_source[x][4:0] == 5'(b)) | !rst_n;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [1:0]  hit;
    logic [1:0]  set_word;
    logic [1:0]  clear_word;
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word_set;
    logic [31:0] word_clear;
    logic [31:0] word_q;

    for (genvar x = 0; x < 2; x++) begin : g_lane
      assign hit[x]        = staged_enable[x] & (staged_source[x][SOURCE_W-1:5] == WORD_W'(w));
      assign set_word[x]   = hit[x] & staged_value[x] & rst_n;
      assign clear_word[x] = (hit[x] & !staged_value[x]) | !rst_n;
    end

    assign word_enable = (hit != '0) | !rst_n;
    assign word_set    = ({32{set_word[0]}} & bit_line[0]) | ({32{set_word[1]}} & bit_line[1]);
    assign word_clear  = ({32{clear_word[0]}} & bit_line[0]) | ({32{clear_word[1]}} & bit_line[1]);

    rbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= word_set | (word_q & ~word_clear);
    end

    assign flags[w] = word_q;
  end

endmodule
