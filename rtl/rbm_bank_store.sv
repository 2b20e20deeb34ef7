// ============================================================================
// rbm_bank_store.sv : descriptor place choice and macro control
// ============================================================================

module rbm_bank_store
  import rbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Pop
  input  logic                    pop_take,
  input  logic [HEADER_W-1:0]     pop_header,
  input  logic [7:0]              candidate_row,
  input  logic                    place_request,
  input  logic [LOCAL_SLOT_W-1:0] place_request_slot,
  input  logic [2:0]              row_owned,
  input  logic [2:0][1:0]         row_place,

  // Descriptor read of the next cycle
  input  logic                    read_valid,
  input  logic [1:0]              read_place,
  input  logic [7:0]              read_row,

  // Descriptor write in flight, written into the place table
  output logic                    written_valid,
  output logic [LOCAL_SLOT_W-1:0] written_slot,
  output logic [1:0]              written_place,

  // Place just stored in the table
  output logic [1:0]              stored_place,

  // Descriptor macros
  output logic [3:0]              desc_ce,
  output logic [3:0]              desc_we,
  output logic [3:0][7:0]         desc_addr,
  output logic [HEADER_W-1:0]     desc_wdata
);

  logic                                     header_clk;
  logic [HEADER_W-1:0]                      header_q;
  logic                                     wdata_clk;

  logic [1:0]                               member;
  logic [7:0]                               row;
  logic [1:0]                               stored_member;
  logic                                     written_near_q;
  logic                                     stored_near_q;
  logic [2:0]                               live;
  logic [2:0][1:0]                          where;
  logic [3:0]                               excluded;
  logic [1:0]                               choice;
  logic                                     write_valid;
  logic [3:0]                               write_select;
  logic [3:0]                               read_select;

  // ------------------------------------------------------------------------
  // Header register
  // ------------------------------------------------------------------------
  rbm_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (pop_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= pop_header;
  end

  // ------------------------------------------------------------------------
  // Place choice
  // ------------------------------------------------------------------------
  // The row lookup of the pop cycle misses the places of the two pops ahead:
  // one is choosing in that cycle, the other is being written into the
  // table. A slot of either in this row is taken as live, with its place
  // from the stage registers. Their rows are compared in the pop cycle.
  // Any other slot whose owned bit is still set is live. A slot whose clear
  // was seen by the lookup had its read issued before this write.
  always_ff @(posedge clk) begin
    written_near_q <= place_request & (place_request_slot[7:0] == candidate_row);
    stored_near_q  <= written_valid & (written_slot[7:0] == candidate_row);
  end

  assign member = place_request_slot[9:8];
  assign row    = place_request_slot[7:0];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      live[m]  = row_owned[m];
      where[m] = row_place[m];
      if (stored_near_q && stored_member == 2'(m)) begin
        live[m]  = 1'b1;
        where[m] = stored_place;
      end
      if (written_valid && written_near_q && written_slot[9:8] == 2'(m)) begin
        live[m]  = 1'b1;
        where[m] = written_place;
      end
      if (member == 2'(m)) begin
        live[m] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_select[k] = read_valid & (read_place == 2'(k));
    end
  end

  always_comb begin
    excluded = read_select;
    for (int m = 0; m < 3; m++) begin
      for (int k = 0; k < 4; k++) begin
        if (live[m] && where[m] == 2'(k)) begin
          excluded[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    choice = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (!excluded[k]) begin
        choice = 2'(k);
      end
    end
  end

  // At most three places are excluded for a real slot. Member 3 and a full
  // exclusion arise only from an uncorrectable free-list word. The write is
  // then dropped, so no live descriptor or read is disturbed.
  assign write_valid = place_request & (member != 2'd3) & ~(&excluded);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_select[k] = write_valid & (choice == 2'(k));
    end
  end

  // ------------------------------------------------------------------------
  // Macro control
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ce <= 4'd0;
      desc_we <= 4'd0;
    end else begin
      desc_ce <= write_select | read_select;
      desc_we <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      desc_addr[k] <= write_select[k] ? row : read_row;
    end
  end

  rbm_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    desc_wdata <= header_q;
  end

  // ------------------------------------------------------------------------
  // Write in flight and stored place
  // ------------------------------------------------------------------------
  // The table takes the place from these registers, so the choice does not
  // drive the 1,536 place flip-flops directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_slot  <= place_request_slot;
    written_place <= choice;
    stored_member <= written_slot[9:8];
    stored_place  <= written_place;
  end

endmodule
