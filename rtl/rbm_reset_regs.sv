// ============================================================================
// rbm_reset_regs.sv : reset registers and bank readiness
// ============================================================================

module rbm_reset_regs
  import rbm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_clk,
  input  logic             axi_aresetn,
  input  logic [BANKS-1:0] init_done,
  output logic             rst_q,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             core_up,
  output logic             banks_ready,
  output logic             axi_rst_q
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  logic rst_hold_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // rst_hold_q and the four bank copies all register rst_q. The keep
  // attribute stops synthesis from merging them, so that each bank copy can be
  // placed near its bank.
  (* keep *) always_ff @(posedge clk) begin
    rst_hold_q <= rst_q;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    logic bank_rst_q;

    (* keep *) always_ff @(posedge clk) begin
      bank_rst_q <= rst_q;
    end

    assign bank_rst_n[b] = bank_rst_q;
  end

  // The AXI side samples this on every other clk edge, so it is held low for
  // one cycle beyond the registered reset to make even a one-cycle reset seen.
  assign core_up = rst_q & rst_hold_q;

  // --------------------------------------------------------------------------
  // Bank readiness
  // --------------------------------------------------------------------------
  // init_done still shows the state before the reset for three edges after
  // rst_q rises (bank reset register, bank flag, capture register), so the
  // flag is ignored until rst_q has been high for three cycles. The flag is
  // cleared from the reset pin itself, like the ready flops that it gates, so
  // no ready can rise on a stale flag in the cycle after a one-cycle reset.
  logic [BANKS-1:0] init_done_q;
  logic [1:0]       settle_q;
  logic             banks_ready_q;

  always_ff @(posedge clk) begin
    init_done_q <= init_done;
    settle_q    <= {settle_q[0], rst_hold_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n | !rst_q) begin
      banks_ready_q <= 1'b0;
    end else begin
      banks_ready_q <= rst_hold_q & (&settle_q) & (&init_done_q);
    end
  end

  assign banks_ready = banks_ready_q;

  // --------------------------------------------------------------------------
  // AXI reset
  // --------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_aresetn;
  end

endmodule
