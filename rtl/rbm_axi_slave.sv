// ============================================================================
// rbm_axi_slave.sv : AXI4-Lite handshake and holding registers
// ============================================================================

module rbm_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic        axi_rst_n,
  input  logic        core_up,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register bus to the core side
  output logic        bus_req,
  output logic        bus_write,
  output logic [9:0]  bus_waddr,
  output logic [15:0] bus_wdata,
  output logic [1:0]  bus_wstrb,
  output logic [9:0]  bus_raddr,
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // The core side runs on clk, of which axi_clk is the divide-by-2 with
  // aligned rising edges. Both clocks come from one source and every path
  // between them is timed as a single clk cycle, so the crossing needs no
  // synchronizer. The core side samples bus_req on each clk edge and the AXI
  // side samples bus_ack on each axi_clk edge. Both are levels that change
  // only after the other side has answered (four-phase), so neither side
  // depends on which clk edge an axi_clk edge falls on.

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [9:0]  awaddr_q;
  logic [15:0] wdata_q;
  logic [1:0]  wstrb_q;
  logic [9:0]  araddr_q;
  logic        abort_write_q;
  logic        abort_read_q;
  logic        req_q;
  logic        req_write_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        link_idle;
  logic        answer;
  logic        write_due;
  logic        read_due;
  logic        issue_write;
  logic        issue_read;
  logic        fail_write;
  logic        fail_read;

  // --------------------------------------------------------------------------
  // Channel transfers
  // --------------------------------------------------------------------------
  assign aw_take = axi_awvalid & awready_q;
  assign w_take  = axi_wvalid & wready_q;
  assign ar_take = axi_arvalid & arready_q;
  assign b_done  = bvalid_q & axi_bready;
  assign r_done  = rvalid_q & axi_rready;

  // An access stays held from its transfer to its response handshake, so at
  // most one write and one read are open.
  assign aw_held_next = axi_rst_n & ((aw_held_q & !b_done) | aw_take);
  assign w_held_next  = axi_rst_n & ((w_held_q & !b_done) | w_take);
  assign ar_held_next = axi_rst_n & ((ar_held_q & !r_done) | ar_take);

  // --------------------------------------------------------------------------
  // Ready flops
  // --------------------------------------------------------------------------
  // Cleared from the reset pin itself. No address is taken while the core
  // domain is in reset.
  always_ff @(posedge axi_clk) begin
    if (!axi_aresetn) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= core_up & !aw_held_next;
      wready_q  <= !w_held_next;
      arready_q <= core_up & !ar_held_next;
    end
  end

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------
  // A channel's ready is high only while its holding register is free, so
  // the register loads the pins on every such cycle. No writable register
  // field lies above bit 15, so only the two low byte lanes are held.
  always_ff @(posedge axi_clk) begin
    if (awready_q) begin
      awaddr_q <= axi_awaddr[11:2];
    end
    if (wready_q) begin
      wdata_q <= axi_wdata[15:0];
      wstrb_q <= axi_wstrb[1:0];
    end
    if (arready_q) begin
      araddr_q <= axi_araddr[11:2];
    end
  end

  // A core reset seen while an address is held turns the access into an error
  // with no effect. core_up is low for at least two clk cycles per reset, so
  // an axi_clk edge always sees it. The edge that first sees core_up low
  // issues nothing either (issue_write and issue_read below), so an access
  // reaches the core side only if it is answered OKAY.
  always_ff @(posedge axi_clk) begin
    abort_write_q <= aw_held_next & (abort_write_q | !core_up);
    abort_read_q  <= ar_held_next & (abort_read_q | !core_up);
  end

  always_ff @(posedge axi_clk) begin
    aw_held_q <= aw_held_next;
    w_held_q  <= w_held_next;
    ar_held_q <= ar_held_next;
  end

  // --------------------------------------------------------------------------
  // Core request
  // --------------------------------------------------------------------------
  // A new request waits until the core side has dropped bus_ack. After an AXI
  // reset bus_req is low, so the core side sees no request, and any answer
  // still on its way is left unread.
  assign link_idle   = !req_q & !bus_ack;
  assign answer      = req_q & bus_ack;
  assign write_due   = aw_held_q & w_held_q & !bvalid_q & !(req_q & req_write_q);
  assign read_due    = ar_held_q & !rvalid_q & !(req_q & !req_write_q);
  assign issue_write = write_due & !abort_write_q & core_up & link_idle;
  assign issue_read  = read_due & !abort_read_q & core_up & link_idle & !(write_due & !abort_write_q);
  assign fail_write  = write_due & abort_write_q;
  assign fail_read   = read_due & abort_read_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      req_q <= 1'b0;
    end else if (answer) begin
      req_q <= 1'b0;
    end else if (issue_write | issue_read) begin
      req_q <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue_write | issue_read) begin
      req_write_q <= issue_write;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  // BVALID and RVALID are cleared from the reset pin like the ready flops, so
  // that they are low from the first edge that samples the reset.
  always_ff @(posedge axi_clk) begin
    if (!axi_aresetn | !axi_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else if (b_done) begin
      bvalid_q <= 1'b0;
    end else if (fail_write) begin
      bvalid_q <= 1'b1;
      bresp_q  <= RESP_SLVERR;
    end else if (answer & req_write_q) begin
      bvalid_q <= 1'b1;
      bresp_q  <= (bus_err | abort_write_q) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_aresetn | !axi_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q  <= RESP_OKAY;
    end else if (r_done) begin
      rvalid_q <= 1'b0;
    end else if (fail_read) begin
      rvalid_q <= 1'b1;
      rresp_q  <= RESP_SLVERR;
    end else if (answer & !req_write_q) begin
      rvalid_q <= 1'b1;
      rresp_q  <= (bus_err | abort_read_q) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (fail_read) begin
      rdata_q <= '0;
    end else if (answer & !req_write_q) begin
      rdata_q <= (bus_err | abort_read_q) ? '0 : bus_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = bresp_q;
  assign axi_rvalid  = rvalid_q;
  assign axi_rresp   = rresp_q;
  assign axi_rdata   = rdata_q;

  assign bus_req   = req_q;
  assign bus_write = req_write_q;
  assign bus_waddr = awaddr_q;
  assign bus_wdata = wdata_q;
  assign bus_wstrb = wstrb_q;
  assign bus_raddr = araddr_q;

endmodule
