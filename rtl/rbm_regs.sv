// ============================================================================
// rbm_regs.sv : configuration, status and event counters
// ============================================================================

module rbm_regs
  import rbm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Register bus from the AXI side
  input  logic                            bus_req,
  input  logic                            bus_write,
  input  logic [9:0]                      bus_waddr,
  input  logic [15:0]                     bus_wdata,
  input  logic [1:0]                      bus_wstrb,
  input  logic [9:0]                      bus_raddr,
  output logic                            bus_ack,
  output logic                            bus_err,
  output logic [31:0]                     bus_rdata,

  // Values in force
  output logic [POOL_W-1:0]               pool_wm,
  output logic [LOCAL_SLOT_W-1:0]         bank_wm,
  output logic [CLASSES-1:0][COUNT_W-1:0] quota,
  output logic [15:0]                     retry_timeout,

  // Status
  input  logic                            banks_ready,
  input  logic [POOL_W-1:0]               pool_free,
  input  logic [CLASSES-1:0][COUNT_W-1:0] in_use,
  input  logic [4:0]                      reserved,
  input  logic [4:0]                      grants_used,
  input  logic [10:0]                     list_length,

  // Events
  input  logic [1:0]                      ev_admit,
  input  logic [1:0]                      ev_retry_admit,
  input  logic [1:0]                      ev_nack_flagged,
  input  logic [1:0]                      ev_nack_quota,
  input  logic [1:0]                      ev_nack_pool,
  input  logic [1:0]                      ev_nack_bank,
  input  logic                            ev_retry_issued,
  input  logic                            ev_retry_expired,
  input  logic [1:0]                      free_legal,
  input  logic [1:0]                      free_double,
  input  logic [1:0]                      free_bad,
  input  logic [1:0]                      release_taken,
  input  logic [BANKS-1:0]                ecc_corrected,
  input  logic [BANKS-1:0]                ecc_uncorrectable,

  output logic                            irq
);

  localparam int          IRQ_BITS    = 4;
  localparam int          CNT_W       = 32;
  localparam int          INC_W       = 3;
  localparam logic [9:0]  W_ID        = REG_ID[11:2];
  localparam logic [9:0]  W_STATUS    = REG_STATUS[11:2];
  localparam logic [9:0]  W_IRQ_STAT  = REG_IRQ_STATUS[11:2];
  localparam logic [9:0]  W_IRQ_EN    = REG_IRQ_ENABLE[11:2];
  localparam logic [9:0]  W_POOL_WM   = REG_POOL_WM[11:2];
  localparam logic [9:0]  W_BANK_WM   = REG_BANK_WM[11:2];
  localparam logic [9:0]  W_RETRY     = REG_RETRY_TIMEOUT[11:2];
  localparam logic [9:0]  W_POOL_FREE = REG_POOL_FREE[11:2];
  localparam logic [9:0]  W_QUOTA     = REG_QUOTA[11:2];
  localparam logic [9:0]  W_IN_USE    = REG_IN_USE[11:2];
  localparam logic [9:0]  W_RESERVED  = REG_RESERVED[11:2];
  localparam logic [9:0]  W_COUNTERS  = REG_COUNTERS[11:2];

  // --------------------------------------------------------------------------
  // Bus handshake
  // --------------------------------------------------------------------------
  // Four-phase: the access is made on the edge that raises bus_ack, and
  // bus_ack falls once the AXI side has dropped bus_req. While the core is in
  // reset every request is answered at once with an error and has no effect.
  logic ack_q;
  logic err_q;
  logic access;
  logic write_now;

  assign access    = rst_n & bus_req & !ack_q;
  assign write_now = access & bus_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= bus_req;
      err_q <= 1'b1;
    end else if (access) begin
      ack_q <= 1'b1;
      err_q <= 1'b0;
    end else if (!bus_req) begin
      ack_q <= 1'b0;
    end
  end

  assign bus_ack = ack_q;
  assign bus_err = err_q;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  // Each byte lane of a configuration register has its own clock gate, which
  // also opens during reset to load the reset value. No writable field lies
  // above bit 15.
  logic                         sel_pool_wm;
  logic                         sel_bank_wm;
  logic                         sel_retry;
  logic [7:0]                   pool_wm_low_q;
  logic [3:0]                   pool_wm_high_q;
  logic [7:0]                   bank_wm_low_q;
  logic [1:0]                   bank_wm_high_q;
  logic [7:0]                   retry_low_q;
  logic [7:0]                   retry_high_q;
  logic [11:0]                  pool_wm_q;
  logic [9:0]                   bank_wm_q;
  logic [15:0]                  retry_q;
  logic [CLASSES-1:0][11:0]     quota_q;
  logic [IRQ_BITS-1:0]          irq_enable_q;

  assign sel_pool_wm = write_now & (bus_waddr == W_POOL_WM);
  assign sel_bank_wm = write_now & (bus_waddr == W_BANK_WM);
  assign sel_retry   = write_now & (bus_waddr == W_RETRY);

  // Pool watermark
  logic [1:0] pool_wm_clk;

  for (genvar k = 0; k < 2; k++) begin : g_pool_wm_gate
    rbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (sel_pool_wm & bus_wstrb[k])),
      .test_enable (scan_en),
      .gated_clk   (pool_wm_clk[k])
    );
  end

  always_ff @(posedge pool_wm_clk[0]) begin
    pool_wm_low_q <= rst_n ? bus_wdata[7:0] : POOL_WM_RESET[7:0];
  end

  always_ff @(posedge pool_wm_clk[1]) begin
    pool_wm_high_q <= rst_n ? bus_wdata[11:8] : POOL_WM_RESET[11:8];
  end

  assign pool_wm_q = {pool_wm_high_q, pool_wm_low_q};

  // Bank watermark
  logic [1:0] bank_wm_clk;

  for (genvar k = 0; k < 2; k++) begin : g_bank_wm_gate
    rbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (sel_bank_wm & bus_wstrb[k])),
      .test_enable (scan_en),
      .gated_clk   (bank_wm_clk[k])
    );
  end

  always_ff @(posedge bank_wm_clk[0]) begin
    bank_wm_low_q <= rst_n ? bus_wdata[7:0] : BANK_WM_RESET[7:0];
  end

  always_ff @(posedge bank_wm_clk[1]) begin
    bank_wm_high_q <= rst_n ? bus_wdata[9:8] : BANK_WM_RESET[9:8];
  end

  assign bank_wm_q = {bank_wm_high_q, bank_wm_low_q};

  // Retry timeout
  logic [1:0] retry_clk;

  for (genvar k = 0; k < 2; k++) begin : g_retry_gate
    rbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (sel_retry & bus_wstrb[k])),
      .test_enable (scan_en),
      .gated_clk   (retry_clk[k])
    );
  end

  always_ff @(posedge retry_clk[0]) begin
    retry_low_q <= rst_n ? bus_wdata[7:0] : RETRY_TIMEOUT_RESET[7:0];
  end

  always_ff @(posedge retry_clk[1]) begin
    retry_high_q <= rst_n ? bus_wdata[15:8] : RETRY_TIMEOUT_RESET[15:8];
  end

  assign retry_q = {retry_high_q, retry_low_q};

  // Class quotas
  for (genvar c = 0; c < CLASSES; c++) begin : g_quota
    logic       sel;
    logic [1:0] quota_clk;
    logic [7:0] low_q;
    logic [3:0] high_q;

    assign sel = write_now & (bus_waddr == (W_QUOTA + 10'(c)));

    for (genvar k = 0; k < 2; k++) begin : g_gate
      rbm_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n | (sel & bus_wstrb[k])),
        .test_enable (scan_en),
        .gated_clk   (quota_clk[k])
      );
    end

    always_ff @(posedge quota_clk[0]) begin
      low_q <= rst_n ? bus_wdata[7:0] : QUOTA_RESET[7:0];
    end

    always_ff @(posedge quota_clk[1]) begin
      high_q <= rst_n ? bus_wdata[11:8] : QUOTA_RESET[11:8];
    end

    assign quota_q[c] = {high_q, low_q};
  end

  // Interrupt enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else if (write_now & (bus_waddr == W_IRQ_EN) & bus_wstrb[0]) begin
      irq_enable_q <= bus_wdata[IRQ_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Values in force
  // --------------------------------------------------------------------------
  // Both watermarks are formed from the registers in one cycle, so the pool
  // value never lags the bank value. A bank holds at most 768 slots, so every
  // bank watermark from 768 up behaves alike. It is capped at 1,021, so that
  // 4 * bank watermark + 8 still fits the 12-bit pool watermark.
  localparam logic [LOCAL_SLOT_W-1:0] BANK_WM_CEIL = 10'd1021;

  logic [LOCAL_SLOT_W-1:0]         bank_wm_force;
  logic [POOL_W-1:0]               pool_floor;
  logic [LOCAL_SLOT_W-1:0]         bank_wm_force_q;
  logic [POOL_W-1:0]               pool_wm_force_q;
  logic [CLASSES-1:0][COUNT_W-1:0] quota_force_q;
  logic [15:0]                     retry_force_q;

  always_comb begin
    if (bank_wm_q < BANK_WM_FLOOR) begin
      bank_wm_force = BANK_WM_FLOOR;
    end else if (bank_wm_q > BANK_WM_CEIL) begin
      bank_wm_force = BANK_WM_CEIL;
    end else begin
      bank_wm_force = bank_wm_q;
    end
  end

  assign pool_floor = {bank_wm_force, 2'b00} + 12'd8;

  always_ff @(posedge clk) begin
    bank_wm_force_q <= bank_wm_force;
    pool_wm_force_q <= (pool_wm_q > pool_floor) ? pool_wm_q : pool_floor;
    retry_force_q   <= (retry_q == '0) ? 16'd1 : retry_q;
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_quota_force
    always_ff @(posedge clk) begin
      quota_force_q[c] <= (quota_q[c] == '0) ? COUNT_W'(1) : quota_q[c];
    end
  end

  assign bank_wm       = bank_wm_force_q;
  assign pool_wm       = pool_wm_force_q;
  assign quota         = quota_force_q;
  assign retry_timeout = retry_force_q;

  // --------------------------------------------------------------------------
  // Bank error pulses
  // --------------------------------------------------------------------------
  // Captured straight from the bank pins. Pulses are ignored until the banks
  // are ready again after a reset, like their free results.
  logic [BANKS-1:0] ecc_corrected_q;
  logic [BANKS-1:0] ecc_uncorrectable_q;

  always_ff @(posedge clk) begin
    ecc_corrected_q     <= ecc_corrected & {BANKS{banks_ready}};
    ecc_uncorrectable_q <= ecc_uncorrectable & {BANKS{banks_ready}};
  end

  // --------------------------------------------------------------------------
  // Interrupt status and line
  // --------------------------------------------------------------------------
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  logic [IRQ_BITS-1:0] irq_status_q;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic                irq_q;

  assign irq_set   = {|ecc_uncorrectable_q, ev_retry_expired, |free_bad, |free_double};
  assign irq_clear = (write_now & (bus_waddr == W_IRQ_STAT) & bus_wstrb[0]) ? bus_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0][INC_W-1:0] increment;
  logic [COUNTERS-1:0][CNT_W-1:0] count_q;

  assign increment[0]  = INC_W'(ev_admit);
  assign increment[1]  = INC_W'(ev_retry_admit);
  assign increment[2]  = INC_W'(ev_nack_flagged);
  assign increment[3]  = INC_W'(ev_nack_quota);
  assign increment[4]  = INC_W'(ev_nack_pool);
  assign increment[5]  = INC_W'(ev_nack_bank);
  assign increment[6]  = INC_W'(ev_retry_issued);
  assign increment[7]  = INC_W'(ev_retry_expired);
  assign increment[8]  = INC_W'(free_legal[0]) + INC_W'(free_legal[1]);
  assign increment[9]  = INC_W'(free_double[0]) + INC_W'(free_double[1]);
  assign increment[10] = INC_W'(free_bad[0]) + INC_W'(free_bad[1]);
  assign increment[11] = INC_W'(release_taken[0]) + INC_W'(release_taken[1]);
  assign increment[12] = INC_W'(ecc_corrected_q[0]) + INC_W'(ecc_corrected_q[1])
                       + INC_W'(ecc_corrected_q[2]) + INC_W'(ecc_corrected_q[3]);
  assign increment[13] = INC_W'(ecc_uncorrectable_q[0]) + INC_W'(ecc_uncorrectable_q[1])
                       + INC_W'(ecc_uncorrectable_q[2]) + INC_W'(ecc_uncorrectable_q[3]);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[i] <= '0;
      end else begin
        count_q[i] <= count_q[i] + CNT_W'(increment[i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // Not registered here: the AXI side captures it on the axi_clk edge that
  // sees bus_ack, one core cycle or more after the address was set up.
  logic [6:0] read_group;
  logic [2:0] read_class;
  logic [5:0] read_counter_group;
  logic [3:0] read_counter;

  assign read_group         = bus_raddr[9:3];
  assign read_class         = bus_raddr[2:0];
  assign read_counter_group = bus_raddr[9:4];
  assign read_counter       = bus_raddr[3:0];

  always_comb begin
    bus_rdata = '0;
    if (bus_raddr == W_ID) begin
      bus_rdata = BLOCK_ID;
    end else if (bus_raddr == W_STATUS) begin
      bus_rdata = {4'b0, 1'b0, list_length, 3'b0, grants_used, 7'b0, banks_ready};
    end else if (bus_raddr == W_IRQ_STAT) begin
      bus_rdata = 32'(irq_status_q);
    end else if (bus_raddr == W_IRQ_EN) begin
      bus_rdata = 32'(irq_enable_q);
    end else if (bus_raddr == W_POOL_WM) begin
      bus_rdata = 32'(pool_wm_q);
    end else if (bus_raddr == W_BANK_WM) begin
      bus_rdata = 32'(bank_wm_q);
    end else if (bus_raddr == W_RETRY) begin
      bus_rdata = 32'(retry_q);
    end else if (bus_raddr == W_POOL_FREE) begin
      bus_rdata = 32'(pool_free);
    end else if (read_group == W_QUOTA[9:3]) begin
      bus_rdata = 32'(quota_q[read_class]);
    end else if (read_group == W_IN_USE[9:3]) begin
      bus_rdata = 32'(in_use[read_class]);
    end else if (bus_raddr == W_RESERVED) begin
      bus_rdata = 32'(reserved);
    end else if ((read_counter_group == W_COUNTERS[9:4]) & (read_counter < 4'(COUNTERS))) begin
      bus_rdata = count_q[read_counter];
    end
  end

endmodule
