// ============================================================================
// rbm_top.sv : Ceyhan-RBM receive buffer reservation engine
// ============================================================================

module rbm_top
  import rbm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Request and grant lanes (west)
  input  logic                req0_valid,
  input  logic                req1_valid,
  output logic                req0_ready,
  output logic                req1_ready,
  input  logic [HEADER_W-1:0] req0_header,
  input  logic [HEADER_W-1:0] req1_header,
  output logic                gnt0_valid,
  output logic                gnt1_valid,
  output logic [GRANT_W-1:0]  gnt0_data,
  output logic [GRANT_W-1:0]  gnt1_data,

  // Free and release lanes (east)
  input  logic                free0_valid,
  input  logic                free1_valid,
  output logic                free0_ready,
  output logic                free1_ready,
  input  logic [SLOT_W-1:0]   free0_slot,
  input  logic [SLOT_W-1:0]   free1_slot,
  output logic                rel0_valid,
  output logic                rel1_valid,
  input  logic                rel0_ready,
  input  logic                rel1_ready,
  output logic [RECORD_W-1:0] rel0_record,
  output logic [RECORD_W-1:0] rel1_record,

  // Retry grants (north)
  output logic                retry_valid,
  input  logic                retry_ready,
  output logic [RETRY_W-1:0]  retry_data,

  // AXI4-Lite (north)
  input  logic                axi_clk,
  input  logic                axi_aresetn,
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  // Scan and interrupt (south)
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  output logic                irq
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic             rst_q;
  logic [BANKS-1:0] bank_rst_n;
  logic             core_up;
  logic             banks_ready;
  logic             axi_rst_q;
  logic [BANKS-1:0] init_done;

  rbm_reset_regs u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_clk     (axi_clk),
    .axi_aresetn (axi_aresetn),
    .init_done   (init_done),
    .rst_q       (rst_q),
    .bank_rst_n  (bank_rst_n),
    .core_up     (core_up),
    .banks_ready (banks_ready),
    .axi_rst_q   (axi_rst_q)
  );

  // ==========================================================================
  // Bank buses
  // ==========================================================================
  logic [LOCAL_SLOT_W-1:0]                bank_wm;
  logic [BANKS-1:0]                       pop_valid;
  logic [BANKS-1:0][HEADER_W-1:0]         pop_header;
  logic [BANKS-1:0][LOCAL_SLOT_W-1:0]     pop_slot;
  logic [BANKS-1:0]                       pop_slot_valid;
  logic [BANKS-1:0]                       above_wm;
  logic [BANKS-1:0]                       avail;
  logic [BANKS-1:0]                       bank_free_valid;
  logic [BANKS-1:0][LOCAL_SLOT_W-1:0]     bank_free_slot;
  logic [BANKS-1:0]                       bank_free_lane;
  logic [BANKS-1:0]                       result_valid;
  logic [BANKS-1:0]                       result_ok;
  logic [BANKS-1:0]                       result_bad;
  logic [BANKS-1:0]                       result_lane;
  logic [BANKS-1:0][LOCAL_SLOT_W-1:0]     result_slot;
  logic [BANKS-1:0][HEADER_W-1:0]         result_desc;
  logic [BANKS-1:0]                       ecc_corrected;
  logic [BANKS-1:0]                       ecc_uncorrectable;

  // ==========================================================================
  // Banks
  // ==========================================================================
  rbm_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .bank_wm           (bank_wm),
    .pop_valid         (pop_valid[0]),
    .pop_header        (pop_header[0]),
    .pop_slot          (pop_slot[0]),
    .pop_slot_valid    (pop_slot_valid[0]),
    .above_wm          (above_wm[0]),
    .avail             (avail[0]),
    .init_done         (init_done[0]),
    .free_valid        (bank_free_valid[0]),
    .free_slot         (bank_free_slot[0]),
    .free_lane         (bank_free_lane[0]),
    .result_valid      (result_valid[0]),
    .result_ok         (result_ok[0]),
    .result_bad        (result_bad[0]),
    .result_lane       (result_lane[0]),
    .result_slot       (result_slot[0]),
    .result_desc       (result_desc[0]),
    .ecc_corrected     (ecc_corrected[0]),
    .ecc_uncorrectable (ecc_uncorrectable[0])
  );

  rbm_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .bank_wm           (bank_wm),
    .pop_valid         (pop_valid[1]),
    .pop_header        (pop_header[1]),
    .pop_slot          (pop_slot[1]),
    .pop_slot_valid    (pop_slot_valid[1]),
    .above_wm          (above_wm[1]),
    .avail             (avail[1]),
    .init_done         (init_done[1]),
    .free_valid        (bank_free_valid[1]),
    .free_slot         (bank_free_slot[1]),
    .free_lane         (bank_free_lane[1]),
    .result_valid      (result_valid[1]),
    .result_ok         (result_ok[1]),
    .result_bad        (result_bad[1]),
    .result_lane       (result_lane[1]),
    .result_slot       (result_slot[1]),
    .result_desc       (result_desc[1]),
    .ecc_corrected     (ecc_corrected[1]),
    .ecc_uncorrectable (ecc_uncorrectable[1])
  );

  rbm_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .bank_wm           (bank_wm),
    .pop_valid         (pop_valid[2]),
    .pop_header        (pop_header[2]),
    .pop_slot          (pop_slot[2]),
    .pop_slot_valid    (pop_slot_valid[2]),
    .above_wm          (above_wm[2]),
    .avail             (avail[2]),
    .init_done         (init_done[2]),
    .free_valid        (bank_free_valid[2]),
    .free_slot         (bank_free_slot[2]),
    .free_lane         (bank_free_lane[2]),
    .result_valid      (result_valid[2]),
    .result_ok         (result_ok[2]),
    .result_bad        (result_bad[2]),
    .result_lane       (result_lane[2]),
    .result_slot       (result_slot[2]),
    .result_desc       (result_desc[2]),
    .ecc_corrected     (ecc_corrected[2]),
    .ecc_uncorrectable (ecc_uncorrectable[2])
  );

  rbm_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .bank_wm           (bank_wm),
    .pop_valid         (pop_valid[3]),
    .pop_header        (pop_header[3]),
    .pop_slot          (pop_slot[3]),
    .pop_slot_valid    (pop_slot_valid[3]),
    .above_wm          (above_wm[3]),
    .avail             (avail[3]),
    .init_done         (init_done[3]),
    .free_valid        (bank_free_valid[3]),
    .free_slot         (bank_free_slot[3]),
    .free_lane         (bank_free_lane[3]),
    .result_valid      (result_valid[3]),
    .result_ok         (result_ok[3]),
    .result_bad        (result_bad[3]),
    .result_lane       (result_lane[3]),
    .result_slot       (result_slot[3]),
    .result_desc       (result_desc[3]),
    .ecc_corrected     (ecc_corrected[3]),
    .ecc_uncorrectable (ecc_uncorrectable[3])
  );

  // The top's own chains are stitched by the scan insertion script.
  assign scan_out[15:8] = '0;

  // ==========================================================================
  // Admission and retry table
  // ==========================================================================
  logic [BANKS-1:0]                  retry_ce;
  logic [BANKS-1:0]                  retry_we;
  logic [BANKS-1:0][7:0]             retry_addr;
  logic [BANKS-1:0][63:0]            retry_wdata;
  logic [BANKS-1:0][63:0]            retry_rdata;
  logic [1:0]                        release_valid;
  logic [1:0][CLASS_W-1:0]           release_class;
  logic [POOL_W-1:0]                 pool_wm;
  logic [CLASSES-1:0][COUNT_W-1:0]   quota;
  logic [15:0]                       retry_timeout;
  logic [POOL_W-1:0]                 pool_free;
  logic [CLASSES-1:0][COUNT_W-1:0]   in_use;
  logic [4:0]                        reserved;
  logic [4:0]                        grants_used;
  logic [10:0]                       list_length;
  logic [1:0]                        ev_admit;
  logic [1:0]                        ev_retry_admit;
  logic [1:0]                        ev_nack_flagged;
  logic [1:0]                        ev_nack_quota;
  logic [1:0]                        ev_nack_pool;
  logic [1:0]                        ev_nack_bank;
  logic                              ev_retry_issued;
  logic                              ev_retry_expired;

  rbm_admission u_admission (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_q),
    .rst_n_raw        (rst_n),
    .req0_valid       (req0_valid),
    .req0_ready       (req0_ready),
    .req0_header      (req0_header),
    .req1_valid       (req1_valid),
    .req1_ready       (req1_ready),
    .req1_header      (req1_header),
    .gnt0_valid       (gnt0_valid),
    .gnt0_data        (gnt0_data),
    .gnt1_valid       (gnt1_valid),
    .gnt1_data        (gnt1_data),
    .retry_valid      (retry_valid),
    .retry_ready      (retry_ready),
    .retry_data       (retry_data),
    .pop_valid        (pop_valid),
    .pop_header       (pop_header),
    .pop_slot         (pop_slot),
    .pop_slot_valid   (pop_slot_valid),
    .above_wm         (above_wm),
    .avail            (avail),
    .banks_ready      (banks_ready),
    .retry_ce         (retry_ce),
    .retry_we         (retry_we),
    .retry_addr       (retry_addr),
    .retry_wdata      (retry_wdata),
    .retry_rdata      (retry_rdata),
    .release_valid    (release_valid),
    .release_class    (release_class),
    .pool_wm          (pool_wm),
    .bank_wm          (bank_wm),
    .quota            (quota),
    .retry_timeout    (retry_timeout),
    .pool_free        (pool_free),
    .in_use           (in_use),
    .reserved         (reserved),
    .grants_used      (grants_used),
    .list_length      (list_length),
    .ev_admit         (ev_admit),
    .ev_retry_admit   (ev_retry_admit),
    .ev_nack_flagged  (ev_nack_flagged),
    .ev_nack_quota    (ev_nack_quota),
    .ev_nack_pool     (ev_nack_pool),
    .ev_nack_bank     (ev_nack_bank),
    .ev_retry_issued  (ev_retry_issued),
    .ev_retry_expired (ev_retry_expired)
  );

  rbm_sram_256x64 u_retry0 (
    .clk   (clk),
    .ce    (retry_ce[0]),
    .we    (retry_we[0]),
    .addr  (retry_addr[0]),
    .wdata (retry_wdata[0]),
    .rdata (retry_rdata[0])
  );

  rbm_sram_256x64 u_retry1 (
    .clk   (clk),
    .ce    (retry_ce[1]),
    .we    (retry_we[1]),
    .addr  (retry_addr[1]),
    .wdata (retry_wdata[1]),
    .rdata (retry_rdata[1])
  );

  rbm_sram_256x64 u_retry2 (
    .clk   (clk),
    .ce    (retry_ce[2]),
    .we    (retry_we[2]),
    .addr  (retry_addr[2]),
    .wdata (retry_wdata[2]),
    .rdata (retry_rdata[2])
  );

  rbm_sram_256x64 u_retry3 (
    .clk   (clk),
    .ce    (retry_ce[3]),
    .we    (retry_we[3]),
    .addr  (retry_addr[3]),
    .wdata (retry_wdata[3]),
    .rdata (retry_rdata[3])
  );

  // ==========================================================================
  // Free path
  // ==========================================================================
  logic [1:0]                 head_valid;
  logic [1:0][SLOT_W-1:0]     head_slot;
  logic [1:0]                 head_take;
  logic [1:0]                 record_leave;
  logic [1:0]                 record_taken;
  logic [1:0][RECORD_W-1:0]   release_record;
  logic [1:0]                 drop_double;
  logic [1:0]                 drop_bad;

  // Free lanes open one cycle after banks_ready, in the same cycle as the
  // request lanes, whose ready flop waits one more edge in rbm_admission
  logic free_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_open_q <= 1'b0;
    end else begin
      free_open_q <= banks_ready;
    end
  end

  rbm_free_input u_free0 (
    .clk         (clk),
    .rst_n_raw   (rst_n),
    .rst_n       (rst_q),
    .banks_ready (free_open_q),
    .free_valid  (free0_valid),
    .free_ready  (free0_ready),
    .free_slot   (free0_slot),
    .head_valid  (head_valid[0]),
    .head_slot   (head_slot[0]),
    .head_take   (head_take[0])
  );

  rbm_free_input u_free1 (
    .clk         (clk),
    .rst_n_raw   (rst_n),
    .rst_n       (rst_q),
    .banks_ready (free_open_q),
    .free_valid  (free1_valid),
    .free_ready  (free1_ready),
    .free_slot   (free1_slot),
    .head_valid  (head_valid[1]),
    .head_slot   (head_slot[1]),
    .head_take   (head_take[1])
  );

  rbm_free_router u_router (
    .clk             (clk),
    .rst_n           (rst_q),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_take       (head_take),
    .record_leave    (record_leave),
    .result_drop     (drop_double | drop_bad),
    .bank_free_valid (bank_free_valid),
    .bank_free_slot  (bank_free_slot),
    .bank_free_lane  (bank_free_lane)
  );

  rbm_release_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_q),
    .banks_ready    (banks_ready),
    .result_valid   (result_valid),
    .result_ok      (result_ok),
    .result_bad     (result_bad),
    .result_lane    (result_lane),
    .result_slot    (result_slot),
    .result_desc    (result_desc),
    .release_valid  (release_valid),
    .release_class  (release_class),
    .release_record (release_record),
    .drop_double    (drop_double),
    .drop_bad       (drop_bad)
  );

  rbm_release_fifo u_release0 (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .push         (release_valid[0]),
    .push_record  (release_record[0]),
    .rel_valid    (rel0_valid),
    .rel_ready    (rel0_ready),
    .rel_record   (rel0_record),
    .record_leave (record_leave[0]),
    .record_taken (record_taken[0])
  );

  rbm_release_fifo u_release1 (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .push         (release_valid[1]),
    .push_record  (release_record[1]),
    .rel_valid    (rel1_valid),
    .rel_ready    (rel1_ready),
    .rel_record   (rel1_record),
    .record_leave (record_leave[1]),
    .record_taken (record_taken[1])
  );

  // ==========================================================================
  // Registers and AXI4-Lite
  // ==========================================================================
  logic        bus_req;
  logic        bus_write;
  logic [9:0]  bus_waddr;
  logic [15:0] bus_wdata;
  logic [1:0]  bus_wstrb;
  logic [9:0]  bus_raddr;
  logic        bus_ack;
  logic        bus_err;
  logic [31:0] bus_rdata;

  rbm_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_waddr         (bus_waddr),
    .bus_wdata         (bus_wdata),
    .bus_wstrb         (bus_wstrb),
    .bus_raddr         (bus_raddr),
    .bus_ack           (bus_ack),
    .bus_err           (bus_err),
    .bus_rdata         (bus_rdata),
    .pool_wm           (pool_wm),
    .bank_wm           (bank_wm),
    .quota             (quota),
    .retry_timeout     (retry_timeout),
    .banks_ready       (banks_ready),
    .pool_free         (pool_free),
    .in_use            (in_use),
    .reserved          (reserved),
    .grants_used       (grants_used),
    .list_length       (list_length),
    .ev_admit          (ev_admit),
    .ev_retry_admit    (ev_retry_admit),
    .ev_nack_flagged   (ev_nack_flagged),
    .ev_nack_quota     (ev_nack_quota),
    .ev_nack_pool      (ev_nack_pool),
    .ev_nack_bank      (ev_nack_bank),
    .ev_retry_issued   (ev_retry_issued),
    .ev_retry_expired  (ev_retry_expired),
    .free_legal        (release_valid),
    .free_double       (drop_double),
    .free_bad          (drop_bad),
    .release_taken     (record_taken),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .irq               (irq)
  );

  rbm_axi_slave u_axi (
    .axi_clk     (axi_clk),
    .axi_aresetn (axi_aresetn),
    .axi_rst_n   (axi_rst_q),
    .core_up     (core_up),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_waddr   (bus_waddr),
    .bus_wdata   (bus_wdata),
    .bus_wstrb   (bus_wstrb),
    .bus_raddr   (bus_raddr),
    .bus_ack     (bus_ack),
    .bus_err     (bus_err),
    .bus_rdata   (bus_rdata)
  );

endmodule
