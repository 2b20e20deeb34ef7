// ============================================================================
// rbm_bank.sv : free-list bank partition
// ============================================================================

module rbm_bank
  import rbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  input  logic [9:0]              bank_wm,
  input  logic                    pop_valid,
  input  logic [HEADER_W-1:0]     pop_header,
  output logic [LOCAL_SLOT_W-1:0] pop_slot,
  output logic                    pop_slot_valid,
  output logic                    above_wm,
  output logic                    avail,
  output logic                    init_done,
  input  logic                    free_valid,
  input  logic [LOCAL_SLOT_W-1:0] free_slot,
  input  logic                    free_lane,
  output logic                    result_valid,
  output logic                    result_ok,
  output logic                    result_bad,
  output logic                    result_lane,
  output logic [LOCAL_SLOT_W-1:0] result_slot,
  output logic [HEADER_W-1:0]     result_desc,
  output logic                    ecc_corrected,
  output logic                    ecc_uncorrectable
);

  logic                                     pop_take;
  logic                                     free_take;
  logic                                     rebuilding;
  logic [7:0]                               candidate_row;
  logic [2:0]                               candidate_member;
  logic [15:0]                              candidate_high;
  logic [15:0]                              candidate_low;

  logic                                     list_ce;
  logic                                     list_we;
  logic [7:0]                               list_addr;
  logic [63:0]                              list_wdata;
  logic [63:0]                              list_rdata;

  logic [3:0]                               desc_ce;
  logic [3:0]                               desc_we;
  logic [3:0][7:0]                          desc_addr;
  logic [HEADER_W-1:0]                      desc_wdata;
  logic [3:0][HEADER_W-1:0]                 desc_rdata;

  logic [2:0]                               lookup_member;
  logic [15:0]                              lookup_high;
  logic [15:0]                              lookup_low;
  logic                                     looked_owned;
  logic [1:0]                               looked_place;
  logic [2:0]                               row_owned;
  logic [2:0][1:0]                          row_place;

  logic                                     clear_valid;
  logic [LOCAL_SLOT_W-1:0]                  clear_slot;
  logic                                     read_valid;
  logic [1:0]                               read_place;
  logic [7:0]                               read_row;
  logic                                     push_valid;
  logic [LOCAL_SLOT_W-1:0]                  push_slot;
  logic [2:0]                               push_member;
  logic [15:0]                              push_high;
  logic [15:0]                              push_low;

  logic                                     written_valid;
  logic [LOCAL_SLOT_W-1:0]                  written_slot;
  logic [1:0]                               written_place;
  logic [1:0]                               stored_place;

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------
  // The chains are stitched after placement.
  assign scan_out = 2'b00;

  // ------------------------------------------------------------------------
  // Lane gating
  // ------------------------------------------------------------------------
  assign pop_take  = pop_valid & init_done;
  assign free_take = free_valid & init_done;

  // ------------------------------------------------------------------------
  // Free list
  // ------------------------------------------------------------------------
  rbm_bank_freelist u_list (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bank_wm           (bank_wm),
    .pop_take          (pop_take),
    .push_valid        (push_valid),
    .push_slot         (push_slot),
    .push_member       (push_member),
    .push_high         (push_high),
    .push_low          (push_low),
    .candidate_row     (candidate_row),
    .candidate_member  (candidate_member),
    .candidate_high    (candidate_high),
    .candidate_low     (candidate_low),
    .pop_slot          (pop_slot),
    .pop_slot_valid    (pop_slot_valid),
    .above_wm          (above_wm),
    .avail             (avail),
    .init_done         (init_done),
    .rebuilding        (rebuilding),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .mem_ce            (list_ce),
    .mem_we            (list_we),
    .mem_addr          (list_addr),
    .mem_wdata         (list_wdata),
    .mem_rdata         (list_rdata)
  );

  rbm_sram_256x64 u_freelist (
    .clk   (clk),
    .ce    (list_ce),
    .we    (list_we),
    .addr  (list_addr),
    .wdata (list_wdata),
    .rdata (list_rdata)
  );

  // ------------------------------------------------------------------------
  // Owned bitmap and place table
  // ------------------------------------------------------------------------
  rbm_bank_table u_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .rebuilding  (rebuilding),
    .set_valid   (pop_take),
    .set_member  (candidate_member),
    .set_high    (candidate_high),
    .set_low     (candidate_low),
    .clear_valid (clear_valid),
    .clear_slot  (clear_slot),
    .place_valid (written_valid),
    .place_slot  (written_slot),
    .place_value (written_place),
    .free_member (lookup_member),
    .free_high   (lookup_high),
    .free_low    (lookup_low),
    .free_owned  (looked_owned),
    .free_place  (looked_place),
    .row_high    (candidate_high),
    .row_low     (candidate_low),
    .row_owned   (row_owned),
    .row_place   (row_place)
  );

  // ------------------------------------------------------------------------
  // Free path
  // ------------------------------------------------------------------------
  rbm_bank_free u_free (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .free_take      (free_take),
    .free_slot      (free_slot),
    .free_lane      (free_lane),
    .lookup_member  (lookup_member),
    .lookup_high    (lookup_high),
    .lookup_low     (lookup_low),
    .looked_owned   (looked_owned),
    .looked_place   (looked_place),
    .choosing_valid (pop_slot_valid),
    .choosing_slot  (pop_slot),
    .written_valid  (written_valid),
    .written_slot   (written_slot),
    .written_place  (written_place),
    .stored_place   (stored_place),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .read_valid     (read_valid),
    .read_place     (read_place),
    .read_row       (read_row),
    .push_valid     (push_valid),
    .push_slot      (push_slot),
    .push_member    (push_member),
    .push_high      (push_high),
    .push_low       (push_low),
    .desc_rdata     (desc_rdata),
    .result_valid   (result_valid),
    .result_ok      (result_ok),
    .result_bad     (result_bad),
    .result_lane    (result_lane),
    .result_slot    (result_slot),
    .result_desc    (result_desc)
  );

  // ------------------------------------------------------------------------
  // Descriptor store
  // ------------------------------------------------------------------------
  rbm_bank_store u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pop_take           (pop_take),
    .pop_header         (pop_header),
    .candidate_row      (candidate_row),
    .place_request      (pop_slot_valid),
    .place_request_slot (pop_slot),
    .row_owned          (row_owned),
    .row_place          (row_place),
    .read_valid         (read_valid),
    .read_place         (read_place),
    .read_row           (read_row),
    .written_valid      (written_valid),
    .written_slot       (written_slot),
    .written_place      (written_place),
    .stored_place       (stored_place),
    .desc_ce            (desc_ce),
    .desc_we            (desc_we),
    .desc_addr          (desc_addr),
    .desc_wdata         (desc_wdata)
  );

  rbm_sram_256x64 u_desc0 (
    .clk   (clk),
    .ce    (desc_ce[0]),
    .we    (desc_we[0]),
    .addr  (desc_addr[0]),
    .wdata (desc_wdata),
    .rdata (desc_rdata[0])
  );

  rbm_sram_256x64 u_desc1 (
    .clk   (clk),
    .ce    (desc_ce[1]),
    .we    (desc_we[1]),
    .addr  (desc_addr[1]),
    .wdata (desc_wdata),
    .rdata (desc_rdata[1])
  );

  rbm_sram_256x64 u_desc2 (
    .clk   (clk),
    .ce    (desc_ce[2]),
    .we    (desc_we[2]),
    .addr  (desc_addr[2]),
    .wdata (desc_wdata),
    .rdata (desc_rdata[2])
  );

  rbm_sram_256x64 u_desc3 (
    .clk   (clk),
    .ce    (desc_ce[3]),
    .we    (desc_we[3]),
    .addr  (desc_addr[3]),
    .wdata (desc_wdata),
    .rdata (desc_rdata[3])
  );

endmodule
