// ============================================================================
// rbm_tb.sv : self-checking testbench of rbm_top
// ============================================================================

module rbm_tb;

  import rbm_pkg::*;
  import rbm_ref_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk;
  logic        rst_n;
  logic        req_valid  [2];
  logic        req_ready  [2];
  logic [63:0] req_header [2];
  logic        gnt_valid  [2];
  logic [39:0] gnt_data   [2];
  logic        free_valid [2];
  logic        free_ready [2];
  logic [11:0] free_slot  [2];
  logic        rel_valid  [2];
  logic        rel_ready  [2];
  logic [47:0] rel_record [2];
  logic        retry_valid;
  logic        retry_ready;
  logic [47:0] retry_data;
  logic        axi_clk;
  logic        axi_aresetn;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        irq;

  rbm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req0_valid  (req_valid[0]),
    .req1_valid  (req_valid[1]),
    .req0_ready  (req_ready[0]),
    .req1_ready  (req_ready[1]),
    .req0_header (req_header[0]),
    .req1_header (req_header[1]),
    .gnt0_valid  (gnt_valid[0]),
    .gnt1_valid  (gnt_valid[1]),
    .gnt0_data   (gnt_data[0]),
    .gnt1_data   (gnt_data[1]),
    .free0_valid (free_valid[0]),
    .free1_valid (free_valid[1]),
    .free0_ready (free_ready[0]),
    .free1_ready (free_ready[1]),
    .free0_slot  (free_slot[0]),
    .free1_slot  (free_slot[1]),
    .rel0_valid  (rel_valid[0]),
    .rel1_valid  (rel_valid[1]),
    .rel0_ready  (rel_ready[0]),
    .rel1_ready  (rel_ready[1]),
    .rel0_record (rel_record[0]),
    .rel1_record (rel_record[1]),
    .retry_valid (retry_valid),
    .retry_ready (retry_ready),
    .retry_data  (retry_data),
    .axi_clk     (axi_clk),
    .axi_aresetn (axi_aresetn),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .irq         (irq)
  );

  // ==========================================================================
  // Run control and failures
  // ==========================================================================
  localparam int MAX_LATENCY   = 8;
  localparam int FRONTIER_LAG  = 12;
  localparam int INIT_LIMIT    = 600;
  localparam int RESET_GRACE   = 3;
  localparam int RECORDS_BOUND = 11;

  real   period_ns;
  int    cycle;
  string test_name;
  int    seed;
  int    watchdog_cycles;
  int    failures;
  string failure_text[$];
  int    checks;
  bit    trace;

  function automatic void fail(string text);
    failures++;
    $display("%0d ERROR %s", cycle, text);
    if (failure_text.size() < 40) failure_text.push_back($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) fail(text);
  endfunction

  // The simulator stops at the first $error unless told otherwise, so each
  // failure is printed when found and raised again as $error at the end.
  final begin
    foreach (failure_text[i]) $error("%s", failure_text[i]);
    if (failures > 0) $display("%0d failures", failures);
    if (failures == 0 && test_name != "") $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // axi_clk is clk divided by two and rises with every other clk rising edge.
  // Both are set in one step so that no process sees one edge without the other.
  initial begin
    clk     = 0;
    axi_clk = 0;
    cycle   = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk     = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 0;
    end
  end

  // ==========================================================================
  // Reference model and scoreboard state
  // ==========================================================================
  rbm_ref model;

  typedef struct {
    logic [63:0] header;
    int          not_before;
    int          pair;
  } req_item_t;

  typedef struct {
    logic [11:0] slot;
    int          not_before;
    int          pair;
  } free_item_t;

  typedef struct {
    logic [63:0] header;
    int          accept;
    int          lane;
    bit          known;
    bit          granted;
    int          slot;
    int          reason;
    int          latency;
  } request_t;

  typedef struct {
    bit          legal;
    bit          bad;
    logic [47:0] record;
    int          model_id;
    int          slot;
    int          accept;
    bit          seen;
  } free_expect_t;

  // Driver queues
  req_item_t   req_queue  [2][$];
  free_item_t  free_queue [2][$];

  // Requests accepted and not yet decided by the model
  request_t    requests[int];
  int          lane_pending[2][$];
  int          decide_order[$];
  int          next_request_id;

  // Outcome of every request by sequence number, for directed cases
  request_t    outcome[int];
  logic [63:0] header_by_seq[int];
  int          next_seq;

  // Slots held by the host
  bit          held        [4096];
  int          held_source [4096];
  int          held_seq    [4096];
  int          held_class  [4096];
  bit          free_queued [4096];
  int          held_list   [4][$];
  bit [3:0]    tolerate_banks;

  // Release records expected per free lane, in free order
  free_expect_t rel_expect[2][$];

  // Retry output
  bit          retry_holding;
  logic [47:0] retry_held_data;
  int          retry_grants_seen;
  int          retry_taken_count;
  bit          auto_retry;
  int          auto_retry_delay;
  int          retry_log_source[$];
  int          retry_log_seq[$];
  int          retry_log_count[$];
  int          retry_log_edge[$];
  int          retry_take_edge[$];
  int          seq_outstanding[int];
  bit          seq_granted[int];
  bit          seq_grant_kept[int];
  int          stale_grants;

  // Output holding checks
  bit          rel_hold      [2];
  logic [47:0] rel_hold_data [2];

  // Reset tracking
  bit          core_in_reset;
  int          core_reset_edge;
  int          core_release_edge;
  int          init_done_edge;
  bit          ready_pending;
  int          ready_rise[4];
  int          first_free_accept[2];
  int          frontier_start;
  bit          axi_in_reset;
  int          axi_reset_edge;
  int          axi_epoch;

  // Statistics
  int          latency_max;
  int          requests_total;
  int          grants_total;
  int          nacks_total[8];
  int          frees_total;
  int          records_total;
  bit          window_open;
  int          window_start;
  int          window_end;
  int          window_requests;
  int          window_admissions;
  int          window_frees;
  int          window_latency_max;
  int          bank_grants[4];

  // Handshake tasks for the drivers
  logic        rel_ready_mode [2];
  int          rel_ready_random;
  int          retry_ready_random;

  // ==========================================================================
  // Initial values
  // ==========================================================================
  initial begin
    model           = new();
    failures        = 0;
    checks          = 0;
    test_name       = "";
    next_request_id = 0;
    next_seq        = 1;
    tolerate_banks  = '0;
    retry_holding   = 0;
    retry_grants_seen = 0;
    retry_taken_count = 0;
    stale_grants      = 0;
    auto_retry      = 1;
    auto_retry_delay= 0;
    core_in_reset   = 0;
    core_reset_edge = -100;
    core_release_edge = -100;
    init_done_edge  = -1;
    ready_pending   = 0;
    frontier_start  = 0;
    axi_in_reset    = 0;
    axi_reset_edge  = -100;
    axi_epoch       = 0;
    latency_max     = 0;
    requests_total  = 0;
    grants_total    = 0;
    frees_total     = 0;
    records_total   = 0;
    window_open     = 0;
    rel_ready_random   = 0;
    retry_ready_random = 0;
    for (int i = 0; i < 8; i++) nacks_total[i] = 0;
    for (int b = 0; b < 4; b++) bank_grants[b] = 0;
    for (int s = 0; s < 4096; s++) begin
      held[s]        = 0;
      free_queued[s] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      req_valid[l]      = 0;
      req_header[l]     = '0;
      free_valid[l]     = 0;
      free_slot[l]      = '0;
      rel_ready[l]      = 1;
      rel_ready_mode[l] = 1;
      rel_hold[l]       = 0;
    end
    rst_n       = 0;
    axi_aresetn = 0;
    retry_ready = 1;
    axi_awvalid = 0;
    axi_awaddr  = '0;
    axi_wvalid  = 0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1;
    axi_arvalid = 0;
    axi_araddr  = '0;
    axi_rready  = 1;
    scan_en     = 0;
    scan_in     = '0;
  end

  // ==========================================================================
  // Scoreboard tasks
  // ==========================================================================
  function automatic int local_index(int slot);
    return slot & 12'h3ff;
  endfunction

  function automatic void hold_slot(int slot, logic [63:0] header);
    held[slot]        = 1;
    held_source[slot] = header_source(header);
    held_seq[slot]    = header_seq(header);
    held_class[slot]  = header_class(header);
    held_list[slot >> 10].push_back(slot);
  endfunction

  function automatic void release_slot(int slot);
    int bank;
    bank = slot >> 10;
    held[slot] = 0;
    foreach (held_list[bank][i])
      if (held_list[bank][i] == slot) begin
        held_list[bank].delete(i);
        break;
      end
  endfunction

  // Forget everything in flight: core reset
  function automatic void scoreboard_reset(int at_edge);
    requests.delete();
    for (int l = 0; l < 2; l++) begin
      lane_pending[l].delete();
      rel_expect[l].delete();
      rel_hold[l] = 0;
    end
    decide_order.delete();
    for (int s = 0; s < 4096; s++) begin
      held[s]        = 0;
      free_queued[s] = 0;
    end
    for (int b = 0; b < 4; b++) held_list[b].delete();
    retry_holding  = 0;
    tolerate_banks = '0;
    seq_outstanding.delete();
    seq_grant_kept.delete();
    model.reset(at_edge);
    frontier_start = at_edge + 1;
  endfunction

  // ==========================================================================
  // Monitor: every check of the ports, at each rising edge of clk
  // ==========================================================================
  // Values read here are those sampled by the edge: the design updates its
  // flops after this process has read them, and the bench drives on falling edges.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end
    monitor_reset();
    monitor_requests();
    monitor_grants();
    monitor_frees();
    monitor_releases();
    monitor_retry();
    if (axi_clk) monitor_axi();
    run_frontier();
  end

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  function automatic void monitor_reset();
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset   = 1;
        core_reset_edge = cycle;
        init_done_edge  = -1;
        first_free_accept[0] = -1;
        first_free_accept[1] = -1;
        scoreboard_reset(cycle);
      end else begin
        for (int l = 0; l < 2; l++) begin
          check(req_ready[l] == 0, $sformatf("req%0d_ready is 1 during core reset", l));
          check(free_ready[l] == 0, $sformatf("free%0d_ready is 1 during core reset", l));
          if (!in_reset_grace()) begin
            check(gnt_valid[l] == 0, $sformatf("gnt%0d_valid is 1 during core reset", l));
            check(rel_valid[l] == 0, $sformatf("rel%0d_valid is 1 during core reset", l));
          end
        end
        if (!in_reset_grace()) check(retry_valid == 0, "retry_valid is 1 during core reset");
      end
      core_release_edge = -1;
    end else if (core_in_reset || ready_pending) begin
      if (core_release_edge < 0) begin
        core_release_edge = cycle;
        ready_pending     = 1;
        for (int i = 0; i < 4; i++) ready_rise[i] = -1;
      end
      for (int l = 0; l < 2; l++) begin
        if (req_ready[l] && ready_rise[l] < 0) ready_rise[l] = cycle;
        if (free_ready[l] && ready_rise[2 + l] < 0) ready_rise[2 + l] = cycle;
      end
      if (core_in_reset && (req_ready[0] || req_ready[1] || free_ready[0] || free_ready[1])) begin
        core_in_reset  = 0;
        init_done_edge = cycle;
      end
      if (ready_rise[0] >= 0 && ready_rise[1] >= 0 && ready_rise[2] >= 0 && ready_rise[3] >= 0) begin
        ready_pending = 0;
        $display("%0d core reset over: lanes ready %0d, %0d, %0d and %0d cycles after rst_n rose", cycle,
                 ready_rise[0] - core_release_edge, ready_rise[1] - core_release_edge,
                 ready_rise[2] - core_release_edge, ready_rise[3] - core_release_edge);
      end else if (cycle - core_release_edge > INIT_LIMIT) begin
        fail($sformatf("lanes still not ready %0d cycles after core reset", INIT_LIMIT));
        core_in_reset = 0;
        ready_pending = 0;
      end
    end
  endfunction

  function automatic bit in_reset_grace();
    return (cycle <= core_reset_edge + RESET_GRACE);
  endfunction

  // --------------------------------------------------------------------------
  // Request lanes
  // --------------------------------------------------------------------------
  function automatic void monitor_requests();
    request_t request;
    for (int l = 0; l < 2; l++) begin
      if (req_valid[l] && req_ready[l]) begin
        if (req_queue[l].size() > 0) void'(req_queue[l].pop_front());
        if (core_in_reset || !rst_n) continue;
        request.header  = req_header[l];
        request.accept  = cycle;
        request.lane    = l;
        request.known   = 0;
        request.granted = 0;
        request.slot    = 0;
        request.reason  = 0;
        request.latency = 0;
        requests[next_request_id] = request;
        seq_outstanding[header_seq(request.header)] = seq_outstanding.exists(header_seq(request.header)) ?
                                                      seq_outstanding[header_seq(request.header)] + 1 : 1;
        lane_pending[l].push_back(next_request_id);
        decide_order.push_back(next_request_id);
        next_request_id++;
        requests_total++;
        if (window_open && cycle >= window_start && cycle < window_end) window_requests++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Grant lanes: one word per request, in order, within the latency bound
  // --------------------------------------------------------------------------
  function automatic void monitor_grants();
    int       id;
    request_t request;
    logic [1:0] status;
    int       slot;
    int       reason;
    int       seq;
    for (int l = 0; l < 2; l++) begin
      // a request whose grant is overdue
      if (lane_pending[l].size() > 0) begin
        id = lane_pending[l][0];
        if (cycle - requests[id].accept > MAX_LATENCY && !gnt_valid[l]) begin
          fail($sformatf("lane %0d request seq %0d accepted at %0d has no grant after %0d cycles",
                         l, header_seq(requests[id].header), requests[id].accept, MAX_LATENCY));
          void'(lane_pending[l].pop_front());
          model.lost_sync = 1;
        end
      end
      if (!gnt_valid[l]) continue;
      if (in_reset_grace()) begin
        if (lane_pending[l].size() > 0) void'(lane_pending[l].pop_front());
        continue;
      end
      if (lane_pending[l].size() == 0) begin
        fail($sformatf("gnt%0d_valid with no request outstanding (data 0x%010h)", l, gnt_data[l]));
        continue;
      end
      id      = lane_pending[l].pop_front();
      request = requests[id];
      status  = gnt_data[l][GNT_STATUS_LSB +: 2];
      slot    = int'(gnt_data[l][GNT_SLOT_LSB +: SLOT_W]);
      seq     = int'(gnt_data[l][GNT_SEQ_LSB +: SEQ_W]);
      request.latency = cycle - request.accept;
      request.known   = 1;
      if (request.latency > latency_max) latency_max = request.latency;
      if (window_open && request.accept >= window_start && request.latency > window_latency_max)
        window_latency_max = request.latency;
      check(request.latency <= MAX_LATENCY,
            $sformatf("lane %0d grant latency %0d cycles for seq %0d", l, request.latency, header_seq(request.header)));
      check(seq == header_seq(request.header),
            $sformatf("lane %0d grant carries seq %0d, request in order is seq %0d", l, seq, header_seq(request.header)));
      if (status == STATUS_GRANTED) begin
        request.granted = 1;
        request.slot    = slot;
        grants_total++;
        bank_grants[slot >> 10]++;
        if (window_open && request.accept >= window_start && request.accept < window_end) window_admissions++;
        if (tolerate_banks[slot >> 10]) begin
          if (trace && (local_index(slot) >= SLOTS_PER_BANK || held[slot]))
            $display("%0d note: bank %0d granted slot 0x%03h after an uncorrectable free-list word", cycle, slot >> 10, slot);
        end else begin
          check(local_index(slot) < SLOTS_PER_BANK,
                $sformatf("lane %0d granted slot 0x%03h, local index out of range", l, slot));
          check(!held[slot],
                $sformatf("lane %0d granted slot 0x%03h, held by source %0d seq %0d", l, slot, held_source[slot], held_seq[slot]));
        end
        if (!held[slot]) hold_slot(slot, request.header);
      end else if (status == STATUS_NACKED) begin
        reason = slot & 7;
        request.reason = reason;
        nacks_total[reason]++;
        check(slot >> 3 == 0, $sformatf("lane %0d NACK slot field 0x%03h has bits above the reason", l, slot));
        check(reason >= 1 && reason <= 4, $sformatf("lane %0d NACK reason %0d", l, reason));
      end else begin
        fail($sformatf("lane %0d grant status %02b", l, status));
      end
      requests[id] = request;
      outcome[seq] = request;
      if (seq_outstanding.exists(seq)) seq_outstanding[seq]--;
      seq_granted[seq] = request.granted;
      if (seq_grant_kept.exists(seq)) begin
        if (!request.granted && auto_retry) queue_request(l, header_by_seq[seq], cycle + auto_retry_delay, 0);
        seq_grant_kept.delete(seq);
      end
      if (trace) $display("%0d gnt%0d source %0d seq %0d class %0d accepted %0d: %s", cycle, l, header_source(request.header),
                          seq, header_class(request.header), request.accept,
                          request.granted ? $sformatf("slot 0x%03h", request.slot) : $sformatf("NACK %0d", request.reason));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Free lanes
  // --------------------------------------------------------------------------
  function automatic void monitor_frees();
    free_expect_t expect_entry;
    int slot;
    for (int l = 0; l < 2; l++) begin
      if (!(free_valid[l] && free_ready[l])) continue;
      if (free_queue[l].size() > 0) void'(free_queue[l].pop_front());
      slot = int'(free_slot[l]);
      free_queued[slot] = 0;
      if (core_in_reset || !rst_n) continue;
      if (first_free_accept[l] < 0) first_free_accept[l] = cycle;
      frees_total++;
      if (window_open && cycle >= window_start && cycle < window_end) window_frees++;
      expect_entry.slot   = slot;
      expect_entry.accept = cycle;
      expect_entry.seen   = 0;
      expect_entry.bad    = (local_index(slot) >= SLOTS_PER_BANK);
      expect_entry.legal  = !expect_entry.bad && held[slot];
      expect_entry.model_id = -1;
      expect_entry.record = '0;
      if (expect_entry.legal) begin
        expect_entry.record   = make_record(slot, held_source[slot], held_seq[slot]);
        expect_entry.model_id = model.free_accepted(cycle, slot, held_class[slot], held_seq[slot]);
        release_slot(slot);
      end else begin
        model.illegal_free(expect_entry.bad);
      end
      rel_expect[l].push_back(expect_entry);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Release lanes: one record per legal free, in free order, held until taken
  // --------------------------------------------------------------------------
  function automatic void monitor_releases();
    int legal_outstanding;
    for (int l = 0; l < 2; l++) begin
      if (rel_hold[l] && !in_reset_grace()) begin
        check(rel_valid[l] == 1, $sformatf("rel%0d_valid fell before the record was taken", l));
        check(rel_record[l] == rel_hold_data[l], $sformatf("rel%0d_record changed before it was taken", l));
      end
      rel_hold[l] = 0;
      if (!rel_valid[l]) continue;
      if (in_reset_grace()) continue;
      // illegal frees ahead of the record made no record
      while (rel_expect[l].size() > 0 && !rel_expect[l][0].legal) void'(rel_expect[l].pop_front());
      if (rel_expect[l].size() == 0) begin
        fail($sformatf("rel%0d record 0x%012h with no legal free outstanding", l, rel_record[l]));
        continue;
      end
      if (rel_record[l] != rel_expect[l][0].record) begin
        fail($sformatf("rel%0d record slot 0x%03h source %0d seq %0d, expected slot 0x%03h source %0d seq %0d",
                       l, rel_record[l][REL_SLOT_LSB +: SLOT_W], rel_record[l][REL_SOURCE_LSB +: SOURCE_W],
                       rel_record[l][REL_SEQ_LSB +: SEQ_W],
                       rel_expect[l][0].record[REL_SLOT_LSB +: SLOT_W],
                       rel_expect[l][0].record[REL_SOURCE_LSB +: SOURCE_W],
                       rel_expect[l][0].record[REL_SEQ_LSB +: SEQ_W]));
      end
      if (!rel_expect[l][0].seen) begin
        rel_expect[l][0].seen = 1;
        model.release_seen(rel_expect[l][0].model_id, cycle);
      end
      if (rel_ready[l]) begin
        void'(rel_expect[l].pop_front());
        model.release_taken();
        records_total++;
      end else begin
        rel_hold[l]      = 1;
        rel_hold_data[l] = rel_record[l];
      end
    end
    for (int l = 0; l < 2; l++) begin
      legal_outstanding = 0;
      foreach (rel_expect[l][i]) if (rel_expect[l][i].legal) legal_outstanding++;
      check(legal_outstanding <= RECORDS_BOUND,
            $sformatf("lane %0d holds %0d legal frees without records, more than the skid buffer and release FIFO allow",
                      l, legal_outstanding));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Retry lane
  // --------------------------------------------------------------------------
  function automatic void monitor_retry();
    int source;
    int seq;
    int count;
    model.note_retry_valid(cycle, retry_valid && !in_reset_grace());
    if (!retry_valid || in_reset_grace()) begin
      if (retry_holding && !in_reset_grace()) fail("retry_valid fell before the grant was taken");
      retry_holding = 0;
      return;
    end
    source = int'(retry_data[RTY_SOURCE_LSB +: SOURCE_W]);
    seq    = int'(retry_data[RTY_SEQ_LSB +: SEQ_W]);
    count  = int'(retry_data[RTY_COUNT_LSB +: COUNT_W]);
    if (trace) $display("%0d retry_valid source %0d seq %0d count %0d ready %0b", cycle, source, seq, count, retry_ready);
    if (retry_holding) begin
      check(retry_data == retry_held_data, "retry_data changed before it was taken");
    end else begin
      retry_grants_seen++;
      model.retry_visible(cycle, source, seq, count);
      retry_log_source.push_back(source);
      retry_log_seq.push_back(seq);
      retry_log_count.push_back(count);
      retry_log_edge.push_back(cycle);
      retry_take_edge.push_back(-1);
    end
    retry_holding   = 1;
    retry_held_data = retry_data;
    if (retry_ready) begin
      retry_holding = 0;
      retry_taken_count++;
      retry_take_edge[retry_take_edge.size() - 1] = cycle;
      model.retry_taken(cycle, source);
      // the host uses a grant at once, keeps it while the request is outstanding,
      // and drops it when the request was granted meanwhile (stale grant)
      if (auto_retry && header_by_seq.exists(seq)) begin
        if (seq_outstanding.exists(seq) && seq_outstanding[seq] > 0) seq_grant_kept[seq] = 1;
        else if (seq_granted.exists(seq) && seq_granted[seq]) stale_grants++;
        else queue_request(cycle % 2, header_by_seq[seq], cycle + auto_retry_delay, 0);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Model frontier: decisions in order, FRONTIER_LAG edges behind
  // --------------------------------------------------------------------------
  function automatic void run_frontier();
    int        at_edge;
    decision_t lanes[2];
    int        id;
    at_edge = cycle - FRONTIER_LAG;
    if (at_edge < frontier_start) return;
    model.advance(at_edge);
    lanes[0].valid = 0;
    lanes[1].valid = 0;
    while (decide_order.size() > 0 && requests[decide_order[0]].accept + DECIDE_OFFSET <= at_edge) begin
      id = decide_order.pop_front();
      if (requests[id].accept + DECIDE_OFFSET == at_edge) begin
        if (!requests[id].known) model.lost_sync = 1;
        lanes[requests[id].lane].valid   = 1;
        lanes[requests[id].lane].header  = requests[id].header;
        lanes[requests[id].lane].granted = requests[id].granted;
        lanes[requests[id].lane].slot    = requests[id].slot;
        lanes[requests[id].lane].reason  = requests[id].reason;
      end
      requests.delete(id);
    end
    if (lanes[0].valid || lanes[1].valid) model.decide_pair(at_edge, lanes);
    model.advance_after(at_edge);
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  // ==========================================================================
  // Drivers: all inputs change on falling edges of clk
  // ==========================================================================
  always @(negedge clk) begin
    generate_traffic();
    drive_requests();
    drive_frees();
    drive_ready();
  end

  function automatic bit head_ready(int l);
    return req_queue[l].size() > 0 && req_queue[l][0].not_before <= cycle;
  endfunction

  function automatic void drive_requests();
    bit go[2];
    for (int l = 0; l < 2; l++) go[l] = head_ready(l) && req_queue[l][0].pair == 0;
    // a pair goes only when both lanes will take it at the next edge
    if (head_ready(0) && head_ready(1) && req_queue[0][0].pair != 0 &&
        req_queue[0][0].pair == req_queue[1][0].pair && req_ready[0] && req_ready[1]) begin
      go[0] = 1;
      go[1] = 1;
    end
    for (int l = 0; l < 2; l++) begin
      req_valid[l] = go[l];
      if (go[l]) req_header[l] = req_queue[l][0].header;
    end
  endfunction

  function automatic bit free_head_ready(int l);
    return free_queue[l].size() > 0 && free_queue[l][0].not_before <= cycle;
  endfunction

  function automatic void drive_frees();
    bit go[2];
    for (int l = 0; l < 2; l++) go[l] = free_head_ready(l) && free_queue[l][0].pair == 0;
    if (free_head_ready(0) && free_head_ready(1) && free_queue[0][0].pair != 0 &&
        free_queue[0][0].pair == free_queue[1][0].pair && free_ready[0] && free_ready[1]) begin
      go[0] = 1;
      go[1] = 1;
    end
    for (int l = 0; l < 2; l++) begin
      free_valid[l] = go[l];
      if (go[l]) free_slot[l] = free_queue[l][0].slot;
    end
  endfunction

  function automatic void drive_ready();
    for (int l = 0; l < 2; l++)
      rel_ready[l] = (rel_ready_random > 0) ? ($urandom_range(99) >= rel_ready_random) : rel_ready_mode[l];
    if (retry_ready_random > 0) retry_ready = ($urandom_range(99) >= retry_ready_random);
  endfunction

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  int pair_counter = 1;

  function automatic logic [63:0] new_header(int source, int cls);
    logic [63:0] header;
    header = make_header(source, next_seq, cls, $urandom_range(16383), $urandom_range(2047));
    header_by_seq[next_seq] = header;
    next_seq++;
    return header;
  endfunction

  function automatic void queue_request(int lane, logic [63:0] header, int not_before, int pair);
    req_item_t item;
    item.header     = header;
    item.not_before = not_before;
    item.pair       = pair;
    req_queue[lane].push_back(item);
  endfunction

  function automatic void queue_free(int lane, int slot, int not_before, int pair);
    free_item_t item;
    item.slot       = slot[11:0];
    item.not_before = not_before;
    item.pair       = pair;
    free_queue[lane].push_back(item);
    if (slot < 4096) free_queued[slot] = 1;
  endfunction

  // Requests: returns the sequence number
  function automatic int send(int lane, int source, int cls);
    logic [63:0] header;
    header = new_header(source, cls);
    queue_request(lane, header, cycle + 1, 0);
    return header_seq(header);
  endfunction

  // Two requests in one cycle, both accepted at one edge
  function automatic void send_pair(int source0, int cls0, int source1, int cls1,
                                    output int seq0, output int seq1);
    logic [63:0] header0;
    logic [63:0] header1;
    header0 = new_header(source0, cls0);
    header1 = new_header(source1, cls1);
    queue_request(0, header0, cycle + 1, pair_counter);
    queue_request(1, header1, cycle + 1, pair_counter);
    pair_counter++;
    seq0 = header_seq(header0);
    seq1 = header_seq(header1);
  endfunction

  // A held slot of this bank that is not queued for a free yet (oldest first)
  function automatic int pick_held(int bank);
    foreach (held_list[bank][i])
      if (!free_queued[held_list[bank][i]]) return held_list[bank][i];
    return -1;
  endfunction

  function automatic int pick_held_class(int cls);
    for (int b = 0; b < 4; b++)
      foreach (held_list[b][i])
        if (!free_queued[held_list[b][i]] && held_class[held_list[b][i]] == cls) return held_list[b][i];
    return -1;
  endfunction

  function automatic int held_in_bank(int bank);
    int count;
    count = 0;
    foreach (held_list[bank][i]) if (!free_queued[held_list[bank][i]]) count++;
    return count;
  endfunction

  function automatic int held_total();
    return held_in_bank(0) + held_in_bank(1) + held_in_bank(2) + held_in_bank(3);
  endfunction

  // Two held slots in different banks, from the banks that hold most
  function automatic bit pick_two(output int slot0, output int slot1);
    int first;
    int second;
    int count[4];
    for (int b = 0; b < 4; b++) count[b] = gen_free_banks[b] ? held_in_bank(b) : -1;
    first = 0;
    for (int b = 1; b < 4; b++) if (count[b] > count[first]) first = b;
    second = (first == 0) ? 1 : 0;
    for (int b = 0; b < 4; b++) if (b != first && count[b] > count[second]) second = b;
    if (count[first] < 0 || count[second] < 0) return 0;
    slot0 = pick_held(first);
    slot1 = pick_held(second);
    return slot0 >= 0 && slot1 >= 0;
  endfunction

  // A random held slot of a random bank, and one of another bank
  function automatic int pick_random(int bank);
    int start;
    int size;
    size = held_list[bank].size();
    if (size == 0) return -1;
    start = $urandom_range(size - 1);
    for (int i = 0; i < size; i++)
      if (!free_queued[held_list[bank][(start + i) % size]]) return held_list[bank][(start + i) % size];
    return -1;
  endfunction

  function automatic bit pick_two_random(output int slot0, output int slot1);
    int first;
    int second;
    first  = $urandom_range(3);
    second = (first + 1 + $urandom_range(2)) % 4;
    slot0  = pick_random(first);
    slot1  = pick_random(second);
    return slot0 >= 0 && slot1 >= 0;
  endfunction

  // ==========================================================================
  // Generated traffic
  // ==========================================================================
  // Modes of the background generator
  localparam int GEN_OFF      = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM   = 2;
  localparam int GEN_STORM    = 3;

  int gen_mode;
  bit gen_requests;
  bit gen_frees;
  int gen_source_base;
  int gen_source_count;
  int gen_source_step;
  int gen_class_base;
  int gen_class_count;
  int gen_request_rate;
  int gen_free_rate;
  int gen_hold_target;
  int gen_source_next;
  int gen_bad_rate;
  bit [3:0] gen_free_banks;

  initial begin
    gen_mode         = GEN_OFF;
    gen_requests     = 0;
    gen_frees        = 0;
    gen_source_base  = 0;
    gen_source_count = 1024;
    gen_source_step  = 1;
    gen_class_base   = 0;
    gen_class_count  = 8;
    gen_request_rate = 100;
    gen_free_rate    = 100;
    gen_hold_target  = 1024;
    gen_source_next  = 0;
    gen_bad_rate     = 0;
    gen_free_banks   = 4'b1111;
  end

  function automatic int gen_source();
    int source;
    source = (gen_source_base + gen_source_step * gen_source_next) % SOURCES;
    gen_source_next = (gen_source_next + 1) % gen_source_count;
    return source;
  endfunction

  function automatic void generate_traffic();
    int slot0;
    int slot1;
    int source;
    if (gen_mode == GEN_OFF || core_in_reset || !rst_n) return;

    // requests: keep each lane busy at the chosen rate
    if (gen_requests)
      for (int l = 0; l < 2; l++)
        if (req_queue[l].size() < 2 && $urandom_range(99) < gen_request_rate) begin
          source = (gen_mode == GEN_RANDOM) ? (gen_source_base + gen_source_step * $urandom_range(gen_source_count - 1)) % SOURCES
                                            : gen_source();
          queue_request(l, new_header(source, gen_class_base + $urandom_range(gen_class_count - 1)), cycle, 0);
        end

    // frees: one per lane, two banks, once enough slots are held
    if (gen_frees && free_queue[0].size() == 0 && free_queue[1].size() == 0 &&
        held_total() > ((gen_mode == GEN_WORKLOAD) ? gen_hold_target : 0) &&
        $urandom_range(99) < gen_free_rate) begin
      if (gen_mode == GEN_RANDOM ? pick_two_random(slot0, slot1) : pick_two(slot0, slot1)) begin
        queue_free(0, slot0, cycle, 0);
        queue_free(1, slot1, cycle, 0);
      end else if (gen_mode == GEN_RANDOM) begin
        for (int b = 0; b < 4; b++) begin
          slot0 = pick_held(b);
          if (slot0 >= 0) begin
            queue_free($urandom_range(1), slot0, cycle, 0);
            break;
          end
        end
      end
    end

    // bad slot indices, which are never owned
    if (gen_bad_rate > 0 && $urandom_range(999) < gen_bad_rate && free_queue[1].size() == 0)
      queue_free(1, ($urandom_range(3) << 10) | (SLOTS_PER_BANK + $urandom_range(255)), cycle, 0);
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Inputs change at the falling edge of clk in the low half of axi_clk, so
  // they are stable for the next rising edge of axi_clk.
  int axi_aw_edge;
  int axi_ar_edge;
  int axi_w_edge;
  int axi_b_edge;
  int axi_r_edge;
  bit axi_b_seen;
  bit axi_r_seen;
  int axi_writes_open;
  int axi_reads_open;
  int axi_answers_at_reset;
  bit axi_b_hold;
  bit axi_r_hold;
  logic [1:0]  axi_bresp_hold;
  logic [1:0]  axi_rresp_hold;
  logic [31:0] axi_rdata_hold;

  initial begin
    axi_writes_open = 0;
    axi_reads_open  = 0;
    axi_b_hold      = 0;
    axi_r_hold      = 0;
    axi_answers_at_reset = 0;
    axi_b_seen      = 0;
    axi_r_seen      = 0;
  end

  task automatic axi_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // Response code expected for a transaction accepted at edge accept whose
  // response rose at edge rise: SLVERR when a core reset came in between. A
  // response that rises at the reset edge or at the first axi_clk edge after
  // it answers an access that the core domain made before the reset, and is OKAY.
  function automatic bit slverr_required(int accept, int rise);
    if (core_reset_edge >= accept - 2 && (rise == core_reset_edge || rise == core_reset_edge + 1))
      axi_answers_at_reset++;
    return core_reset_edge >= accept - 2 && core_reset_edge + 1 < rise;
  endfunction

  // Called from the clk monitor on the edges where axi_clk rises, so that
  // both monitors count edges alike.
  function automatic void monitor_axi();
    // a response seen first here rose at the axi_clk edge before
    if (axi_bvalid && !axi_b_seen) axi_b_edge = cycle - 2;
    if (axi_rvalid && !axi_r_seen) axi_r_edge = cycle - 2;
    axi_b_seen = axi_bvalid;
    axi_r_seen = axi_rvalid;
    if (!axi_aresetn) begin
      if (!axi_in_reset) begin
        axi_in_reset   = 1;
        axi_reset_edge = cycle;
        axi_epoch++;
      end else begin
        check(!axi_awready && !axi_wready && !axi_arready, "AXI ready output is 1 during AXI reset");
        if (cycle > axi_reset_edge + 2)
          check(!axi_bvalid && !axi_rvalid, "AXI response valid during AXI reset");
      end
      axi_writes_open = 0;
      axi_reads_open  = 0;
      axi_b_hold      = 0;
      axi_r_hold      = 0;
    end else begin
      axi_in_reset = 0;
      if (!rst_n && cycle > core_reset_edge + 2)
        check(!axi_awready && !axi_arready, "AXI address ready is 1 during core reset");
      if (axi_b_hold) begin
        check(axi_bvalid, "axi_bvalid fell before the response was taken");
        check(axi_bresp == axi_bresp_hold, "axi_bresp changed before the response was taken");
      end
      if (axi_r_hold) begin
        check(axi_rvalid, "axi_rvalid fell before the response was taken");
        check(axi_rresp == axi_rresp_hold && axi_rdata == axi_rdata_hold,
              "axi_rdata or axi_rresp changed before the response was taken");
      end
      if (axi_awvalid && axi_awready) begin
        axi_aw_edge = cycle;
        axi_writes_open++;
      end
      if (axi_wvalid && axi_wready) axi_w_edge = cycle;
      if (axi_arvalid && axi_arready) begin
        axi_ar_edge = cycle;
        axi_reads_open++;
      end
      if (axi_bvalid && cycle > axi_reset_edge + 4)
        check(axi_writes_open > 0, "axi_bvalid with no write outstanding");
      if (axi_rvalid && cycle > axi_reset_edge + 4)
        check(axi_reads_open > 0, "axi_rvalid with no read outstanding");
      axi_b_hold = axi_bvalid && !axi_bready;
      axi_r_hold = axi_rvalid && !axi_rready;
      axi_bresp_hold = axi_bresp;
      axi_rresp_hold = axi_rresp;
      axi_rdata_hold = axi_rdata;
      if (axi_bvalid && axi_bready && axi_writes_open > 0) axi_writes_open--;
      if (axi_rvalid && axi_rready && axi_reads_open > 0) axi_reads_open--;
    end
  endfunction

  // order: 0 address and data together, 1 address first, 2 data first,
  // 3 address first and data AXI_DATA_LATE cycles of axi_clk later
  localparam int AXI_DATA_LATE = 8;

  task automatic axi_write_engine(int addr, int data, int strobe, int order, output logic [1:0] resp,
                                  output bit done, input int bready_delay, input bit release_reset);
    bit aw_done;
    bit w_done;
    bit aw_go;
    bit w_go;
    bit b_go;
    int b_rise;
    int points;
    int epoch;
    b_rise  = -1;
    aw_done = 0;
    w_done  = 0;
    done    = 0;
    resp    = 2'b11;
    epoch   = axi_epoch;
    axi_point();
    if (release_reset) axi_aresetn = 1;
    axi_awaddr = addr[11:0];
    axi_wdata  = data;
    axi_wstrb  = strobe[3:0];
    axi_bready = (bready_delay == 0);
    axi_awvalid = (order != 2);
    axi_wvalid  = (order == 0 || order == 2);
    aw_go = axi_awvalid && axi_awready;
    w_go  = axi_wvalid && axi_wready;
    b_go  = 0;
    points = 0;
    while (1) begin
      axi_point();
      points++;
      if (axi_epoch != epoch) begin
        axi_awvalid = 0;
        axi_wvalid  = 0;
        axi_bready  = 1;
        return;
      end
      if (b_go) begin
        axi_bready = 1;
        done = 1;
        return;
      end
      if (aw_go) begin
        aw_done     = 1;
        axi_awvalid = 0;
      end
      if (w_go) begin
        w_done     = 1;
        axi_wvalid = 0;
      end
      if (order == 1 && aw_done && !w_done && !w_go) axi_wvalid = 1;
      if (order == 3 && aw_done && !w_done && !w_go && points >= AXI_DATA_LATE) axi_wvalid = 1;
      if (order == 2 && w_done && !aw_done && !aw_go) axi_awvalid = 1;
      if (bready_delay > 0 && points >= bready_delay) axi_bready = 1;
      aw_go = axi_awvalid && axi_awready;
      w_go  = axi_wvalid && axi_wready;
      if (axi_bvalid && b_rise < 0) b_rise = cycle - 1;
      if (axi_bvalid && axi_bready) begin
        b_go = 1;
        resp = axi_bresp;
        if (slverr_required(axi_aw_edge, b_rise))
          check(resp == 2'b10, $sformatf("write to 0x%03h interrupted by core reset answered %02b, not SLVERR (address %0d, reset %0d, response %0d)", addr, resp, axi_aw_edge, core_reset_edge, b_rise));
        else
          check(resp == 2'b00, $sformatf("write to 0x%03h answered %02b (address %0d, reset %0d, response %0d)", addr, resp, axi_aw_edge, core_reset_edge, b_rise));
      end
      if (points > 64) begin
        fail($sformatf("AXI write to 0x%03h not answered in 64 cycles of axi_clk", addr));
        axi_awvalid = 0;
        axi_wvalid  = 0;
        axi_bready  = 1;
        return;
      end
    end
  endtask

  task automatic axi_read_engine(int addr, output logic [31:0] data, output logic [1:0] resp,
                                 output bit done, input int rready_delay, input bit release_reset);
    bit ar_go;
    bit r_go;
    int r_rise;
    int points;
    int epoch;
    r_rise = -1;
    done  = 0;
    resp  = 2'b11;
    data  = '0;
    epoch = axi_epoch;
    axi_point();
    if (release_reset) axi_aresetn = 1;
    axi_araddr  = addr[11:0];
    axi_arvalid = 1;
    axi_rready  = (rready_delay == 0);
    ar_go  = axi_arvalid && axi_arready;
    r_go   = 0;
    points = 0;
    while (1) begin
      axi_point();
      points++;
      if (axi_epoch != epoch) begin
        axi_arvalid = 0;
        axi_rready  = 1;
        return;
      end
      if (r_go) begin
        axi_rready = 1;
        done = 1;
        return;
      end
      if (ar_go) axi_arvalid = 0;
      if (rready_delay > 0 && points >= rready_delay) axi_rready = 1;
      ar_go = axi_arvalid && axi_arready;
      if (axi_rvalid && r_rise < 0) r_rise = cycle - 1;
      if (axi_rvalid && axi_rready) begin
        r_go = 1;
        resp = axi_rresp;
        data = axi_rdata;
        if (slverr_required(axi_ar_edge, r_rise))
          check(resp == 2'b10, $sformatf("read of 0x%03h interrupted by core reset answered %02b, not SLVERR (address %0d, reset %0d, response %0d)", addr, resp, axi_ar_edge, core_reset_edge, r_rise));
        else
          check(resp == 2'b00, $sformatf("read of 0x%03h answered %02b (address %0d, reset %0d, response %0d)", addr, resp, axi_ar_edge, core_reset_edge, r_rise));
      end
      if (points > 64) begin
        fail($sformatf("AXI read of 0x%03h not answered in 64 cycles of axi_clk", addr));
        axi_arvalid = 0;
        axi_rready  = 1;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // One process per channel runs the transactions
  // --------------------------------------------------------------------------
  // Tests post jobs and wait for them, so that each transaction body exists
  // once in the compiled bench instead of once per call.
  typedef struct {
    int addr;
    int data;
    int strobe;
    int order;
    int delay;
    bit release_reset;
  } axi_job_t;

  axi_job_t    write_jobs[$];
  axi_job_t    read_jobs[$];
  int          write_posted;
  int          write_finished;
  int          read_posted;
  int          read_finished;
  logic [1:0]  write_resp_of[int];
  bit          write_done_of[int];
  logic [1:0]  read_resp_of[int];
  bit          read_done_of[int];
  logic [31:0] read_data_of[int];

  initial begin : write_channel
    logic [1:0] resp;
    bit         done;
    write_posted   = 0;
    write_finished = 0;
    forever begin
      while (write_jobs.size() == 0) @(negedge clk);
      axi_write_engine(write_jobs[0].addr, write_jobs[0].data, write_jobs[0].strobe, write_jobs[0].order,
                       resp, done, write_jobs[0].delay, write_jobs[0].release_reset);
      void'(write_jobs.pop_front());
      write_resp_of[write_finished] = resp;
      write_done_of[write_finished] = done;
      write_finished++;
    end
  end

  initial begin : read_channel
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    read_posted   = 0;
    read_finished = 0;
    forever begin
      while (read_jobs.size() == 0) @(negedge clk);
      axi_read_engine(read_jobs[0].addr, data, resp, done, read_jobs[0].delay, read_jobs[0].release_reset);
      void'(read_jobs.pop_front());
      read_data_of[read_finished] = data;
      read_resp_of[read_finished] = resp;
      read_done_of[read_finished] = done;
      read_finished++;
    end
  end

  task automatic axi_write(int addr, int data, int strobe, int order, output logic [1:0] resp,
                           output bit done, input int bready_delay = 0, input bit release_reset = 0);
    axi_job_t job;
    int       id;
    job.addr          = addr;
    job.data          = data;
    job.strobe        = strobe;
    job.order         = order;
    job.delay         = bready_delay;
    job.release_reset = release_reset;
    id = write_posted;
    write_posted++;
    write_jobs.push_back(job);
    while (write_finished <= id) @(negedge clk);
    resp = write_resp_of[id];
    done = write_done_of[id];
  endtask

  task automatic axi_read(int addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done, input int rready_delay = 0, input bit release_reset = 0);
    axi_job_t job;
    int       id;
    job.addr          = addr;
    job.data          = 0;
    job.strobe        = 0;
    job.order         = 0;
    job.delay         = rready_delay;
    job.release_reset = release_reset;
    id = read_posted;
    read_posted++;
    read_jobs.push_back(job);
    while (read_finished <= id) @(negedge clk);
    data = read_data_of[id];
    resp = read_resp_of[id];
    done = read_done_of[id];
  endtask

  // Register write as the configuration sees it
  task automatic reg_write(int addr, int data, int strobe = 4'hf, int order = 0);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, strobe, order, resp, done);
    check(done && resp == 2'b00, $sformatf("register write 0x%03h failed (resp %02b)", addr, resp));
    if (done && resp == 2'b00) model.write_register(addr, data, strobe, cycle);
  endtask

  task automatic reg_read(int addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    check(done && resp == 2'b00, $sformatf("register read 0x%03h failed (resp %02b)", addr, resp));
  endtask

  // Read and compare with the model's range
  task automatic reg_expect(int addr, string label);
    logic [31:0] data;
    int lo;
    int hi;
    int mask;
    reg_read(addr, data);
    model.expect_register(addr, cycle, lo, hi, mask);
    if (lo == hi || mask != 32'hffff_ffff)
      check((data & mask) == (lo & mask),
            $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", label, addr, data, lo, mask));
    else
      check(int'(data) >= lo && int'(data) <= hi,
            $sformatf("%s: register 0x%03h reads %0d, expected %0d..%0d", label, addr, data, lo, hi));
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Every request granted, every free resolved, every record taken
  task automatic wait_idle(int limit = 3000);
    int waited;
    waited = 0;
    while (req_queue[0].size() > 0 || req_queue[1].size() > 0 || free_queue[0].size() > 0 ||
           free_queue[1].size() > 0 || lane_pending[0].size() > 0 || lane_pending[1].size() > 0 ||
           legal_records_open() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not drained after %0d cycles", limit));
        return;
      end
    end
    wait_cycles(FRONTIER_LAG + 16);
    for (int l = 0; l < 2; l++)
      while (rel_expect[l].size() > 0 && !rel_expect[l][0].legal) void'(rel_expect[l].pop_front());
  endtask

  function automatic int legal_records_open();
    int count;
    count = 0;
    for (int l = 0; l < 2; l++) foreach (rel_expect[l][i]) if (rel_expect[l][i].legal) count++;
    return count;
  endfunction

  task automatic wait_requests(int limit = 400);
    int waited;
    waited = 0;
    while (req_queue[0].size() > 0 || req_queue[1].size() > 0 ||
           lane_pending[0].size() > 0 || lane_pending[1].size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("requests not granted in time");
        return;
      end
    end
  endtask

  task automatic wait_outcome(int seq, output request_t result, input int limit = 200);
    int waited;
    waited = 0;
    while (!outcome.exists(seq)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no outcome for seq %0d", seq));
        result.known = 0;
        return;
      end
    end
    result = outcome[seq];
  endtask

  task automatic expect_grant(int seq, string label);
    request_t result;
    wait_outcome(seq, result);
    if (result.known)
      check(result.granted, $sformatf("%s: seq %0d NACKed with reason %0d, expected a grant", label, seq, result.reason));
  endtask

  task automatic expect_nack(int seq, int reason, string label);
    request_t result;
    wait_outcome(seq, result);
    if (result.known)
      check(!result.granted && result.reason == reason,
            $sformatf("%s: seq %0d %s, expected NACK reason %0d", label, seq,
                      result.granted ? "granted" : $sformatf("NACKed with reason %0d", result.reason), reason));
  endtask

  // Wait for the next retry grant seen after index, up to limit cycles
  task automatic wait_retry(int index, int limit, output bit seen);
    int waited;
    waited = 0;
    seen   = 0;
    while (retry_log_source.size() <= index) begin
      @(negedge clk);
      waited++;
      if (waited > limit) return;
    end
    seen = 1;
  endtask

  task automatic wait_retry_taken(int index, int limit = 200);
    int waited;
    waited = 0;
    while (retry_take_edge.size() <= index || retry_take_edge[index] < 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("retry grant %0d not taken", index));
        return;
      end
    end
  endtask

  // Start-up: both resets, then wait for initialisation
  task automatic start_up();
    rst_n       = 0;
    axi_aresetn = 0;
    wait_cycles(8);
    rst_n       = 1;
    axi_point();
    axi_aresetn = 1;
    wait_initialised();
  endtask

  task automatic wait_initialised();
    int waited;
    waited = 0;
    while (core_in_reset || ready_pending) begin
      @(negedge clk);
      waited++;
      if (waited > INIT_LIMIT + 50) begin
        fail("block not initialised");
        return;
      end
    end
  endtask

  // Registers that the model predicts, at a quiet point; run by one process
  string check_labels[$];
  int    checks_posted;
  int    checks_finished;

  initial begin : state_checker
    checks_posted   = 0;
    checks_finished = 0;
    forever begin
      while (check_labels.size() == 0) @(negedge clk);
      check_state_body(check_labels[0]);
      void'(check_labels.pop_front());
      checks_finished++;
    end
  end

  task automatic check_state(string label);
    int id;
    id = checks_posted;
    checks_posted++;
    check_labels.push_back(label);
    while (checks_finished <= id) @(negedge clk);
  endtask

  task automatic check_state_body(string label);
    int grants_lo;
    int grants_hi;
    int length_lo;
    int length_hi;
    int status_lo;
    int status_hi;
    int status_mask;
    int waited;
    logic [31:0] data;
    // retry grants are issued by level, so wait until they stop coming
    waited = 0;
    do begin
      wait_idle();
      if (retry_log_edge.size() == 0 || cycle - retry_log_edge[retry_log_edge.size() - 1] > 60) break;
      wait_cycles(20);
      waited += 20;
    end while (waited < 4000);
    if (model.lost_sync) begin
      $display("%0d note: model out of step, %s not compared", cycle, label);
      return;
    end
    // no expiry may fall inside the reads
    waited = 0;
    while (model.expiry_start() < cycle + 500 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(2 * FRONTIER_LAG);
    reg_read(int'(REG_STATUS), data);
    model.status_fields(cycle, grants_lo, grants_hi, length_lo, length_hi);
    check(data[0] == 1, $sformatf("%s: STATUS init done bit is 0", label));
    check(int'(data[15:8]) >= grants_lo && int'(data[15:8]) <= grants_hi,
          $sformatf("%s: STATUS grant entries %0d, expected %0d..%0d", label, data[15:8], grants_lo, grants_hi));
    check(int'(data[27:16]) >= length_lo && int'(data[27:16]) <= length_hi,
          $sformatf("%s: STATUS list length %0d, expected %0d..%0d", label, data[27:16], length_lo, length_hi));
    reg_expect(int'(REG_POOL_FREE), label);
    reg_expect(int'(REG_RESERVED), label);
    reg_expect(int'(REG_IRQ_STATUS), label);
    for (int c = 0; c < CLASSES; c++) reg_expect(int'(REG_IN_USE) + 4 * c, label);
    for (int i = 0; i < COUNTERS; i++) reg_expect(int'(REG_COUNTERS) + 4 * i, label);
    model.expect_register(int'(REG_IRQ_STATUS), cycle, status_lo, status_hi, status_mask);
    if (status_mask == 32'hffff_ffff)
      check(irq == (((status_lo & model.irq_enable_reg) != 0) ? 1'b1 : 1'b0),
            $sformatf("%s: irq is %0b with status 0x%0h and enable 0x%0h", label, irq, status_lo, model.irq_enable_reg));
  endtask

  // Fill the pool with ordinary requests from sources [base, base + count)
  task automatic fill(int number, int base, int count, int cls);
    int source;
    for (int i = 0; i < number; i++) begin
      source = base + (i % count);
      void'(send(i % 2, source % SOURCES, (cls < 0) ? (i % CLASSES) : cls));
    end
    wait_requests(number + 200);
  endtask

  // Free held slots: any bank, both lanes
  task automatic free_some(int number);
    int slot;
    int lane;
    lane = 0;
    for (int i = 0; i < number; i++) begin
      slot = -1;
      for (int b = 0; b < 4 && slot < 0; b++) slot = pick_held((b + i) % 4);
      if (slot < 0) break;
      queue_free(lane, slot, cycle + 1, 0);
      lane = 1 - lane;
    end
  endtask

  task automatic free_all();
    int slot;
    int lane;
    lane = 0;
    for (int b = 0; b < 4; b++)
      while (1) begin
        slot = pick_held(b);
        if (slot < 0) break;
        queue_free(lane, slot, cycle + 1, 0);
        lane = 1 - lane;
      end
    wait_idle(6000);
  endtask

  // Take the pool down to exactly wm + 1 free above reservations, then set the watermark
  task automatic set_pool_margin(int margin);
    int target;
    wait_idle();
    target = model.pool_free_now(cycle) - model.reserved_now(cycle) - margin;
    reg_write(int'(REG_POOL_WM), target);
    wait_cycles(FRONTIER_LAG + 4);
  endtask

  // A host retry: take grant index, send its request on lane, return the seq
  task automatic retried_request(int index, int lane, int delay, output int seq);
    wait_retry_taken(index);
    seq = retry_log_seq[index];
    outcome.delete(seq);
    queue_request(lane, header_by_seq[seq], cycle + delay, 0);
  endtask

  // --------------------------------------------------------------------------
  // Directed-case tasks
  // --------------------------------------------------------------------------

  // Send one request and wait for its outcome
  task automatic request_now(int lane, int source, int cls, output request_t result);
    int seq;
    seq = send(lane, source, cls);
    wait_outcome(seq, result);
  endtask

  // A source listed through a NACK of the given reason
  task automatic list_source(int source, int cls, int reason, output int seq);
    seq = send(0, source, cls);
    expect_nack(seq, reason, $sformatf("listing source %0d", source));
  endtask

  // No new retry grant for this many cycles
  task automatic expect_no_retry(int cycles, string label);
    int seen_before;
    seen_before = retry_log_source.size();
    wait_cycles(cycles);
    check(retry_log_source.size() == seen_before,
          $sformatf("%s: retry grant for source %0d issued, none expected", label,
                    (retry_log_source.size() > seen_before) ? retry_log_source[seen_before] : -1));
  endtask

  // The next retry grant must be for this source (and sequence number, when given)
  task automatic expect_retry(int index, int source, int seq, int count, int limit, string label);
    bit seen;
    wait_retry(index, limit, seen);
    if (!seen) begin
      fail($sformatf("%s: no retry grant for source %0d within %0d cycles", label, source, limit));
      return;
    end
    check(retry_log_source[index] == source,
          $sformatf("%s: retry grant for source %0d, expected %0d", label, retry_log_source[index], source));
    if (seq >= 0)
      check(retry_log_seq[index] == seq,
            $sformatf("%s: retry grant seq %0d, expected %0d", label, retry_log_seq[index], seq));
    if (count >= 0)
      check(retry_log_count[index] == count,
            $sformatf("%s: retry grant count %0d, expected %0d", label, retry_log_count[index], count));
  endtask

  // Take grant index, send the retried request and expect it admitted
  task automatic retry_and_admit(int index, int lane, string label);
    int seq;
    retried_request(index, lane, 1, seq);
    expect_grant(seq, label);
  endtask

  task automatic free_slot_now(int lane, int slot);
    if (slot < 0) begin
      fail("no held slot to free");
      return;
    end
    queue_free(lane, slot, cycle + 1, 0);
  endtask

  // Two frees accepted at one edge
  task automatic free_pair(int slot0, int slot1);
    queue_free(0, slot0, cycle + 1, pair_counter);
    queue_free(1, slot1, cycle + 1, pair_counter);
    pair_counter++;
  endtask

  task automatic restore_defaults();
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    reg_write(int'(REG_BANK_WM), int'(BANK_WM_RESET));
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    for (int c = 0; c < CLASSES; c++) reg_write(int'(REG_QUOTA) + 4 * c, int'(QUOTA_RESET));
    wait_cycles(FRONTIER_LAG + 4);
  endtask

  // ==========================================================================
  // workload: two requests and two frees per cycle
  // ==========================================================================
  task automatic test_workload();
    int steady;
    int waited;
    real admissions;
    real frees;
    steady = 3000;
    gen_mode         = GEN_WORKLOAD;
    gen_source_base  = 0;
    gen_source_count = SOURCES;
    gen_source_step  = 1;
    gen_class_count  = CLASSES;
    gen_hold_target  = 1024;
    gen_requests     = 1;
    gen_frees        = 1;

    // ramp to about a third of the pool held
    waited = 0;
    while (held_total() < gen_hold_target && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(200);

    // steady window
    window_requests    = 0;
    window_admissions  = 0;
    window_frees       = 0;
    window_latency_max = 0;
    window_start       = cycle + 1;
    window_end         = window_start + steady;
    window_open        = 1;
    $display("FIGURE window_start_ns %0d", int'(window_start * period_ns));
    wait_cycles(steady);
    gen_requests = 0;
    gen_frees    = 0;
    $display("FIGURE window_end_ns %0d", int'(window_end * period_ns));
    wait_cycles(MAX_LATENCY + 2);
    window_open = 0;

    admissions = real'(window_admissions) / real'(steady);
    frees      = real'(window_frees) / real'(steady);
    $display("FIGURE admissions_per_cycle %0.3f", admissions);
    $display("FIGURE frees_per_cycle %0.3f", frees);
    check(window_requests == 2 * steady,
          $sformatf("workload: %0d requests accepted in %0d cycles, request lanes were not always ready", window_requests, steady));
    check(window_admissions == 2 * steady,
          $sformatf("workload: %0d admissions in %0d cycles", window_admissions, steady));
    check(window_frees == 2 * steady,
          $sformatf("workload: %0d frees accepted in %0d cycles, free lanes were not always ready", window_frees, steady));

    gen_mode = GEN_OFF;
    wait_idle();
    check_state("after workload");
    free_all();
    check_state("after workload drained");
    $display("FIGURE grant_latency_max_cycles %0d", window_latency_max);
  endtask

  // ==========================================================================
  // conflict: one pop and one free in the same bank every cycle, every slot
  // ==========================================================================
  // Banks 2 and 3 are held at their watermark, so every admission goes to
  // bank 0 or 1, and every free returns a slot of bank 0 or 1. Each of the
  // two banks then reads and writes its descriptor macros in every cycle
  // (second review, case 2). The slot sweep follows.
  task automatic test_conflict();
    int steady;
    int waited;
    int slot;
    steady = 2000;

    // fill the pool to its watermark, all four banks
    gen_mode         = GEN_WORKLOAD;
    gen_source_base  = 0;
    gen_source_count = SOURCES;
    gen_source_step  = 1;
    gen_class_count  = CLASSES;
    gen_requests     = 1;
    gen_frees        = 0;
    waited = 0;
    while (waited < 2500 && (held_in_bank(2) < SLOTS_PER_BANK - 24 || held_in_bank(3) < SLOTS_PER_BANK - 24)) begin
      @(negedge clk);
      waited++;
    end
    gen_requests = 0;
    wait_idle();
    check(held_in_bank(2) >= SLOTS_PER_BANK - 24 && held_in_bank(3) >= SLOTS_PER_BANK - 24,
          $sformatf("conflict: banks 2 and 3 hold %0d and %0d slots, not near full", held_in_bank(2), held_in_bank(3)));

    // return 400 slots to each of banks 0 and 1
    for (int i = 0; i < 400; i++)
      for (int b = 0; b < 2; b++) begin
        slot = pick_held(b);
        if (slot >= 0) queue_free(b, slot, cycle + 1, 0);
      end
    wait_idle(6000);

    // steady window: two requests and two frees per cycle, banks 0 and 1 only
    gen_free_banks  = 4'b0011;
    gen_hold_target = held_total() - 40;
    gen_requests    = 1;
    gen_frees       = 1;
    wait_cycles(200);
    window_requests    = 0;
    window_admissions  = 0;
    window_frees       = 0;
    window_start       = cycle + 1;
    window_end         = window_start + steady;
    window_open        = 1;
    wait_cycles(steady);
    gen_requests = 0;
    gen_frees    = 0;
    wait_cycles(MAX_LATENCY + 2);
    window_open = 0;
    $display("%0d conflict: %0d requests, %0d admissions, %0d frees in %0d cycles; banks 2 and 3 hold %0d and %0d",
             cycle, window_requests, window_admissions, window_frees, steady, held_in_bank(2), held_in_bank(3));
    check(window_requests == 2 * steady,
          $sformatf("conflict: %0d requests accepted in %0d cycles", window_requests, steady));
    check(window_admissions == 2 * steady,
          $sformatf("conflict: %0d admissions in %0d cycles, some requests were NACKed", window_admissions, steady));
    check(window_frees == 2 * steady,
          $sformatf("conflict: %0d frees accepted in %0d cycles", window_frees, steady));

    gen_mode       = GEN_OFF;
    gen_free_banks = 4'b1111;
    wait_idle();
    check_state("after conflict");
    free_all();
    check_state("after conflict drained");

    slot_sweep();
  endtask

  // ==========================================================================
  // nack: quota, pool and flagged NACKs; retry grants
  // ==========================================================================
  task automatic test_nack();
    request_t result;
    int seq;
    int seq_first;
    int seqs[8];
    int index;
    int slot;
    int slot_other;
    int take_edge;
    int irq_edge;
    int target;
    logic [31:0] data;
    auto_retry = 0;

    // ---- class quota; the head waits for its class (second review, case 1)
    reg_write(int'(REG_QUOTA) + 4 * 2, 3);
    wait_cycles(FRONTIER_LAG + 4);
    for (int i = 0; i < 3; i++) begin
      request_now(i % 2, 10 + i, 2, result);
      check(result.granted, "quota: class 2 request under quota not granted");
    end
    request_now(0, 14, 0, result);
    check(result.granted, "quota: class 0 request not granted");
    list_source(13, 2, 2, seq_first);
    index = retry_log_source.size();
    expect_no_retry(60, "class 2 at quota");
    free_slot_now(0, pick_held_class(0));
    expect_no_retry(60, "pool grew, class 2 still at quota");
    free_slot_now(1, pick_held_class(2));
    expect_retry(index, 13, seq_first, 1, 60, "class 2 place returned");
    retry_and_admit(index, 0, "quota retry");
    check_state("quota");

    // ---- flagged source: later requests NACKed and counted
    list_source(20, 2, 2, seq_first);
    for (int i = 0; i < 3; i++) begin
      seq = send(i % 2, 20, (i == 1) ? 5 : 2);
      expect_nack(seq, 1, "flagged source");
    end
    request_now(1, 21, 5, result);
    check(result.granted, "unflagged source of another class not granted");
    index = retry_log_source.size();
    free_slot_now(0, pick_held_class(2));
    expect_retry(index, 20, seq_first, 4, 60, "flagged source count");
    retry_and_admit(index, 1, "flagged retry");
    reg_write(int'(REG_QUOTA) + 4 * 2, int'(QUOTA_RESET));
    check_state("flagged");

    // ---- pool watermark; two frees in one cycle with two listed sources (R2)
    fill(200, 200, 200, -1);
    set_pool_margin(2);
    request_now(0, 30, 1, result);
    check(result.granted, "pool: first of two admissions above the watermark not granted");
    request_now(1, 31, 1, result);
    check(result.granted, "pool: second admission above the watermark not granted");
    send_pair(32, 1, 33, 1, seqs[0], seqs[1]);
    expect_nack(seqs[0], 3, "pool at watermark, lane 0");
    expect_nack(seqs[1], 3, "pool at watermark, lane 1");
    expect_no_retry(60, "pool at watermark");
    index = retry_log_source.size();
    if (pick_two(slot, slot_other)) free_pair(slot, slot_other);
    expect_retry(index, 32, seqs[0], 1, 80, "two frees, first listed source");
    expect_retry(index + 1, 33, seqs[1], 1, 80, "two frees, second listed source");
    request_now(0, 34, 1, result);
    check(!result.granted && result.reason == 3, "slots held for retry grants taken by an unflagged source");
    retry_and_admit(index, 0, "two frees, first retry");
    retry_and_admit(index + 1, 1, "two frees, second retry");
    // source 34 was listed by that NACK
    free_slot_now(0, pick_held(3));
    expect_retry(index + 2, 34, -1, 1, 80, "unflagged source listed at the watermark");
    retry_and_admit(index + 2, 0, "unflagged source listed at the watermark");
    check_state("two frees, two listed sources");

    // ---- retry_ready held low: one grant waits, the rest follow in NACK order
    for (int i = 0; i < 5; i++) list_source(40 + i, 4, 3, seqs[i]);
    retry_ready = 0;
    index = retry_log_source.size();
    for (int i = 0; i < 5; i++) free_slot_now(i % 2, pick_held(i % 4));
    wait_cycles(120);
    check(retry_log_source.size() == index + 1,
          $sformatf("retry_ready low: %0d grants shown, expected one held", retry_log_source.size() - index));
    reg_expect(int'(REG_RESERVED), "retry_ready low");
    retry_ready = 1;
    for (int i = 0; i < 5; i++) expect_retry(index + i, 40 + i, seqs[i], 1, 80, "retry_ready raised");
    for (int i = 0; i < 5; i++) retry_and_admit(index + i, i % 2, "retry_ready raised");
    check_state("retry_ready low");

    // ---- expiry followed by no further frees (R2)
    reg_write(int'(REG_RETRY_TIMEOUT), 60);
    reg_write(int'(REG_IRQ_ENABLE), 4);
    wait_cycles(FRONTIER_LAG + 4);
    list_source(50, 6, 3, seq_first);
    index = retry_log_source.size();
    free_slot_now(0, pick_held(1));
    expect_retry(index, 50, seq_first, 1, 60, "expiry case, first grant");
    wait_retry_taken(index);
    take_edge = retry_take_edge[index];
    irq_edge  = -1;
    while (cycle < take_edge + 60 + EXPIRY_LATE + 10) begin
      @(negedge clk);
      if (irq && irq_edge < 0) irq_edge = cycle;
    end
    check(irq_edge >= take_edge + 60 + 1 && irq_edge <= take_edge + 60 + 1 + EXPIRY_LATE + 4,
          $sformatf("retry grant taken at %0d with timeout 60: irq at %0d", take_edge, irq_edge));
    expect_retry(index + 1, 50, seq_first, 1, 80, "grant issued again after expiry");
    retry_and_admit(index + 1, 0, "after expiry");
    reg_read(int'(REG_IRQ_STATUS), data);
    check(data[2] == 1, "IRQ_STATUS expiry bit not set");
    reg_write(int'(REG_IRQ_STATUS), 4);
    wait_cycles(6);
    check(irq == 0, "irq still high after its status bit was cleared");
    reg_write(int'(REG_IRQ_ENABLE), 0);
    check_state("expiry");

    // ---- retried request decided around its expiry cycle (R4)
    reg_write(int'(REG_RETRY_TIMEOUT), 40);
    wait_cycles(FRONTIER_LAG + 4);
    for (int offset = -3; offset <= 3; offset++) begin
      list_source(60 + offset + 3, 7, 3, seq_first);
      index = retry_log_source.size();
      free_slot_now(0, pick_held(2));
      expect_retry(index, 60 + offset + 3, seq_first, -1, 80, "expiry cycle case");
      wait_retry_taken(index);
      take_edge = retry_take_edge[index];
      // decide edge = acceptance + 2 = take + timeout + offset
      target = take_edge + 40 + offset - DECIDE_OFFSET;
      outcome.delete(seq_first);
      queue_request(offset % 2 == 0 ? 0 : 1, header_by_seq[seq_first], target - 1, 0);
      wait_outcome(seq_first, result);
      if (!result.known) continue;
      $display("%0d expiry cycle offset %0d: accepted at %0d (aimed %0d), %s", cycle, offset,
               result.accept, target, result.granted ? "admitted" : $sformatf("NACK reason %0d", result.reason));
      if (!result.granted) begin
        expect_retry(index + 1, 60 + offset + 3, seq_first, -1, 120, "expiry cycle case, issued again");
        outcome.delete(seq_first);
        retry_and_admit(index + 1, 0, "expiry cycle case, second retry");
      end
    end
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    check_state("expiry cycle");
    restore_defaults();
    free_all();
    check_state("nack end");

    // ---- an expiry joins the tail while the list runs through the retry
    // macros; the tail and three others share one macro address
    relist_case(900, 901, 904, 3);
    relist_case(910, 911, 912, 0);

    // ---- every grant table entry outstanding, expiring in turn; both
    // timeout parities
    table_full_case(300, 920);
    table_full_case(301, 950);

    quota_below_in_use();
    expiry_beside_appends();
  endtask

  // A quota written below the in-use count of its class: the listed head of
  // that class holds the list until the class has drained below the quota.
  task automatic quota_below_in_use();
    int seqs[2];
    int slot;
    int lane;
    int index;
    auto_retry = 0;
    fill(60, 820, 60, 3);
    reg_write(int'(REG_QUOTA) + 4 * 3, 1);
    wait_cycles(FRONTIER_LAG + 4);
    list_source(880, 3, 2, seqs[0]);
    list_source(881, 3, 2, seqs[1]);
    index = retry_log_source.size();
    lane  = 0;
    for (int i = 0; i < 59; i++) begin
      slot = pick_held_class(3);
      if (slot < 0) break;
      queue_free(lane, slot, cycle + 1, 0);
      lane = 1 - lane;
    end
    wait_idle();
    expect_no_retry(60, "quota below in use, one slot of the class left");
    free_slot_now(0, pick_held_class(3));
    expect_retry(index, 880, seqs[0], 1, 80, "quota below in use, class drained");
    expect_no_retry(60, "quota below in use, class place reserved");
    retry_and_admit(index, 0, "quota below in use");
    wait_idle();
    free_slot_now(1, pick_held_class(3));
    expect_retry(index + 1, 881, seqs[1], 1, 80, "quota below in use, second source");
    retry_and_admit(index + 1, 1, "quota below in use, second source");
    reg_write(int'(REG_QUOTA) + 4 * 3, int'(QUOTA_RESET));
    check_state("quota below in use");
    free_all();
  endtask

  // An expiry and new NACKs appended in one cycle, with none, one or three
  // sources listed behind the expiring one, on lane 0, lane 1 or both, and
  // aimed one cycle early, on time and one cycle late
  localparam int BESIDE_TIMEOUT = 80;

  task automatic expiry_beside_appends();
    int source;
    int expiring_seq;
    int seqs[2];
    int filler_seq;
    int index;
    int take_edge;
    int target;
    int waiting;
    logic [63:0] header[2];
    source = 400;
    reg_write(int'(REG_RETRY_TIMEOUT), BESIDE_TIMEOUT);
    for (int listed = 0; listed <= 3; listed += (listed == 1) ? 2 : 1)
      for (int lanes = 1; lanes <= 3; lanes++)
        for (int offset = -1; offset <= 1; offset++) begin
          auto_retry = 0;
          reg_write(int'(REG_POOL_WM), 4095);
          wait_cycles(FRONTIER_LAG + 4);
          list_source(source, 5, 3, expiring_seq);
          index = retry_log_source.size();
          set_pool_margin(1);
          expect_retry(index, source, expiring_seq, 1, 80, "expiry beside appends");
          wait_retry_taken(index);
          take_edge = retry_take_edge[index];
          reg_write(int'(REG_POOL_WM), 4095);
          for (int i = 0; i < listed; i++) void'(send(0, source + 1 + i, 5));
          wait_requests();

          // decided at the expiry edge, take + timeout + 1, plus the offset
          target = take_edge + BESIDE_TIMEOUT + 1 + offset - DECIDE_OFFSET;
          check(cycle < target - 2, "expiry beside appends: listing ran past the aimed cycle");
          for (int l = 0; l < 2; l++) begin
            header[l] = new_header(source + 4 + l, 5);
            seqs[l]   = header_seq(header[l]);
          end
          if (lanes == 3) begin
            queue_request(0, header[0], target - 1, pair_counter);
            queue_request(1, header[1], target - 1, pair_counter);
            pair_counter++;
          end else begin
            queue_request(lanes - 1, header[lanes - 1], target - 1, 0);
          end
          wait_requests();
          for (int l = 0; l < 2; l++)
            if (lanes[l]) expect_nack(seqs[l], 3, "expiry beside appends, new source");
          while (cycle < take_edge + BESIDE_TIMEOUT + 1 + EXPIRY_LATE + 4) @(negedge clk);

          // every listed source answered in NACK order
          auto_retry       = 1;
          auto_retry_delay = 0;
          reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
          waiting = 0;
          repeat (60) begin
            wait_cycles(10);
            waiting = 0;
            for (int i = source; i < source + 6; i++) if (model.is_flagged(i)) waiting++;
            if (waiting == 0) break;
          end
          check(waiting == 0, $sformatf("expiry beside appends: %0d sources still flagged", waiting));
          wait_idle();
          source += 6;
        end
    auto_retry = 0;
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    restore_defaults();
    check_state("expiry beside appends");
    free_all();
    check_state("expiry beside appends end");
  endtask

  // Source expiring is granted and left to expire after the list holds
  // head, then the four sources block to block + 3 with block + tail last.
  task automatic relist_case(int expiring, int head, int block, int tail);
    int order[5];
    int seqs[5];
    int expiring_seq;
    int index;
    int take_edge;
    int position;
    auto_retry = 0;
    reg_write(int'(REG_RETRY_TIMEOUT), 100);
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    list_source(expiring, 1, 3, expiring_seq);

    // one slot above the watermark: one grant, taken at once
    index = retry_log_source.size();
    set_pool_margin(1);
    expect_retry(index, expiring, expiring_seq, 1, 80, "relist, grant left to expire");
    wait_retry_taken(index);
    take_edge = retry_take_edge[index];
    reg_write(int'(REG_POOL_WM), 4095);

    order[0] = head;
    order[4] = block + tail;
    position = 1;
    for (int i = 0; i < 4; i++)
      if (i != tail) begin
        order[position] = block + i;
        position++;
      end
    for (int i = 0; i < 5; i++) seqs[i] = send(0, order[i], 1);
    for (int i = 0; i < 5; i++) expect_nack(seqs[i], 3, "relist, listing");
    check(cycle < take_edge + 100, "relist: sources listed after the expiry");
    while (cycle < take_edge + 100 + EXPIRY_LATE + 8) @(negedge clk);

    index            = retry_log_source.size();
    auto_retry       = 1;
    auto_retry_delay = 0;
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    for (int i = 0; i < 5; i++) expect_retry(index + i, order[i], seqs[i], 1, 120, "relist, NACK order");
    expect_retry(index + 5, expiring, expiring_seq, 1, 120, "relist, expired source last");
    wait_idle();
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    check_state("relist");
    free_all();
    auto_retry = 0;
  endtask

  // Twenty sources listed; sixteen grants go out and are never answered, so
  // every table entry is outstanding and each expires after the timeout.
  task automatic table_full_case(int timeout, int base);
    int seqs[20];
    int index;
    int waited;
    logic [31:0] data;
    auto_retry = 0;
    reg_write(int'(REG_RETRY_TIMEOUT), timeout);
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    for (int i = 0; i < 20; i++) seqs[i] = send(i % 2, base + i, i % CLASSES);
    for (int i = 0; i < 20; i++) expect_nack(seqs[i], 3, "table full, listing");

    index = retry_log_source.size();
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    for (int i = 0; i < RETRY_GRANTS; i++)
      expect_retry(index + i, base + i, seqs[i], 1, 120, "table full, first grants");
    wait_cycles(20);
    check(retry_log_source.size() == index + RETRY_GRANTS,
          $sformatf("table full: %0d grants outstanding", retry_log_source.size() - index));
    reg_read(int'(REG_STATUS), data);
    check(data[15:8] == RETRY_GRANTS, $sformatf("table full: STATUS shows %0d grants outstanding", data[15:8]));
    reg_read(int'(REG_RESERVED), data);
    check(data == RETRY_GRANTS, $sformatf("table full: RESERVED %0d", data));

    // expiries let the last four out, then the expired sources in turn
    for (int i = RETRY_GRANTS; i < 20; i++)
      expect_retry(index + i, base + i, seqs[i], 1, timeout + 200, "table full, after the first expiries");
    for (int i = 20; i < 24; i++)
      expect_retry(index + i, base + i - 20, seqs[i - 20], 1, 200, "table full, expired sources again");

    // wind down: no new grant, every outstanding one expires
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(timeout + 100);
    check_state("table full, every grant expired");

    index            = retry_log_source.size();
    auto_retry       = 1;
    auto_retry_delay = 0;
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    waited = 0;
    while (retry_log_source.size() < index + 20 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    wait_idle();
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    check_state("table full, answered");
    free_all();
    auto_retry = 0;
  endtask

  // ==========================================================================
  // review: design-review rows R1 and R3; second review case 3
  // ==========================================================================
  task automatic test_review();
    request_t result;
    int seq;
    int seqs[8];
    int slots[2];
    int index;
    int granted;
    int need;
    int bank;
    int best;
    int avail;
    int iterations;
    bit reached;
    logic [31:0] data;
    auto_retry = 0;

    // ---- R1: one source back to back with its class at quota
    reg_write(int'(REG_QUOTA) + 4 * 3, 4);
    wait_cycles(FRONTIER_LAG + 4);
    fill(4, 100, 4, 3);
    seqs[0] = send(0, 37, 3);
    seqs[1] = send(0, 37, 3);
    expect_nack(seqs[0], 2, "R1 source 37 first request");
    expect_nack(seqs[1], 1, "R1 source 37 second request");
    check(outcome[seqs[1]].accept == outcome[seqs[0]].accept + 1, "R1: the two requests were not accepted back to back");
    reg_read(int'(REG_STATUS), data);
    check(data[27:16] == 1, $sformatf("R1: NACK-order list length %0d, expected 1", data[27:16]));
    index = retry_log_source.size();
    free_slot_now(0, pick_held_class(3));
    expect_retry(index, 37, seqs[0], 2, 60, "R1 back to back");
    retry_and_admit(index, 0, "R1 back to back");

    // ---- R1: one source on both lanes in one cycle
    send_pair(38, 3, 38, 3, seqs[0], seqs[1]);
    expect_nack(seqs[0], 2, "R1 source 38 lane 0");
    expect_nack(seqs[1], 1, "R1 source 38 lane 1");
    check(outcome[seqs[1]].accept == outcome[seqs[0]].accept, "R1: the pair was not accepted in one cycle");
    index = retry_log_source.size();
    free_slot_now(1, pick_held_class(3));
    expect_retry(index, 38, seqs[0], 2, 60, "R1 both lanes");
    retry_and_admit(index, 1, "R1 both lanes");
    reg_write(int'(REG_QUOTA) + 4 * 3, int'(QUOTA_RESET));
    check_state("R1 one source");

    // ---- R1: quota boundary, two pairs back to back
    reg_write(int'(REG_QUOTA) + 4 * 1, model.in_use_now(1, cycle) + 1);
    wait_cycles(FRONTIER_LAG + 4);
    send_pair(110, 1, 111, 1, seqs[0], seqs[1]);
    send_pair(112, 1, 113, 1, seqs[2], seqs[3]);
    granted = 0;
    for (int i = 0; i < 4; i++) begin
      wait_outcome(seqs[i], result);
      if (result.granted) granted++;
      else check(result.reason == 2, $sformatf("R1 quota pairs: NACK reason %0d, expected 2", result.reason));
    end
    check(granted == 1, $sformatf("R1 quota pairs: %0d admitted with one place left", granted));
    check(outcome[seqs[0]].granted, "R1 quota pairs: lane 0 of the first pair not the one admitted");
    check(outcome[seqs[2]].accept == outcome[seqs[0]].accept + 1, "R1 quota pairs: pairs not back to back");
    reg_expect(int'(REG_IN_USE) + 4 * 1, "R1 quota pairs");
    index = retry_log_source.size();
    reg_write(int'(REG_QUOTA) + 4 * 1, int'(QUOTA_RESET));
    for (int i = 0; i < 3; i++) expect_retry(index + i, 111 + i, seqs[i + 1], 1, 80, "R1 quota pairs, quota raised");
    for (int i = 0; i < 3; i++) retry_and_admit(index + i, i % 2, "R1 quota pairs, quota raised");
    free_all();
    check_state("R1 quota pairs");

    // ---- R1: pool boundary, two pairs back to back
    fill(300, 300, 300, -1);
    set_pool_margin(1);
    send_pair(120, 0, 121, 0, seqs[0], seqs[1]);
    send_pair(122, 0, 123, 0, seqs[2], seqs[3]);
    granted = 0;
    for (int i = 0; i < 4; i++) begin
      wait_outcome(seqs[i], result);
      if (result.granted) granted++;
      else check(result.reason == 3, $sformatf("R1 pool pairs: NACK reason %0d, expected 3", result.reason));
    end
    check(granted == 1, $sformatf("R1 pool pairs: %0d admitted with one slot above the watermark", granted));
    check(outcome[seqs[0]].granted, "R1 pool pairs: lane 0 of the first pair not the one admitted");
    index = retry_log_source.size();
    free_some(3);
    for (int i = 0; i < 3; i++) expect_retry(index + i, 121 + i, seqs[i + 1], 1, 80, "R1 pool pairs");
    for (int i = 0; i < 3; i++) retry_and_admit(index + i, i % 2, "R1 pool pairs");
    restore_defaults();
    free_all();
    check_state("R1 pool pairs");

    // ---- R3: reservation exhaustion with the smallest watermarks
    reg_write(int'(REG_BANK_WM), 8);
    reg_write(int'(REG_POOL_WM), 32);
    wait_cycles(FRONTIER_LAG + 4);
    // NACKs for no bank may come first, so top up until the pool is at the watermark
    auto_retry = 1;
    for (int round = 0; round < 8; round++) begin
      need = model.pool_free_now(cycle) - model.reserved_now(cycle) - model.pool_wm();
      if (need <= 0) break;
      fill(need, 1000 * round % 1000, 1000, -1);
      wait_idle();
      wait_cycles(100);
      wait_idle();
    end
    auto_retry = 0;
    check_state("R3 pool at the watermark");
    $display("%0d R3: pool %0d, banks %0d %0d %0d %0d", cycle, model.pool_free_now(cycle),
             model.bank_free_now(0, cycle), model.bank_free_now(1, cycle),
             model.bank_free_now(2, cycle), model.bank_free_now(3, cycle));
    index = retry_log_source.size();
    for (int i = 0; i < 3; i++) list_source(500 + i, 2, 3, seqs[i]);
    // a freed slot of bank 0 lifts the pool and raises one grant per slot
    for (int i = 0; i < 3; i++) free_slot_now(i % 2, pick_held(0));
    for (int i = 0; i < 3; i++) expect_retry(index + i, 500 + i, seqs[i], 1, 80, "R3");
    request_now(0, 600, 2, result);
    check(!result.granted && result.reason == 3, "R3: ordinary request admitted against the reservations");
    for (int i = 0; i < 3; i++) retry_and_admit(index + i, i % 2, "R3 retried request at the watermark");
    // source 600 was listed by its NACK
    free_slot_now(1, pick_held(0));
    expect_retry(index + 3, 600, -1, 1, 80, "R3 listed ordinary source");
    retry_and_admit(index + 3, 1, "R3 listed ordinary source");
    check_state("R3");

    // ---- second review, case 3: retried request with no bank
    // Free one slot of the fullest bank per step, so that retried requests
    // drain the others below the avail level. The bank choice for retried
    // requests is the design's, so the state may not be reachable.
    reached    = 0;
    iterations = 0;
    bank       = -1;
    while (!reached && iterations < 60) begin
      best  = 0;
      avail = 0;
      for (int b = 0; b < 4; b++) begin
        if (model.bank_free_now(b, cycle) > model.bank_free_now(best, cycle)) best = b;
        if (model.bank_free_now(b, cycle) >= AVAIL_LEVEL) avail++;
      end
      if (avail == 1 && model.bank_free_now(best, cycle) >= AVAIL_LEVEL + 2) begin
        reached = 1;
        break;
      end
      // return the slot to the fullest bank that the last retried request did not use
      if (best == bank) begin
        best = (bank + 1) % 4;
        for (int b = 0; b < 4; b++)
          if (b != bank && model.bank_free_now(b, cycle) > model.bank_free_now(best, cycle)) best = b;
      end
      index = retry_log_source.size();
      list_source(700 + iterations, 5, 3, seq);
      free_slot_now(0, pick_held(best));
      expect_retry(index, 700 + iterations, seq, 1, 80, "case 3 drain");
      retried_request(index, 0, 1, seq);
      wait_outcome(seq, result);
      check(result.granted, "case 3 drain: retried request not admitted");
      bank = result.granted ? (result.slot >> 10) : -1;
      wait_idle();
      iterations++;
    end
    $display("%0d case 3: banks %0d %0d %0d %0d after %0d steps, %s", cycle,
             model.bank_free_now(0, cycle), model.bank_free_now(1, cycle),
             model.bank_free_now(2, cycle), model.bank_free_now(3, cycle), iterations,
             reached ? "one bank left with room" : "state not reached with this bank choice");
    if (reached) begin
      send_pair(800, 5, 801, 5, seqs[0], seqs[1]);
      expect_nack(seqs[0], 3, "case 3 listing lane 0");
      expect_nack(seqs[1], 3, "case 3 listing lane 1");
      index = retry_log_source.size();
      slots[0] = pick_held(best);
      free_queued[slots[0]] = 1;
      free_pair(slots[0], pick_held(best));
      expect_retry(index, 800, seqs[0], 1, 80, "case 3 first grant");
      expect_retry(index + 1, 801, seqs[1], 1, 80, "case 3 second grant");
      wait_retry_taken(index + 1);
      queue_request(0, header_by_seq[seqs[0]], cycle + 1, pair_counter);
      queue_request(1, header_by_seq[seqs[1]], cycle + 1, pair_counter);
      pair_counter++;
      outcome.delete(seqs[0]);
      outcome.delete(seqs[1]);
      wait_outcome(seqs[0], result);
      check(result.granted, "case 3: lane 0 retried request not admitted");
      wait_outcome(seqs[1], result);
      check(!result.granted && result.reason == 4,
            $sformatf("case 3: lane 1 retried request with no bank %s, expected NACK reason 4",
                      result.granted ? "granted" : $sformatf("NACKed with reason %0d", result.reason)));
      // treated as expired: listed again and granted again
      expect_retry(index + 2, 801, seqs[1], retry_log_count[index + 1], 80, "case 3 grant after no bank, count unchanged");
      outcome.delete(seqs[1]);
      retry_and_admit(index + 2, 1, "case 3 after no bank");
    end
    check_state("case 3");
    restore_defaults();
    free_all();
    check_state("review end");
  endtask

  // ==========================================================================
  // storm: NACK storm of sources that share one retry macro
  // ==========================================================================
  int storm_ready_low;

  task automatic test_storm();
    request_t result;
    auto_retry       = 1;
    auto_retry_delay = 0;

    // class 6 held at its quota: every source NACKed, the head blocked
    reg_write(int'(REG_QUOTA) + 4 * 6, 1);
    wait_cycles(FRONTIER_LAG + 4);
    request_now(0, 1000, 6, result);
    check(result.granted, "storm: first class 6 request not granted");

    // sources with equal low and high index bits
    gen_mode         = GEN_RANDOM;
    gen_source_base  = 0;
    gen_source_step  = 4;
    gen_source_count = 64;
    gen_class_count  = 1;
    gen_request_rate = 100;
    gen_frees        = 0;
    gen_class_base   = 6;
    gen_requests     = 1;
    storm_ready_low  = 0;
    repeat (1500) begin
      @(negedge clk);
      if (!req_ready[0] || !req_ready[1]) storm_ready_low++;
    end

    // quota raised: grants stream out in NACK order while the storm goes on
    reg_write(int'(REG_QUOTA) + 4 * 6, 200);
    retry_ready_random = 30;
    repeat (1500) begin
      @(negedge clk);
      if (!req_ready[0] || !req_ready[1]) storm_ready_low++;
    end
    gen_requests       = 0;
    retry_ready_random = 0;
    retry_ready        = 1;
    gen_mode           = GEN_OFF;
    wait_idle();
    wait_cycles(200);
    $display("%0d storm: request lanes not ready in %0d of 3000 cycles", cycle, storm_ready_low);
    check_state("storm");
    restore_defaults();
    free_all();
    check_state("storm end");

    every_source_flagged();
    counts_exact();
    counts_saturate();
    storm_with_expiries();
    for (int lanes = 1; lanes <= 3; lanes++) ready_at_four_updates(lanes);
  endtask

  // Full rate with the committed count at the queue plus 8: req*_ready must
  // stay 1 while at most 4 updates are queued. Six sources of class 7 are
  // listed behind a head held at its quota, so the list stands still, and four
  // reason 1 NACKs of the four sources whose records are in the retry macros
  // make the only queue pushes amid ordinary admissions on both lanes. The
  // NACKs go out two per cycle on both lanes, or one per cycle on one lane.
  localparam int FULL_RATE_CYCLES = 40;

  task automatic ready_at_four_updates(int lanes);
    request_t result;
    int seqs[6];
    int index;
    int start;
    int sent;
    int ready_low;
    int source;
    logic [63:0] header;
    auto_retry = 0;
    reg_write(int'(REG_QUOTA) + 4 * 7, 1);
    wait_cycles(FRONTIER_LAG + 4);
    request_now(0, 1010, 7, result);
    for (int i = 0; i < 6; i++) list_source(1012 + i, 7, 2, seqs[i]);
    wait_idle();

    // ordinary requests of unflagged sources fill both lanes; the NACKs
    // take places 10 to 13
    start  = cycle + 2;
    sent   = 0;
    source = 200;
    for (int i = 0; i < FULL_RATE_CYCLES; i++)
      for (int l = 0; l < 2; l++) begin
        if (i >= 10 && sent < 4 && (lanes == 3 || l == lanes - 1)) begin
          header = new_header(1013 + sent, 7);
          sent++;
        end else begin
          while (model.is_flagged(source)) source++;
          header = new_header(source, 0);
          source++;
        end
        queue_request(l, header, start, 0);
      end
    ready_low = 0;
    while (cycle < start + FULL_RATE_CYCLES + 20) begin
      @(negedge clk);
      if (cycle > start && (!req_ready[0] || !req_ready[1])) ready_low++;
    end
    check(ready_low == 0,
          $sformatf("full rate with four queued updates (lanes %0d): req*_ready low in %0d cycles", lanes, ready_low));
    wait_requests();

    // the quota raised: every listed source leaves in NACK order with its count
    auto_retry       = 1;
    auto_retry_delay = 0;
    index = retry_log_source.size();
    reg_write(int'(REG_QUOTA) + 4 * 7, int'(QUOTA_RESET));
    for (int i = 0; i < 6; i++)
      expect_retry(index + i, 1012 + i, seqs[i], (i >= 1 && i <= 4) ? 2 : 1, 120,
                   $sformatf("full rate with four queued updates (lanes %0d)", lanes));
    wait_idle();
    free_all();
    check_state($sformatf("full rate with four queued updates, lanes %0d", lanes));
    auto_retry = 1;
  endtask

  // NACK counts of flagged sources at the list head, in the retry macros and
  // at the tail, raised from either lane and from both lanes at once
  task automatic counts_exact();
    int sources[3];
    int seqs[3];
    int counts[3];
    int pair[2];
    int first;
    int second;
    int index;
    sources = '{832, 849, 862};
    auto_retry = 0;
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    for (int i = 0; i < 3; i++) begin
      list_source(sources[i], 4, 3, seqs[i]);
      counts[i] = 1;
    end
    for (int k = 0; k < 27; k++) begin
      first  = k % 3;
      second = (k / 3) % 3;
      send_pair(sources[first], 4, sources[second], 4, pair[0], pair[1]);
      counts[first]++;
      counts[second]++;
      if (k % 5 == 0) begin
        void'(send(1, sources[k % 3], 4));
        counts[k % 3]++;
      end
    end
    wait_requests();
    index            = retry_log_source.size();
    auto_retry       = 1;
    auto_retry_delay = 0;
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    for (int i = 0; i < 3; i++) expect_retry(index + i, sources[i], seqs[i], counts[i], 120, "exact count");
    wait_idle();
    check_state("exact counts");
    free_all();
  endtask

  // NACK storm of listed sources while every retry grant expires at once, so
  // the list turns over through the retry macros with count updates queued
  task automatic storm_with_expiries();
    int flagged_left;
    int waited;
    auto_retry = 0;
    reg_write(int'(REG_RETRY_TIMEOUT), 1);
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    for (int source = 0; source < 64; source++) void'(send(source % 2, 600 + source, source % CLASSES));
    wait_requests();

    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    gen_mode         = GEN_RANDOM;
    gen_source_base  = 600;
    gen_source_step  = 1;
    gen_source_count = 64;
    gen_class_base   = 0;
    gen_class_count  = CLASSES;
    gen_request_rate = 100;
    gen_frees        = 0;
    gen_requests     = 1;
    wait_cycles(2000);
    gen_requests = 0;
    gen_mode     = GEN_OFF;
    wait_requests(2000);

    // no new grant; the last ones expire and every source is listed again
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(100);
    check_state("storm with expiries");

    auto_retry       = 1;
    auto_retry_delay = 0;
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    waited = 0;
    while (waited < 3000) begin
      wait_cycles(50);
      waited += 50;
      flagged_left = 0;
      for (int source = 600; source < 664; source++) if (model.is_flagged(source)) flagged_left++;
      if (flagged_left == 0) break;
    end
    check(flagged_left == 0, $sformatf("storm with expiries: %0d sources still flagged", flagged_left));
    wait_idle();
    check_state("storm with expiries, answered");
    free_all();
    check_state("storm with expiries end");
  endtask

  // A random order of 0 to count - 1
  function automatic void shuffle(int count, ref int order[$]);
    int other;
    int value;
    order.delete();
    for (int i = 0; i < count; i++) order.push_back(i);
    for (int i = count - 1; i > 0; i--) begin
      other        = $urandom_range(i);
      value        = order[i];
      order[i]     = order[other];
      order[other] = value;
    end
  endfunction

  // Every source flagged by a NACK, NACKed again as flagged, listed once in
  // NACK order and unflagged by its retried admission. The pairs of a cycle
  // come from random sources, so each NACK-pending word is written beside
  // every other.
  task automatic every_source_flagged();
    int order[$];
    int listed[$];
    int first_seq[SOURCES];
    int seqs[2];
    int index;
    int waited;
    auto_retry = 0;
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);

    // ---- first NACK of every source: pool watermark above the pool
    shuffle(SOURCES, order);
    for (int i = 0; i < SOURCES; i += 2) begin
      send_pair(order[i], order[i] % CLASSES, order[i + 1], order[i + 1] % CLASSES, seqs[0], seqs[1]);
      first_seq[order[i]]     = seqs[0];
      first_seq[order[i + 1]] = seqs[1];
    end
    listed = order;
    wait_requests(4 * SOURCES);
    foreach (listed[i])
      check(outcome.exists(first_seq[listed[i]]) && !outcome[first_seq[listed[i]]].granted &&
            outcome[first_seq[listed[i]]].reason == 3,
            $sformatf("every source: first request of source %0d not NACKed for the pool", listed[i]));

    // ---- second request of every source: flagged
    shuffle(SOURCES, order);
    for (int i = 0; i < SOURCES; i += 2)
      send_pair(order[i], order[i] % CLASSES, order[i + 1], order[i + 1] % CLASSES, seqs[0], seqs[1]);
    wait_requests(12 * SOURCES);
    check_state("every source listed");

    // ---- retry grants in NACK order, each answered at once
    index            = retry_log_source.size();
    auto_retry       = 1;
    auto_retry_delay = 0;
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    waited = 0;
    while (retry_log_source.size() < index + SOURCES && waited < 16 * SOURCES) begin
      @(negedge clk);
      waited++;
    end
    check(retry_log_source.size() >= index + SOURCES,
          $sformatf("every source: %0d retry grants of %0d", retry_log_source.size() - index, SOURCES));
    for (int i = 0; i < SOURCES && index + i < retry_log_source.size(); i++)
      if (retry_log_source[index + i] != listed[i] || retry_log_seq[index + i] != first_seq[listed[i]] ||
          retry_log_count[index + i] != 2) begin
        fail($sformatf("every source: retry grant %0d for source %0d seq %0d count %0d, expected source %0d seq %0d count 2",
                       i, retry_log_source[index + i], retry_log_seq[index + i], retry_log_count[index + i],
                       listed[i], first_seq[listed[i]]));
        break;
      end
    wait_idle();
    check_state("every source admitted on retry");

    // ---- no source flagged any more
    shuffle(SOURCES, order);
    for (int i = 0; i < SOURCES; i += 2)
      send_pair(order[i], order[i] % CLASSES, order[i + 1], order[i + 1] % CLASSES, seqs[0], seqs[1]);
    wait_requests(4 * SOURCES);
    wait_idle();
    check_state("every source unflagged");
    free_all();
    check_state("every source end");
  endtask

  // NACK counts held at the list head, in the retry macros and at the tail
  // saturate at 4,095.
  task automatic counts_saturate();
    int sources[3];
    int seqs[3];
    int pair[2];
    int index;
    sources = '{810, 811, 812};
    auto_retry = 0;
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    for (int i = 0; i < 3; i++) list_source(sources[i], 2, 3, seqs[i]);

    // every ordered pair of the three in turn, so each source has 4,096
    // requests after 6,144 pairs, and 300 more follow
    for (int k = 0; k < 6144 + 450; k++)
      send_pair(sources[k % 3], 2, sources[(k / 3) % 3], 2, pair[0], pair[1]);

    // the grants are issued while the last NACKs still arrive, so counts also
    // saturate as a source is fetched into the list head
    while (req_queue[0].size() > 300) @(negedge clk);
    index            = retry_log_source.size();
    auto_retry       = 1;
    auto_retry_delay = 0;
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    for (int i = 0; i < 3; i++) expect_retry(index + i, sources[i], seqs[i], COUNT_MAX, 400, "saturated count");
    wait_requests(30000);
    wait_idle();
    check_state("saturated counts");
    free_all();
    check_state("saturated counts end");
  endtask

  // ==========================================================================
  // errors: double free, bad slot, same-bank bursts, free-list ECC
  // ==========================================================================
  // Free-list code: 40 data bits, 7 check bits; 76 words per bank and round
  // stay within the slots that a bank can spill and pop again.
  localparam int ECC_DATA_BITS   = 40;
  localparam int ECC_CHECK_BITS  = 7;
  localparam int ECC_CODE_BITS   = ECC_DATA_BITS + ECC_CHECK_BITS;
  localparam int ECC_ROUND_WORDS = 76;

  task automatic test_errors();
    int slot;
    int slots[32];
    int base;
    int records;
    int start;
    logic [63:0] masks[$];
    logic [63:0] round_masks[$];
    auto_retry = 1;
    fill(256, 0, 256, -1);

    // ---- double free: quiet, so that no pop can take the slot meanwhile
    slot = pick_held(0);
    free_slot_now(0, slot);
    wait_idle();
    free_slot_now(1, slot);
    wait_idle();
    // two slots not held, one per lane in one cycle
    slots[0] = -1;
    slots[1] = -1;
    for (int s = 700; s < 768; s++) begin
      if (slots[0] < 0 && !held[(2 << 10) | s]) slots[0] = (2 << 10) | s;
      if (slots[1] < 0 && !held[(3 << 10) | s]) slots[1] = (3 << 10) | s;
    end
    free_pair(slots[0], slots[1]);
    wait_idle();
    check_state("double free");

    // ---- bad slot index in every bank, both lanes
    for (int b = 0; b < 4; b++) queue_free(b % 2, (b << 10) | (SLOTS_PER_BANK + 17 * b), cycle + 1, 0);
    queue_free(0, 12'hfff, cycle + 1, 0);
    wait_idle();
    check_state("bad slot");

    // ---- both frees to one bank in bursts, release lanes stalled
    fill(256, 256, 256, -1);
    rel_ready_mode[0] = 0;
    rel_ready_mode[1] = 0;
    for (int i = 0; i < 16; i++) begin
      slots[2 * i]     = pick_held(1);
      free_queued[slots[2 * i]] = 1;
      slots[2 * i + 1] = pick_held(1);
      free_queued[slots[2 * i + 1]] = 1;
    end
    for (int i = 0; i < 16; i++) begin
      queue_free(0, slots[2 * i], cycle + 1, 0);
      queue_free(1, slots[2 * i + 1], cycle + 1, 0);
      if (i == 5) queue_free(1, (1 << 10) | 12'h3f0, cycle + 1, 0);
    end
    gen_mode         = GEN_RANDOM;
    gen_source_base  = 300;
    gen_source_step  = 1;
    gen_source_count = 200;
    gen_class_count  = CLASSES;
    gen_request_rate = 50;
    gen_requests     = 1;
    wait_cycles(150);
    $display("%0d same-bank burst: %0d and %0d frees still queued with release lanes stalled", cycle,
             free_queue[0].size(), free_queue[1].size());
    check(free_queue[0].size() > 0 && free_queue[1].size() > 0,
          "release lanes stalled, yet the free lanes took every free");
    rel_ready_mode[0] = 1;
    rel_ready_mode[1] = 1;
    wait_cycles(100);
    // again, with release lanes stalling at random
    for (int i = 0; i < 16; i++) begin
      slot = pick_held(3);
      if (slot >= 0) queue_free(i % 2, slot, cycle + 1, 0);
      slot = pick_held(3);
      if (slot >= 0) queue_free(1 - i % 2, slot, cycle + 1, 0);
    end
    rel_ready_random = 50;
    wait_cycles(200);
    rel_ready_random = 0;
    gen_requests = 0;
    gen_mode     = GEN_OFF;
    wait_idle();
    check_state("same-bank bursts");

    // ---- free-list ECC: every single-bit error is corrected, in every bank
    // Bits 63:47 are written 0 and not checked, so their two words count nothing.
    masks.delete();
    for (int position = 0; position < ECC_CODE_BITS; position++) masks.push_back(64'd1 << position);
    masks.push_back(64'd1 << 47);
    masks.push_back(64'd1 << 63);
    ecc_round(masks, ECC_CODE_BITS, 0, "corrected free-list words");

    // ---- every double-bit error that pairs a check bit with another bit is
    // uncorrectable. These are the syndromes one bit away from a column, so no
    // column compare may accept them. The words are used as read, so each
    // round ends with a core reset.
    masks.delete();
    for (int check_bit = 0; check_bit < ECC_CHECK_BITS; check_bit++) begin
      for (int data_bit = 0; data_bit < ECC_DATA_BITS; data_bit++)
        masks.push_back((64'd1 << data_bit) | (64'd1 << (ECC_DATA_BITS + check_bit)));
      for (int other = check_bit + 1; other < ECC_CHECK_BITS; other++)
        masks.push_back((64'd1 << (ECC_DATA_BITS + other)) | (64'd1 << (ECC_DATA_BITS + check_bit)));
    end
    for (int first = 0; first < masks.size(); first += ECC_ROUND_WORDS) begin
      round_masks.delete();
      for (int i = first; i < masks.size() && i < first + ECC_ROUND_WORDS; i++) round_masks.push_back(masks[i]);
      ecc_round(round_masks, round_masks.size(), 1, $sformatf("uncorrectable free-list words from %0d", first));
      core_reset();
      check_state($sformatf("core reset after uncorrectable words from %0d", first));
    end
  endtask

  // Every free-list word that the four banks spill next is stored with the
  // masks given, one mask per word, and filled back. Each bank frees enough
  // held slots to spill a word per mask, then pops them all again with the
  // head, so every masked word is decoded exactly once.
  task automatic ecc_round(logic [63:0] masks[$], int events, bit uncorrectable, string label);
    int pushes;
    int popped[4];
    int slot;
    int rounds;
    bit short_bank;
    pushes = 4 * masks.size() + 12;
    wait_idle();
    rounds = 0;
    do begin
      short_bank = 0;
      for (int b = 0; b < 4; b++) if (held_in_bank(b) < pushes) short_bank = 1;
      if (short_bank) fill(256, 400, 256, -1);
      rounds++;
    end while (short_bank && rounds < 20);
    check(!short_bank, $sformatf("%s: banks hold too few slots to spill %0d words", label, masks.size()));

    for (int b = 0; b < 4; b++) begin
      rbm_tb_pkg::ecc_mask_count[b] = masks.size();
      foreach (masks[i]) rbm_tb_pkg::ecc_masks[b][i] = masks[i];
    end
    rbm_tb_pkg::ecc_request++;
    wait_cycles(2);

    // lane 0 frees in banks 0 and 2, lane 1 in banks 1 and 3
    for (int i = 0; i < pushes; i++)
      for (int b = 0; b < 4; b++) begin
        slot = pick_held(b);
        if (slot >= 0) queue_free(b % 2, slot, cycle + 1, 0);
      end
    wait_idle(8000);
    for (int b = 0; b < 4; b++) rbm_tb_pkg::ecc_mask_count[b] = 0;
    rbm_tb_pkg::ecc_request++;

    if (uncorrectable) tolerate_banks = 4'hf;
    for (int b = 0; b < 4; b++) popped[b] = bank_grants[b];
    rounds = 0;
    do begin
      short_bank = 0;
      for (int b = 0; b < 4; b++) if (bank_grants[b] < popped[b] + pushes + 16) short_bank = 1;
      if (short_bank) fill(128, 400, 256, -1);
      rounds++;
    end while (short_bank && rounds < 40);
    check(!short_bank, $sformatf("%s: banks did not pop every spilled word back", label));
    wait_idle();
    model.ecc_expected(uncorrectable, 4 * events, 4 * events);
    $display("%0d %s: %0d words per bank, %0d, %0d, %0d and %0d pops", cycle, label, masks.size(),
             bank_grants[0] - popped[0], bank_grants[1] - popped[1], bank_grants[2] - popped[2], bank_grants[3] - popped[3]);
    check_state(label);
  endtask

  // Core reset alone with the block idle
  task automatic core_reset();
    wait_idle();
    rst_n = 0;
    wait_cycles(4);
    rst_n = 1;
    wait_initialised();
  endtask

  // ==========================================================================
  // resets: each reset alone in mid-traffic, first access after it
  // ==========================================================================
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    logic [1:0]  read_resp;
    bit          read_done;
    int          first_seq[2];
    int          read_started;
    int          low_cycles;
    bit          ready_dropped;
    auto_retry = 1;

    // ---- core reset in mid-traffic, with a register write in flight
    reg_write(int'(REG_QUOTA) + 4 * 7, 5);
    reg_write(int'(REG_RETRY_TIMEOUT), 100);
    wait_cycles(FRONTIER_LAG + 4);
    gen_mode         = GEN_RANDOM;
    gen_source_base  = 0;
    gen_source_step  = 1;
    gen_source_count = 64;
    gen_class_count  = CLASSES;
    gen_request_rate = 80;
    gen_free_rate    = 60;
    gen_requests     = 1;
    gen_frees        = 1;
    rel_ready_random = 20;
    wait_cycles(400);
    fork
      axi_write(int'(REG_POOL_WM), 100, 4'hf, 0, resp, done);
      begin
        while (axi_writes_open == 0) @(negedge clk);
        rst_n = 0;
      end
    join
    $display("%0d write in flight at core reset answered %02b (done %0b)", cycle, resp, done);
    gen_requests     = 0;
    gen_frees        = 0;
    gen_mode         = GEN_OFF;
    rel_ready_random = 0;
    rel_ready_mode[0] = 1;
    rel_ready_mode[1] = 1;
    for (int l = 0; l < 2; l++) begin
      req_queue[l].delete();
      free_queue[l].delete();
    end
    wait_cycles(6);
    // requests, frees and a register read wait through the reset
    first_seq[0] = send(0, 5, 0);
    first_seq[1] = send(1, 6, 1);
    queue_free(0, (0 << 10) | 12'h3ff, cycle + 1, 0);
    queue_free(1, (1 << 10) | 12'h300, cycle + 1, 0);
    fork
      axi_read(int'(REG_ID), data, resp, done);
      begin
        wait_cycles(20);
        rst_n = 1;
      end
    join
    check(done && resp == 2'b00 && data == BLOCK_ID,
          $sformatf("read presented during core reset: done %0b resp %02b data 0x%08h", done, resp, data));
    wait_initialised();
    wait_requests();
    wait_idle();
    for (int l = 0; l < 2; l++) begin
      check(outcome.exists(first_seq[l]) && outcome[first_seq[l]].accept == ready_rise[l],
            $sformatf("lane %0d request waiting through reset not accepted in the first ready cycle", l));
      check(first_free_accept[l] == ready_rise[2 + l],
            $sformatf("lane %0d free waiting through reset accepted at %0d, ready from %0d", l,
                      first_free_accept[l], ready_rise[2 + l]));
    end
    reg_expect(int'(REG_POOL_WM), "after core reset");
    reg_expect(int'(REG_QUOTA) + 4 * 7, "after core reset");
    reg_expect(int'(REG_RETRY_TIMEOUT), "after core reset");
    check_state("after core reset");

    // ---- core reset at the edge that accepts a read
    fork
      axi_read(int'(REG_COUNTERS), data, resp, done);
      begin
        while (!(axi_arvalid && axi_arready)) @(negedge clk);
        rst_n = 0;
        wait_cycles(12);
        rst_n = 1;
      end
    join
    $display("%0d read accepted at core reset answered %02b (done %0b)", cycle, resp, done);
    wait_initialised();
    check_state("after second core reset");

    // ---- AXI reset alone in mid-traffic
    reg_write(int'(REG_QUOTA) + 4 * 3, 777);
    wait_cycles(FRONTIER_LAG + 4);
    gen_mode         = GEN_RANDOM;
    gen_source_base  = 100;
    gen_source_count = 200;
    gen_request_rate = 90;
    gen_free_rate    = 90;
    gen_requests     = 1;
    gen_frees        = 1;
    wait_cycles(300);
    ready_dropped = 0;
    fork
      axi_read(int'(REG_COUNTERS) + 4 * C_FREE, data, resp, done);
      begin
        while (axi_reads_open == 0) @(negedge clk);
        axi_point();
        axi_aresetn = 0;
        repeat (8) begin
          @(negedge clk);
          if (!req_ready[0] || !req_ready[1]) ready_dropped = 1;
        end
      end
    join
    check(!done, "read in flight at AXI reset was answered");
    check(!ready_dropped, "request lanes not ready during an AXI reset");
    // first access presented in the first cycle after the reset ends
    axi_read(int'(REG_QUOTA) + 4 * 3, data, resp, done, 0, 1);
    check(done && resp == 2'b00 && data == 777,
          $sformatf("first read after AXI reset: done %0b resp %02b data %0d, expected 777", done, resp, data));
    wait_cycles(300);
    gen_requests = 0;
    gen_frees    = 0;
    gen_mode     = GEN_OFF;
    // a write in flight at an AXI reset may or may not land: restore it
    fork
      axi_write(int'(REG_QUOTA) + 4 * 4, 50, 4'hf, 0, resp, done);
      begin
        while (axi_writes_open == 0) @(negedge clk);
        axi_point();
        axi_aresetn = 0;
        wait_cycles(4);
        axi_point();
        axi_aresetn = 1;
      end
    join
    reg_write(int'(REG_QUOTA) + 4 * 4, int'(QUOTA_RESET));
    reg_write(int'(REG_QUOTA) + 4 * 3, int'(QUOTA_RESET));
    check_state("after AXI reset");
    free_all();
    check_state("resets end");

    // ---- core reset between the address and the data of a write: SLVERR,
    // and the write has no effect even though its data comes after the reset
    fork
      axi_write(int'(REG_QUOTA) + 4 * 2, 9, 4'hf, 3, resp, done);
      begin
        while (axi_writes_open == 0) @(negedge clk);
        rst_n = 0;
        wait_cycles(4);
        rst_n = 1;
      end
    join
    check(done && resp == 2'b10, $sformatf("write cut between address and data: done %0b resp %02b", done, resp));
    wait_initialised();
    reg_expect(int'(REG_QUOTA) + 4 * 2, "write cut between address and data");

    // ---- core reset while a read waits behind a write: both SLVERR
    fork
      axi_write(int'(REG_QUOTA) + 4 * 3, 11, 4'hf, 0, resp, done);
      axi_read(int'(REG_QUOTA) + 4 * 3, data, read_resp, read_done);
      begin
        while (axi_writes_open == 0 || axi_reads_open == 0) @(negedge clk);
        rst_n = 0;
        wait_cycles(4);
        rst_n = 1;
      end
    join
    check(done && resp == 2'b10, $sformatf("write cut by a core reset beside a read: done %0b resp %02b", done, resp));
    check(read_done && read_resp == 2'b10 && data == 0,
          $sformatf("read waiting behind a write at a core reset: done %0b resp %02b data 0x%08h", read_done, read_resp, data));
    wait_initialised();
    reg_expect(int'(REG_QUOTA) + 4 * 3, "write cut beside a read");
    check_state("accesses cut by a core reset");

    // ---- core reset in each of the first cycles of a write and of a read;
    // the engines check OKAY or SLVERR against the reset edge. Delays 2 and
    // 3 put the response at the reset edge or at the axi_clk edge after it.
    axi_answers_at_reset = 0;
    for (int delay = 0; delay < 4; delay++)
      for (int kind = 0; kind < 2; kind++) begin
        fork
          if (kind == 0) axi_write(int'(REG_QUOTA) + 4 * 6, 21, 4'hf, 0, resp, done);
          else axi_read(int'(REG_POOL_WM), data, resp, done);
          begin
            while ((kind == 0) ? (axi_writes_open == 0) : (axi_reads_open == 0)) @(negedge clk);
            wait_cycles(delay);
            rst_n = 0;
            wait_cycles(4);
            rst_n = 1;
          end
        join
        check(done, $sformatf("%s cut by a core reset %0d cycles after its address: no response",
                              (kind == 0) ? "write" : "read", delay));
        if (kind == 1 && resp == 2'b10)
          check(data == 0, $sformatf("read cut by a core reset returns 0x%08h with SLVERR", data));
        if (kind == 1 && resp == 2'b00)
          check(data == POOL_WM_RESET, $sformatf("read answered OKAY at a core reset returns 0x%08h", data));
        wait_initialised();
      end
    check(axi_answers_at_reset == 4,
          $sformatf("%0d responses rose at a core reset edge or the axi_clk edge after it, expected 4", axi_answers_at_reset));
    reg_expect(int'(REG_QUOTA) + 4 * 6, "after writes cut by core resets");

    // ---- AXI reset in each of the first cycles of a read and of a write: no
    // response afterwards, which the AXI monitor checks
    for (int delay = 0; delay < 4; delay++)
      for (int kind = 0; kind < 2; kind++) begin
        fork
          if (kind == 0) axi_write(int'(REG_QUOTA) + 4 * 6, 33, 4'hf, 0, resp, done);
          else axi_read(int'(REG_POOL_WM), data, resp, done);
          begin
            while ((kind == 0) ? (axi_writes_open == 0) : (axi_reads_open == 0)) @(negedge clk);
            repeat (delay) axi_point();
            axi_aresetn = 0;
            repeat (4) axi_point();
            axi_aresetn = 1;
          end
        join
        wait_cycles(20);
      end
    // a write cut by an AXI reset may or may not have landed
    reg_write(int'(REG_QUOTA) + 4 * 6, int'(QUOTA_RESET));
    check_state("accesses cut by AXI resets");

    // ---- core reset with the pool full: the rebuild clears every owned bit
    reg_write(int'(REG_BANK_WM), 0);
    reg_write(int'(REG_POOL_WM), 0);
    wait_cycles(FRONTIER_LAG + 4);
    refill();
    core_reset();
    free_every_index();
    check_state("every slot index freed after a reset with the pool full");

    // ---- writes and reads held across resets of two and three cycles
    accesses_across_short_resets();
  endtask

  // --------------------------------------------------------------------------
  // Accesses held across a short core reset
  // --------------------------------------------------------------------------
  // Response code of an access at a core reset, from its edges alone as the
  // interface specification gives it (section 8.1): 1 for SLVERR. Edges at an
  // even distance from accept are axi_clk edges, because an address only
  // transfers on one.
  function automatic bit cut_by_core_reset(int accept, int rise, int reset_edge, int release_edge);
    if (rise == reset_edge || (rise == reset_edge + 1 && (reset_edge + 1 - accept) % 2 == 0)) return 0;
    for (int x = reset_edge + 1; x <= release_edge + 1; x++)
      if ((x - accept) % 2 == 0 && accept <= x && x <= rise) return 1;
    return 0;
  endfunction

  function automatic string at_edge(int distance);
    return (distance < 0) ? $sformatf("e%0d", distance) : $sformatf("e+%0d", distance);
  endfunction

  function automatic string reset_phase(int reset_edge, int axi_edge);
    if ((reset_edge - axi_edge) % 2 == 0) return "e on an axi_clk edge";
    return "e between axi_clk edges";
  endfunction

  // Core reset of low_cycles cycles whose edge e falls lead cycles after the
  // next axi_clk point
  task automatic reset_after(int lead, int low_cycles);
    axi_point();
    wait_cycles(lead);
    rst_n = 0;
    wait_cycles(low_cycles);
    rst_n = 1;
  endtask

  // The engines raise AW, or AR, on their fourth axi_clk point after the
  // fork, which puts that transfer 8 cycles after reset_after starts
  // counting. W follows AW by 0, 2 or 2 * AXI_DATA_LATE cycles (order 0, 1
  // or 3), so the lead below places W at e + offset.
  task automatic write_across_reset(string name, int addr, int value, int reset_value, int order,
                                    int offset, int low_cycles, output bit placed, output bit cut);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          gap;
    int          accept;
    int          reset_edge;
    int          release_edge;
    string       label;
    gap = (order == 1) ? 2 : (order == 3) ? 2 * AXI_DATA_LATE : 0;
    axi_aw_edge = -1;
    axi_w_edge  = -1;
    axi_b_edge  = -1;
    fork
      begin
        repeat (4) axi_point();
        axi_write(addr, value, 4'hf, order, resp, done);
      end
      reset_after(8 + gap - offset, low_cycles);
    join
    wait_initialised();

    accept       = axi_aw_edge;
    reset_edge   = core_reset_edge;
    release_edge = core_release_edge;
    cut   = cut_by_core_reset(accept, axi_b_edge, reset_edge, release_edge);
    label = $sformatf("write of 0x%0h to %s, AW at %s, W at %s, B at %s, %0d-cycle reset, %s",
                      value, name, at_edge(accept - reset_edge), at_edge(axi_w_edge - reset_edge),
                      at_edge(axi_b_edge - reset_edge), release_edge - reset_edge, reset_phase(reset_edge, accept));
    check(done && resp == (cut ? 2'b10 : 2'b00),
          $sformatf("%s: answered %02b (done %0b), expected %02b", label, resp, done, cut ? 2'b10 : 2'b00));
    placed = accept <= reset_edge + 2 && axi_w_edge - reset_edge == offset;
    if (trace) $display("%0d %s: answered %02b", cycle, label, resp);

    // only an address taken after the reset makes a write that lasts
    reg_read(addr, data);
    if (accept > release_edge + 1) begin
      check(data == value, $sformatf("%s: reads 0x%0h after the reset, expected the written value", label, data));
      reg_write(addr, reset_value);
    end else begin
      check(data == reset_value,
            $sformatf("%s: reads 0x%0h after the reset, not its reset value 0x%0h", label, data, reset_value));
    end
  endtask

  task automatic read_across_reset(string name, int addr, int value, int reset_value, int offset,
                                   int low_cycles, output bit cut);
    logic [31:0] data;
    logic [31:0] after;
    logic [1:0]  resp;
    bit          done;
    int          accept;
    int          reset_edge;
    int          release_edge;
    int          rise;
    string       label;
    reg_write(addr, value);
    axi_ar_edge = -1;
    axi_r_edge  = -1;
    fork
      begin
        repeat (4) axi_point();
        axi_read(addr, data, resp, done);
      end
      reset_after(8 - offset, low_cycles);
    join
    wait_initialised();

    accept       = axi_ar_edge;
    rise         = axi_r_edge;
    reset_edge   = core_reset_edge;
    release_edge = core_release_edge;
    cut   = cut_by_core_reset(accept, rise, reset_edge, release_edge);
    label = $sformatf("read of %s holding 0x%0h, AR at %s, R at %s, %0d-cycle reset, %s",
                      name, value, at_edge(accept - reset_edge), at_edge(rise - reset_edge), release_edge - reset_edge,
                      reset_phase(reset_edge, accept));
    check(done && resp == (cut ? 2'b10 : 2'b00),
          $sformatf("%s: answered %02b (done %0b), expected %02b", label, resp, done, cut ? 2'b10 : 2'b00));
    if (trace) $display("%0d %s: answered %02b with 0x%0h", cycle, label, resp, data);

    // data 0 with SLVERR; an answer at e + 1 may carry either value
    if (resp == 2'b10)
      check(data == 0, $sformatf("%s: SLVERR with read data 0x%0h, not 0", label, data));
    else if (accept > release_edge + 1)
      check(data == reset_value, $sformatf("%s: reads 0x%0h, expected the reset value 0x%0h", label, data, reset_value));
    else if (rise <= reset_edge)
      check(data == value, $sformatf("%s: reads 0x%0h, expected the value held 0x%0h", label, data, value));
    else if (rise == reset_edge + 1)
      check(data == value || data == reset_value,
            $sformatf("%s: reads 0x%0h, expected 0x%0h or the reset value 0x%0h", label, data, value, reset_value));

    reg_read(addr, after);
    check(after == reset_value,
          $sformatf("%s: reads 0x%0h after the reset, not its reset value 0x%0h", label, after, reset_value));
  endtask

  // Every writable register kind, W from e - 4 to e + 6 with AW together
  // with it, 2 cycles or 2 * AXI_DATA_LATE cycles ahead, and resets of two
  // and three cycles. Odd offsets put e between axi_clk edges. Reads sweep
  // AR from e - 8 to e + 3.
  task automatic accesses_across_short_resets();
    string names[5]  = '{"QUOTA[1]", "POOL_WM", "BANK_WM", "RETRY_TIMEOUT", "IRQ_ENABLE"};
    int    addrs[5]  = '{int'(REG_QUOTA) + 4, int'(REG_POOL_WM), int'(REG_BANK_WM), int'(REG_RETRY_TIMEOUT),
                         int'(REG_IRQ_ENABLE)};
    int    values[5] = '{2, 3000, 700, 3, 'hf};
    int    resets[5] = '{int'(QUOTA_RESET), int'(POOL_WM_RESET), int'(BANK_WM_RESET), int'(RETRY_TIMEOUT_RESET), 0};
    int    orders[3] = '{0, 1, 3};
    bit    covered[5][2][11];
    bit    placed;
    bit    cut;
    int    writes[2];
    int    reads[2];
    int    missing;
    watchdog_cycles += 400 * (5 * 2 * 3 * 11 + 2 * 12);
    writes = '{0, 0};
    reads  = '{0, 0};
    for (int k = 0; k < 5; k++)
      for (int low = 2; low <= 3; low++)
        for (int o = 0; o < 3; o++)
          for (int offset = -4; offset <= 6; offset++) begin
            write_across_reset(names[k], addrs[k], values[k], resets[k], orders[o], offset, low, placed, cut);
            if (placed) covered[k][low - 2][offset + 4] = 1;
            writes[cut]++;
          end

    for (int low = 2; low <= 3; low++)
      for (int offset = -8; offset <= 3; offset++) begin
        read_across_reset(names[(offset + 8) % 5], addrs[(offset + 8) % 5], values[(offset + 8) % 5],
                          resets[(offset + 8) % 5], offset, low, cut);
        reads[cut]++;
      end

    // the sweep must have placed W at every offset with the address held
    missing = 0;
    foreach (covered[k, low, offset]) if (!covered[k][low][offset]) missing++;
    check(missing == 0, $sformatf("core reset sweep: %0d of 110 W placements not reached with the address held", missing));
    check(writes[1] > 0 && reads[1] > 0, "core reset sweep: no write or no read was cut by a reset");
    $display("%0d core reset sweep: %0d writes (%0d OKAY, %0d SLVERR), %0d reads (%0d OKAY, %0d SLVERR)", cycle,
             writes[0] + writes[1], writes[0], writes[1], reads[0] + reads[1], reads[0], reads[1]);
    check_state("after the core reset sweep");
  endtask

  // ==========================================================================
  // registers: map, strobes, RW1C, reset values, clamps
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    logic [1:0]  read_resp;
    bit          read_done;
    int          rw_regs[$];
    int          ro_regs[$];
    int          patterns[4];
    int          strobes[6];
    int          irq_edge;
    int          index;
    int          seq;
    int          start;
    request_t    result;
    auto_retry = 0;

    // ---- every address at reset
    for (int addr = 0; addr < int'(REG_COUNTERS) + 4 * COUNTERS; addr += 4) reg_expect(addr, "reset value");
    for (int i = 0; i < 7; i++) begin
      reg_read(unmapped_address(i), data);
      check(data == 0, $sformatf("unmapped address 0x%03h reads 0x%08h", unmapped_address(i), data));
    end

    // ---- read-write registers: patterns, byte strobes, handshake orders
    rw_regs = '{int'(REG_IRQ_ENABLE), int'(REG_POOL_WM), int'(REG_BANK_WM), int'(REG_RETRY_TIMEOUT)};
    for (int c = 0; c < CLASSES; c++) rw_regs.push_back(int'(REG_QUOTA) + 4 * c);
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    strobes  = '{4'hf, 4'h1, 4'h2, 4'h4, 4'h8, 4'h5};
    foreach (rw_regs[r]) begin
      for (int p = 0; p < 4; p++) begin
        reg_write(rw_regs[r], patterns[p], 4'hf, p % 3);
        reg_expect(rw_regs[r], "pattern");
      end
      for (int s = 0; s < 6; s++) begin
        reg_write(rw_regs[r], patterns[s % 4] ^ (32'h0101_0101 << s), strobes[s], s % 3);
        reg_expect(rw_regs[r], "byte strobe");
      end
    end
    // response held while bready and rready are low
    axi_write(int'(REG_POOL_WM), 300, 4'hf, 0, resp, done, 6);
    check(done && resp == 2'b00, "write with bready held low");
    if (done) model.write_register(int'(REG_POOL_WM), 300, 4'hf, cycle);
    axi_read(int'(REG_POOL_WM), data, resp, done, 6);
    check(done && data == 300, $sformatf("read with rready held low: 0x%08h", data));
    restore_defaults();

    // ---- read-only and unmapped addresses ignore writes
    ro_regs = '{int'(REG_ID), int'(REG_STATUS), int'(REG_POOL_FREE), int'(REG_IN_USE), int'(REG_RESERVED),
                int'(REG_COUNTERS), int'(REG_COUNTERS) + 4 * C_FREE};
    foreach (ro_regs[r]) begin
      axi_write(ro_regs[r], 32'hffff_ffff, 4'hf, 0, resp, done);
      check(done && resp == 2'b00, $sformatf("write to read-only 0x%03h answered %02b", ro_regs[r], resp));
      reg_expect(ro_regs[r], "read-only after write");
    end
    for (int i = 0; i < 7; i++) begin
      axi_write(unmapped_address(i), 32'hffff_ffff, 4'hf, 0, resp, done);
      check(done && resp == 2'b00, $sformatf("write to unmapped 0x%03h answered %02b", unmapped_address(i), resp));
      reg_read(unmapped_address(i), data);
      check(data == 0, $sformatf("unmapped address 0x%03h reads 0x%08h after a write", unmapped_address(i), data));
    end
    check_state("after writes to read-only addresses");

    // ---- a read and a write of one register together
    fork
      axi_write(int'(REG_BANK_WM), 20, 4'hf, 0, resp, done);
      axi_read(int'(REG_BANK_WM), data, read_resp, read_done);
    join
    check(done && read_done && resp == 2'b00 && read_resp == 2'b00, "read and write together not both answered OKAY");
    check(data == 20 || data == int'(BANK_WM_RESET), $sformatf("read beside a write returns %0d", data));
    model.write_register(int'(REG_BANK_WM), 20, 4'hf, cycle);
    reg_expect(int'(REG_BANK_WM), "read beside a write");
    reg_write(int'(REG_BANK_WM), int'(BANK_WM_RESET));

    // ---- interrupt status: set by events, cleared by writing ones
    fill(8, 0, 8, 0);
    start = pick_held(0);
    free_slot_now(0, start);
    wait_idle();
    free_slot_now(1, start);
    wait_idle();
    queue_free(0, 12'h7ff, cycle + 1, 0);
    wait_idle();
    reg_expect(int'(REG_IRQ_STATUS), "double free and bad slot");
    check(irq == 0, "irq with every enable bit clear");
    reg_write(int'(REG_IRQ_ENABLE), 2);
    wait_cycles(6);
    check(irq == 1, "irq low with a bad-slot status enabled");
    reg_write(int'(REG_IRQ_STATUS), 0);
    reg_expect(int'(REG_IRQ_STATUS), "RW1C write of zero");
    reg_write(int'(REG_IRQ_STATUS), 2);
    reg_expect(int'(REG_IRQ_STATUS), "RW1C clear of bit 1");
    wait_cycles(6);
    check(irq == 0, "irq high after its status bit was cleared");
    reg_write(int'(REG_IRQ_ENABLE), 1);
    wait_cycles(6);
    check(irq == 1, "irq low with a double-free status enabled");
    reg_write(int'(REG_IRQ_STATUS), 32'hffff_ffff);
    reg_expect(int'(REG_IRQ_STATUS), "RW1C clear of every bit");
    wait_cycles(6);
    check(irq == 0, "irq high after every status bit was cleared");

    // ---- timeout 0 counts as 1: the grant expires at once
    reg_write(int'(REG_IRQ_ENABLE), 4);
    reg_write(int'(REG_RETRY_TIMEOUT), 0);
    wait_cycles(FRONTIER_LAG + 4);
    fill(200, 200, 200, -1);
    set_pool_margin(0);
    list_source(90, 0, 3, seq);
    index = retry_log_source.size();
    free_slot_now(0, pick_held(0));
    expect_retry(index, 90, seq, 1, 60, "timeout 0");
    wait_retry_taken(index);
    start    = retry_take_edge[index];
    irq_edge = -1;
    while (cycle < start + 30) begin
      @(negedge clk);
      if (irq && irq_edge < 0) irq_edge = cycle;
    end
    check(irq_edge >= start + 2 && irq_edge <= start + 2 + EXPIRY_LATE + 4,
          $sformatf("timeout 0: grant taken at %0d, irq at %0d", start, irq_edge));
    // the grant keeps expiring and coming back; hold it, then answer it
    retry_ready = 0;
    wait_cycles(40);
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    wait_cycles(FRONTIER_LAG + 4);
    retry_ready = 1;
    index = retry_log_source.size() - 1;
    outcome.delete(seq);
    retry_and_admit(index, 0, "timeout 0 answered");
    reg_write(int'(REG_IRQ_STATUS), 4);
    reg_write(int'(REG_IRQ_ENABLE), 0);
    restore_defaults();
    free_all();
    check_state("timeout 0");

    // ---- clamps in force
    reg_write(int'(REG_QUOTA) + 4 * 5, 0);
    wait_cycles(FRONTIER_LAG + 4);
    request_now(0, 130, 5, result);
    check(result.granted, "quota 0 in force as 1: first request not granted");
    request_now(1, 131, 5, result);
    check(!result.granted && result.reason == 2, "quota 0 in force as 1: second request not NACKed for quota");
    reg_write(int'(REG_QUOTA) + 4 * 5, int'(QUOTA_RESET));

    reg_write(int'(REG_BANK_WM), 1000);
    wait_cycles(FRONTIER_LAG + 4);
    request_now(0, 132, 0, result);
    check(!result.granted && result.reason == 3, "bank watermark 1000: pool watermark in force not above the pool");

    reg_write(int'(REG_BANK_WM), 0);
    reg_write(int'(REG_POOL_WM), 0);
    wait_cycles(FRONTIER_LAG + 4);
    auto_retry = 1;
    fill(model.pool_free_now(cycle) - 40 + 8, 140, 400, -1);
    wait_idle();
    wait_cycles(60);
    reg_expect(int'(REG_POOL_FREE), "watermarks 0 in force as 8 and 40");
    $display("%0d clamps: pool %0d with watermarks written 0", cycle, model.pool_free_now(cycle));
    check(model.pool_free_now(cycle) >= 40, "pool below the clamped watermark");
    restore_defaults();
    free_all();
    check_state("registers end");
  endtask

  // ==========================================================================
  // findings: counterexamples and rules from the retry protocol models
  // ==========================================================================
  task automatic test_findings();
    request_t result;
    int seq;
    int seqs[4];
    int index;
    int slot;
    int slot_a;
    int source;
    int take_edge;
    int start;
    bit seen;
    logic [31:0] data;
    logic [63:0] header;
    auto_retry = 0;

    // ---- stale retry grant: expiry, second grant held, request answered first (M1 a)
    reg_write(int'(REG_RETRY_TIMEOUT), 4);
    reg_write(int'(REG_QUOTA), 1);
    wait_cycles(FRONTIER_LAG + 4);
    request_now(0, 200, 0, result);
    check(result.granted, "stale grant: class 0 slot not granted");
    list_source(5, 0, 2, seq);
    index = retry_log_source.size();
    free_slot_now(0, pick_held_class(0));
    expect_retry(index, 5, seq, 1, 60, "stale grant, first grant");
    wait_retry_taken(index);
    retry_ready = 0;
    expect_retry(index + 1, 5, seq, 1, 60, "stale grant, second grant after expiry");
    outcome.delete(seq);
    queue_request(0, header_by_seq[seq], cycle + 1, 0);
    expect_grant(seq, "stale grant, request matching an entry not yet taken");
    wait_cycles(20);
    retry_ready = 1;
    wait_retry_taken(index + 1);
    expect_no_retry(100, "stale grant taken");
    reg_read(int'(REG_RESERVED), data);
    check(data == 0, $sformatf("stale grant: RESERVED %0d, expected 0", data));
    reg_read(int'(REG_STATUS), data);
    check(data[15:8] == 0, $sformatf("stale grant: %0d grant entries in use, expected 0", data[15:8]));

    // ---- request answered before any grant is taken (M1 b, M5)
    retry_ready = 0;
    list_source(6, 0, 2, seq);
    index = retry_log_source.size();
    free_slot_now(0, pick_held_class(0));
    expect_retry(index, 6, seq, 1, 60, "grant held in the output");
    outcome.delete(seq);
    queue_request(1, header_by_seq[seq], cycle + 1, 0);
    expect_grant(seq, "request matching a grant that is not taken");
    retry_ready = 1;
    wait_retry_taken(index);
    expect_no_retry(60, "stale grant after a match");
    reg_read(int'(REG_RESERVED), data);
    check(data == 0, $sformatf("match before take: RESERVED %0d, expected 0", data));
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    check_state("stale grants");

    // ---- retried request with another class in its header (M3)
    reg_write(int'(REG_QUOTA) + 4, 2);
    wait_cycles(FRONTIER_LAG + 4);
    list_source(3, 0, 2, seq);
    index = retry_log_source.size();
    free_slot_now(0, pick_held_class(0));
    expect_retry(index, 3, seq, 1, 60, "class of the entry");
    wait_retry_taken(index);
    header = header_by_seq[seq];
    header[HDR_CLASS_LSB +: CLASS_W] = 3'd1;
    outcome.delete(seq);
    queue_request(0, header, cycle + 1, 0);
    expect_grant(seq, "retried request with class 1 in its header");
    wait_cycles(FRONTIER_LAG + 4);
    reg_read(int'(REG_IN_USE), data);
    check(data == 1, $sformatf("retried request charged to its header class: IN_USE[0] %0d, expected 1", data));
    reg_read(int'(REG_IN_USE) + 4, data);
    check(data == 0, $sformatf("retried request charged to its header class: IN_USE[1] %0d, expected 0", data));
    free_slot_now(1, outcome[seq].slot);
    wait_idle();
    reg_read(int'(REG_IN_USE), data);
    check(data == 0, $sformatf("after the free of the retried slot: IN_USE[0] %0d, expected 0", data));
    check_state("class of a retried request");

    // ---- head of the list blocked by its class quota (M7)
    reg_write(int'(REG_QUOTA) + 4, 1);
    wait_cycles(FRONTIER_LAG + 4);
    request_now(0, 210, 0, result);
    request_now(1, 211, 1, result);
    list_source(20, 0, 2, seqs[0]);
    list_source(21, 1, 2, seqs[1]);
    index = retry_log_source.size();
    free_slot_now(1, pick_held_class(1));
    expect_no_retry(100, "head of class 0 blocked, class 1 has room");
    free_slot_now(0, pick_held_class(0));
    expect_retry(index, 20, seqs[0], 1, 60, "blocked head released");
    expect_retry(index + 1, 21, seqs[1], 1, 60, "source behind the blocked head");
    retry_and_admit(index, 0, "blocked head");
    retry_and_admit(index + 1, 1, "source behind the blocked head");
    check_state("head-of-line blocking");

    // ---- pending bit cleared by a retried admission (P2), lanes 0 and 1 and back to back
    reg_write(int'(REG_QUOTA) + 8, 1);
    wait_cycles(FRONTIER_LAG + 4);
    for (int variant = 0; variant < 2; variant++) begin
      request_now(0, 220, 2, result);
      list_source(7, 2, 2, seq);
      index = retry_log_source.size();
      free_slot_now(0, pick_held_class(2));
      expect_retry(index, 7, seq, 1, 60, "pending bit after a retried admission");
      wait_retry_taken(index);
      outcome.delete(seq);
      header = new_header(7, 2);
      if (variant == 0) begin
        queue_request(0, header_by_seq[seq], cycle + 1, pair_counter);
        queue_request(1, header, cycle + 1, pair_counter);
        pair_counter++;
      end else begin
        queue_request(0, header_by_seq[seq], cycle + 1, 0);
        queue_request(0, header, cycle + 1, 0);
      end
      expect_grant(seq, "retried request beside a new one");
      wait_outcome(header_seq(header), result);
      check(result.known && (result.granted || result.reason != 1),
            $sformatf("new request of a source just admitted got NACK reason %0d (variant %0d)", result.reason, variant));
      // the new request was NACKed for quota and listed: answer its grant
      if (!result.granted) begin
        index = retry_log_source.size();
        free_slot_now(0, pick_held_class(2));
        expect_retry(index, 7, header_seq(header), 1, 60, "new request of the admitted source");
        retry_and_admit(index, 1, "new request of the admitted source");
      end
      free_all();
    end
    check_state("pending bit");

    // ---- duplicate retried request back to back (P3 a)
    request_now(0, 230, 2, result);
    list_source(8, 2, 2, seq);
    index = retry_log_source.size();
    free_slot_now(0, pick_held_class(2));
    expect_retry(index, 8, seq, 1, 60, "duplicate retried request");
    wait_retry_taken(index);
    queue_request(0, header_by_seq[seq], cycle + 1, 0);
    queue_request(0, header_by_seq[seq], cycle + 1, 0);
    wait_requests();
    wait_cycles(FRONTIER_LAG + 4);
    reg_read(int'(REG_RESERVED), data);
    check(data == 0, $sformatf("duplicate retried request: RESERVED %0d, expected 0", data));
    // the second copy is ordinary: at quota it is NACKed and listed again
    index = retry_log_source.size();
    if (model.is_flagged(8)) begin
      free_slot_now(0, pick_held_class(2));
      expect_retry(index, 8, seq, 1, 60, "duplicate listed again");
      retry_and_admit(index, 0, "duplicate listed again");
    end
    reg_write(int'(REG_QUOTA), int'(QUOTA_RESET));
    reg_write(int'(REG_QUOTA) + 4, int'(QUOTA_RESET));
    reg_write(int'(REG_QUOTA) + 8, int'(QUOTA_RESET));
    free_all();
    check_state("duplicate retried request");

    // ---- retried request looked up in its expiry cycle, timeout 1 (P3 b)
    reg_write(int'(REG_RETRY_TIMEOUT), 1);
    fill(100, 300, 100, -1);
    set_pool_margin(0);
    for (int offset = -2; offset <= 2; offset++) begin
      list_source(40, 4, 3, seq);
      index = retry_log_source.size();
      retry_ready = 0;
      free_slot_now(0, pick_held(offset & 3));
      expect_retry(index, 40, seq, -1, 60, "timeout 1");
      outcome.delete(seq);
      // the grant is taken at the next edge; aim the lookup at the expiry cycle
      retry_ready = 1;
      queue_request(0, header_by_seq[seq], cycle + 1 + offset + 1, 0);
      wait_outcome(seq, result);
      $display("%0d timeout 1, offset %0d: %s", cycle, offset,
               result.granted ? "admitted" : $sformatf("NACK reason %0d", result.reason));
      // after an expiry the grant keeps coming back; answer the one held
      while (!result.granted) begin
        retry_ready = 0;
        wait_cycles(20);
        reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
        wait_cycles(FRONTIER_LAG + 4);
        index = retry_log_source.size() - 1;
        retry_ready = 1;
        retry_and_admit(index, 1, "timeout 1, answered");
        result.granted = 1;
        reg_write(int'(REG_RETRY_TIMEOUT), 1);
      end
      wait_idle();
    end
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    check_state("timeout 1");

    // ---- one source on both lanes at the watermark: count 2 (P4 a); NACK order within a cycle (P5)
    send_pair(41, 0, 41, 0, seqs[0], seqs[1]);
    expect_nack(seqs[0], 3, "one source on both lanes, lane 0");
    expect_nack(seqs[1], 1, "one source on both lanes, lane 1");
    send_pair(42, 0, 43, 0, seqs[2], seqs[3]);
    expect_nack(seqs[2], 3, "two sources in one cycle, lane 0");
    expect_nack(seqs[3], 3, "two sources in one cycle, lane 1");
    index = retry_log_source.size();
    free_some(3);
    expect_retry(index, 41, seqs[0], 2, 80, "count of a source NACKed on both lanes");
    expect_retry(index + 1, 42, seqs[2], 1, 80, "lane 0 listed first");
    expect_retry(index + 2, 43, seqs[3], 1, 80, "lane 1 listed second");
    for (int i = 0; i < 3; i++) retry_and_admit(index + i, i % 2, "count and order");
    restore_defaults();
    free_all();
    check_state("count and order");

    // the pool at the watermark again for the next case
    fill(100, 300, 100, -1);
    set_pool_margin(0);

    // ---- retry issue against sustained ordinary traffic (P1a)
    list_source(9, 0, 3, seq);
    index = retry_log_source.size();
    auto_retry       = 1;
    auto_retry_delay = 0;
    gen_mode         = GEN_WORKLOAD;
    gen_source_base  = 300;
    gen_source_count = 500;
    gen_source_step  = 1;
    gen_class_count  = CLASSES;
    gen_hold_target  = held_total() - 2;
    gen_requests     = 1;
    gen_frees        = 1;
    start = cycle;
    wait_retry(index, 300, seen);
    check(seen && retry_log_source[index] == 9 && retry_log_edge[index] <= start + 40,
          $sformatf("retry grant for source 9 under full traffic: %s",
                    seen ? $sformatf("source %0d at %0d cycles", retry_log_source[index], retry_log_edge[index] - start) : "none"));
    wait_cycles(300);
    gen_requests = 0;
    gen_frees    = 0;
    gen_mode     = GEN_OFF;
    wait_idle();
    restore_defaults();
    free_all();
    check_state("issue under traffic");

    // ---- watermark above the pool stops every grant until lowered (M6)
    auto_retry = 0;
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    index = retry_log_source.size();
    for (int i = 0; i < 3; i++) list_source(50 + i, 1, 3, seqs[i]);
    expect_no_retry(200, "pool watermark 4095");
    reg_write(int'(REG_POOL_WM), 64);
    for (int i = 0; i < 3; i++) expect_retry(index + i, 50 + i, seqs[i], 1, 80, "pool watermark lowered");
    for (int i = 0; i < 3; i++) retry_and_admit(index + i, i % 2, "pool watermark lowered");
    restore_defaults();
    free_all();
    check_state("pool watermark above the pool");

    // ---- issue and an ordinary admission race for the last class place (P1)
    reg_write(int'(REG_QUOTA) + 4, 2);
    wait_cycles(FRONTIER_LAG + 4);
    request_now(0, 60, 1, result);
    request_now(1, 60, 1, result);
    list_source(61, 1, 2, seq);
    index = retry_log_source.size();
    slot_a = pick_held_class(1);
    free_slot_now(0, slot_a);
    for (int i = 0; i < 12; i++) queue_request(1, new_header(60, 1), cycle + 1, 0);
    wait_requests();
    expect_retry(index, 61, seq, 1, 80, "issue beside ordinary admissions");
    retry_and_admit(index, 0, "issue beside ordinary admissions");
    // source 60 was NACKed in the race and is listed
    while (model.is_flagged(60)) begin
      index = retry_log_source.size();
      free_slot_now(0, pick_held_class(1));
      wait_retry(index, 80, seen);
      if (!seen) break;
      retry_and_admit(index, 1, "source 60 after the race");
    end
    reg_write(int'(REG_QUOTA) + 4, int'(QUOTA_RESET));
    free_all();
    check_state("issue and admission race");

    // ---- grant may lead the NACK word (M2): free lands around the decide
    reg_write(int'(REG_QUOTA), 1);
    wait_cycles(FRONTIER_LAG + 4);
    request_now(0, 70, 0, result);
    for (int delta = -6; delta <= 6; delta += 2) begin
      slot = pick_held_class(0);
      seq  = send(0, 4, 0);
      queue_free(1, slot, cycle + 4 + delta, 0);
      wait_outcome(seq, result);
      if (!result.granted) begin
        check(result.reason == 2, $sformatf("grant ahead of NACK: reason %0d", result.reason));
        index = retry_log_source.size();
        while (index > 0 && retry_log_seq[index - 1] != seq) index--;
        if (index == 0) index = retry_log_source.size();
        expect_retry(index, 4, seq, 1, 80, "grant for a request NACKed around the free");
        if (index < retry_log_edge.size())
          $display("%0d free offset %0d: retry grant at %0d, NACK word at %0d", cycle, delta,
                   retry_log_edge[index], result.accept + result.latency);
        retry_and_admit(index, 0, "grant ahead of NACK");
      end
      wait_idle();
    end
    reg_write(int'(REG_QUOTA), int'(QUOTA_RESET));
    restore_defaults();
    free_all();
    check_state("findings end");

    // ---- reason 1 NACKs streaming while the source's grant is issued: each
    // is counted once, in the grant or from the issue cycle on in the entry,
    // which the grant after its expiry shows
    for (int behind = 0; behind < 2; behind++)
      for (int lanes = 1; lanes <= 3; lanes++)
        nacks_around_issue(840 + 16 * (3 * behind + lanes) + lanes, behind, lanes);
    restore_defaults();
    check_state("NACKs around an issue");
  endtask

  // The source is alone in the list or has one source behind it; lanes is
  // 1 for lane 0, 2 for lane 1 and 3 for both
  localparam int AROUND_REQUESTS = 40;
  localparam int AROUND_TIMEOUT  = 30;

  task automatic nacks_around_issue(int source, int behind, int lanes);
    int seq;
    int other_seq;
    int index;
    int sent;
    int waited;
    auto_retry = 0;
    reg_write(int'(REG_RETRY_TIMEOUT), AROUND_TIMEOUT);
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    list_source(source, 6, 3, seq);
    if (behind) list_source(source + 1, 6, 3, other_seq);
    sent = 0;
    for (int i = 0; i < AROUND_REQUESTS; i++)
      for (int l = 0; l < 2; l++)
        if (lanes[l] && sent < AROUND_REQUESTS) begin
          queue_request(l, new_header(source, 6), cycle + 1, 0);
          sent++;
        end
    index = retry_log_source.size();
    wait_cycles(6);
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    wait_requests();
    expect_retry(index, source, seq, -1, 120, "NACKs around an issue, first grant");
    wait_retry_taken(index);
    auto_retry       = 1;
    auto_retry_delay = 0;
    index++;
    waited = 0;
    while (waited < AROUND_TIMEOUT + 200 &&
           (index >= retry_log_source.size() || retry_log_source[index] != source)) begin
      if (index < retry_log_source.size()) index++;
      else begin
        @(negedge clk);
        waited++;
      end
    end
    expect_retry(index, source, seq, 1 + AROUND_REQUESTS, 1, "NACKs around an issue, grant after the expiry");
    wait_idle();
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    free_all();
  endtask

  function automatic int unmapped_address(int index);
    case (index)
      0       : return 12'h0b8;
      1       : return 12'h0bc;
      2       : return 12'h0c0;
      3       : return 12'h100;
      4       : return 12'h3fc;
      5       : return 12'h800;
      default : return 12'hffc;
    endcase
  endfunction

  // ==========================================================================
  // list: NACK-order list updates around pops, fetches and expiries
  // ==========================================================================
  // A grant held in the retry output is taken at a chosen edge k. The head
  // behind it is then issued in the cycle that ends at edge k + 1 and popped
  // in the next, so requests can be aimed at those cycles.
  localparam int FETCH_TIMEOUT = 60;
  localparam int BURST         = 10;
  localparam int PAIR_TIMEOUT  = 100;
  localparam int PAIR_STREAM   = 32;

  task automatic test_list();
    request_t result;
    auto_retry = 0;

    // ---- reason 1 NACKs of the popped head and of the fetched source
    nacks_at_fetch(600, 1, 2);
    nacks_at_fetch(610, 2, 1);
    nacks_at_fetch(620, 0, 3);
    check_state("NACKs at a fetch");

    // ---- a source appended in the issue cycle of the head, fetched while
    // its link write is queued
    reg_write(int'(REG_QUOTA) + 4 * 3, 1);
    wait_cycles(FRONTIER_LAG + 4);
    request_now(0, 629, 3, result);
    check(result.granted, "fetch forward: class 3 request under quota not granted");
    for (int offset = -1; offset <= 1; offset++) append_at_issue(630 + 8 * (offset + 1), offset);
    restore_defaults();
    free_all();
    check_state("append at the issue");

    // ---- two grants falling due together while count updates hold the
    // retry macro port
    for (int skew = 0; skew <= 2; skew++)
      for (int phase = 0; phase < 4; phase++) expiry_pair(700 + 20 * (4 * skew + phase), skew, phase);
    restore_defaults();
    check_state("expiry pairs");

    // ---- reason 1 NACKs decided around the cycle in which the source's
    // record moves: from the list head into the table at its issue, and from
    // the table to the list tail at its expiry
    for (int lanes = 1; lanes <= 3; lanes++)
      for (int offset = -2; offset <= 2; offset++) nacks_at_issue(944 + 2 * (5 * (lanes - 1) + offset + 2), offset, lanes);
    restore_defaults();
    check_state("NACKs at an issue");
    for (int lanes = 1; lanes <= 3; lanes++)
      for (int offset = -2; offset <= 2; offset++) nacks_at_expiry(974 + 5 * (lanes - 1) + offset + 2, offset, lanes);
    restore_defaults();
    check_state("NACKs at an expiry");
  endtask

  // Raise retry_ready for exactly the edge at_edge
  task automatic take_at(int at_edge);
    check(cycle < at_edge - 1, $sformatf("take aimed at edge %0d, already at %0d", at_edge, cycle));
    while (cycle < at_edge - 1) @(negedge clk);
    retry_ready = 1;
    @(negedge clk);
    retry_ready = 0;
  endtask

  // Sources listed under a closed pool, then two places opened, so the first
  // source is issued and its grant held in the retry output
  task automatic list_behind_held(int base, int count, int cls, output int seqs[4], output int index);
    auto_retry  = 0;
    retry_ready = 0;
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    for (int i = 0; i < count; i++) list_source(base + i, cls, 3, seqs[i]);
    index = retry_log_source.size();
    set_pool_margin(2);
    expect_retry(index, base, seqs[0], 1, 80, "grant held in the output");
    wait_cycles(4);
  endtask

  // Sources G, H, Y and Z listed in that order. G is held, and H is issued
  // on its take while H and Y send a burst of requests each, on the lanes
  // set in head_lanes and fetched_lanes (1 lane 0, 2 lane 1). The burst
  // spans H's issue, its pop, which starts the fetch of Y, and Y's arrival.
  // Every NACK shows in the counts: Y's in its first grant, H's in the grant
  // after its expiry.
  task automatic nacks_at_fetch(int base, int head_lanes, int fetched_lanes);
    request_t result;
    int seqs[4];
    int first_seq;
    int index;
    int take;
    int first;
    int head_count;
    int fetched_count;
    logic [63:0] header;
    reg_write(int'(REG_RETRY_TIMEOUT), FETCH_TIMEOUT);
    list_behind_held(base, 4, 6, seqs, index);

    // issue cycle ends at take + 1; the burst starts three edges earlier
    take          = cycle + 8;
    first         = take - 3;
    first_seq     = -1;
    head_count    = 1;
    fetched_count = 1;
    for (int i = 0; i < BURST; i++)
      for (int l = 0; l < 2; l++)
        if (head_lanes[l] || fetched_lanes[l]) begin
          header = new_header(head_lanes[l] ? base + 1 : base + 2, 6);
          if (first_seq < 0) first_seq = header_seq(header);
          queue_request(l, header, first - 1, 0);
          if (head_lanes[l]) head_count++;
          else fetched_count++;
        end
    take_at(take);
    retry_ready = 1;
    expect_retry(index + 1, base + 1, seqs[1], -1, 40, "NACKs at a fetch, popped head");
    wait_retry_taken(index + 1);
    wait_outcome(first_seq, result);
    check(result.known && result.accept == first,
          $sformatf("NACKs at a fetch: burst accepted at %0d, aimed at %0d", result.accept, first));

    // G and H expire; Y and Z follow, then G and H again
    auto_retry       = 1;
    auto_retry_delay = 0;
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    expect_retry(index + 2, base + 2, seqs[2], fetched_count, 80, "NACKs at a fetch, fetched source");
    expect_retry(index + 3, base + 3, seqs[3], 1, 80, "NACKs at a fetch, source behind");
    expect_retry(index + 4, base, seqs[0], 1, FETCH_TIMEOUT + 80, "NACKs at a fetch, held grant expired");
    expect_retry(index + 5, base + 1, seqs[1], head_count, 80, "NACKs at a fetch, popped head expired");
    wait_idle();
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    free_all();
    auto_retry = 0;
  endtask

  // Sources G, H and Y listed; G is held. A new source of class 3, which is
  // at quota, is NACKed and appended in the update cycle of H's issue, when
  // offset is 0. Y gains its link at that append, so the fetch that H's pop
  // starts in the next cycle finds Y's word still in the write queue.
  task automatic append_at_issue(int base, int offset);
    int seqs[4];
    int index;
    int take;
    int accept;
    logic [63:0] header;
    reg_write(int'(REG_QUOTA) + 4 * 3, 1);
    list_behind_held(base, 3, 6, seqs, index);
    take   = cycle + 8;
    accept = take - 2 + offset;
    header = new_header(base + 3, 3);
    queue_request(0, header, accept - 1, 0);
    auto_retry       = 1;
    auto_retry_delay = 0;
    take_at(take);
    retry_ready = 1;
    expect_nack(header_seq(header), 2, "append at the issue");
    check(outcome[header_seq(header)].accept == accept,
          $sformatf("append at the issue: accepted at %0d, aimed at %0d", outcome[header_seq(header)].accept, accept));
    expect_retry(index + 1, base + 1, seqs[1], 1, 40, "append at the issue, popped head");
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    expect_retry(index + 2, base + 2, seqs[2], 1, 80, "append at the issue, fetched source");
    reg_write(int'(REG_QUOTA) + 4 * 3, int'(QUOTA_RESET));
    expect_retry(index + 3, base + 3, header_seq(header), 1, 80, "append at the issue, appended source");
    wait_idle();
    auto_retry = 0;
  endtask

  // Sources A, B, C, M and D listed in that order. A and B are issued into
  // entries 0 and 1 and taken with timeouts chosen so that A falls due skew
  // cycles after B. C, M and D stay listed, so each expiry writes a link
  // through the link register. Reason 1 NACKs of M, which lives in the
  // retry macros, keep count read-modify-writes on the macro port through
  // the expiries, starting at one of four phases.
  task automatic expiry_pair(int base, int skew, int phase);
    int seqs[5];
    int index;
    int take_first;
    int take_second;
    int timeout_second;
    int expiry_second;
    int start;
    int waiting;
    int order[5];
    auto_retry  = 0;
    retry_ready = 0;
    reg_write(int'(REG_RETRY_TIMEOUT), PAIR_TIMEOUT);
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    for (int i = 0; i < 5; i++) list_source(base + i, 1, 3, seqs[i]);
    index = retry_log_source.size();
    set_pool_margin(2);
    expect_retry(index, base, seqs[0], 1, 80, "expiry pair, first grant");
    take_first = cycle + 2;
    take_at(take_first);
    expect_retry(index + 1, base + 1, seqs[1], 1, 80, "expiry pair, second grant");

    // second timeout written while its grant waits in the output
    take_second    = take_first + 40;
    timeout_second = PAIR_TIMEOUT - (take_second - take_first) - skew;
    reg_write(int'(REG_RETRY_TIMEOUT), timeout_second);
    take_at(take_second);
    reg_write(int'(REG_POOL_WM), 4095);

    // count updates of M across both expiries
    expiry_second = take_second + timeout_second + 1;
    start         = expiry_second - 20 + phase;
    check(cycle < start - 2, "expiry pair: stream aimed too late");
    for (int i = 0; i < PAIR_STREAM; i++) queue_request(1, new_header(base + 3, 1), start - 1, 0);
    while (cycle < expiry_second + skew + EXPIRY_LATE + 8) @(negedge clk);
    wait_requests();

    // every source answered: C, M and D in NACK order, then A and B in the
    // order of their expiries, the lower entry first when both fall due together
    order[0] = base + 2;
    order[1] = base + 3;
    order[2] = base + 4;
    order[3] = (skew == 0) ? base : base + 1;
    order[4] = (skew == 0) ? base + 1 : base;
    index            = retry_log_source.size();
    auto_retry       = 1;
    auto_retry_delay = 0;
    retry_ready      = 1;
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    for (int i = 0; i < 5; i++)
      expect_retry(index + i, order[i], seqs[order[i] - base], (i == 1) ? 1 + PAIR_STREAM : 1, 120,
                   $sformatf("expiry pair, skew %0d phase %0d", skew, phase));
    waiting = 0;
    repeat (40) begin
      wait_cycles(10);
      waiting = 0;
      for (int i = base; i < base + 5; i++) if (model.is_flagged(i)) waiting++;
      if (waiting == 0) break;
    end
    check(waiting == 0, $sformatf("expiry pair: %0d sources still flagged", waiting));
    wait_idle();
    free_all();
    auto_retry = 0;
  endtask

  // Reason 1 NACKs of source S, one per lane set in lanes, accepted at one
  // edge. The grant carries the count as it stood at the start of its issue
  // cycle, and the count that returns with the source at the expiry holds
  // every NACK, so each one shows exactly once whichever cycle decides it.
  task automatic send_nacks(int source, int lanes, int accept, output int seqs[2]);
    logic [63:0] header;
    for (int l = 0; l < 2; l++) begin
      seqs[l] = -1;
      if (lanes[l]) begin
        header  = new_header(source, 6);
        seqs[l] = header_seq(header);
        queue_request(l, header, accept - 1, 0);
      end
    end
  endtask

  task automatic expect_nacks(int seqs[2], int accept, int decided_before, output int counted, input string label);
    request_t result;
    counted = 0;
    for (int l = 0; l < 2; l++) begin
      if (seqs[l] < 0) continue;
      wait_outcome(seqs[l], result);
      check(result.known && !result.granted && result.reason == 1,
            $sformatf("%s: lane %0d request %s, expected NACK reason 1", label, l,
                      result.granted ? "granted" : $sformatf("NACKed with reason %0d", result.reason)));
      check(result.accept == accept, $sformatf("%s: lane %0d accepted at %0d, aimed at %0d", label, l, result.accept, accept));
      if (result.accept + DECIDE_OFFSET < decided_before) counted++;
    end
  endtask

  // Sources G and H listed, G held in the retry output. G is taken at edge
  // take, so H is issued in the cycle that ends at take + 1. H's NACKs are
  // decided offset cycles after that issue cycle.
  task automatic nacks_at_issue(int base, int offset, int lanes);
    int seqs[4];
    int nack_seqs[2];
    int index;
    int take;
    int accept;
    int issue_end;
    int counted;
    string label;
    label = $sformatf("NACKs at an issue, offset %0d, lanes %0d", offset, lanes);
    reg_write(int'(REG_RETRY_TIMEOUT), FETCH_TIMEOUT);
    list_behind_held(base, 2, 6, seqs, index);
    take   = cycle + 8;
    accept = take + 1 + offset - DECIDE_OFFSET;
    send_nacks(base + 1, lanes, accept, nack_seqs);
    take_at(take);
    retry_ready = 1;
    expect_retry(index + 1, base + 1, seqs[1], -1, 40, label);
    wait_retry_taken(index + 1);

    // retry_valid is first sampled two edges after the issue cycle ends
    issue_end = retry_log_edge[index + 1] - 2;
    check(issue_end == take + 1, $sformatf("%s: issue cycle ends at %0d, aimed at %0d", label, issue_end, take + 1));
    expect_nacks(nack_seqs, accept, issue_end, counted, label);
    check(retry_log_count[index + 1] == 1 + counted,
          $sformatf("%s: first grant count %0d, expected %0d", label, retry_log_count[index + 1], 1 + counted));

    auto_retry       = 1;
    auto_retry_delay = 0;
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    expect_retry(index + 2, base, seqs[0], 1, FETCH_TIMEOUT + 80, {label, ", held grant expired"});
    expect_retry(index + 3, base + 1, seqs[1], 1 + lanes[0] + lanes[1], 80, {label, ", issued grant expired"});
    wait_idle();
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    free_all();
    auto_retry = 0;
  endtask

  // Source S alone in the list and issued, its grant taken at edge take. It
  // expires at edge take + T + 1, and its NACKs are decided offset cycles
  // after that. The pool stays closed until every NACK is in, so the count
  // returned to the list carries all of them.
  localparam int EXPIRY_TIMEOUT = 40;

  task automatic nacks_at_expiry(int source, int offset, int lanes);
    int seq;
    int nack_seqs[2];
    int index;
    int take;
    int accept;
    int counted;
    string label;
    label       = $sformatf("NACKs at an expiry, offset %0d, lanes %0d", offset, lanes);
    auto_retry  = 0;
    retry_ready = 0;
    reg_write(int'(REG_RETRY_TIMEOUT), EXPIRY_TIMEOUT);
    reg_write(int'(REG_POOL_WM), 4095);
    wait_cycles(FRONTIER_LAG + 4);
    list_source(source, 6, 3, seq);
    index = retry_log_source.size();
    set_pool_margin(1);
    expect_retry(index, source, seq, 1, 80, {label, ", first grant"});
    take = cycle + 4;
    take_at(take);
    reg_write(int'(REG_POOL_WM), 4095);
    accept = take + EXPIRY_TIMEOUT + 1 + offset - DECIDE_OFFSET;
    check(cycle < accept - 2, $sformatf("%s: NACKs aimed too late", label));
    send_nacks(source, lanes, accept, nack_seqs);
    expect_nacks(nack_seqs, accept, KEY_INF, counted, label);
    wait_cycles(FRONTIER_LAG + 4);

    auto_retry       = 1;
    auto_retry_delay = 0;
    retry_ready      = 1;
    reg_write(int'(REG_POOL_WM), int'(POOL_WM_RESET));
    expect_retry(index + 1, source, seq, 1 + counted, 80, {label, ", grant after the expiry"});
    wait_idle();
    reg_write(int'(REG_RETRY_TIMEOUT), int'(RETRY_TIMEOUT_RESET));
    free_all();
    auto_retry = 0;
  endtask

  // ==========================================================================
  // random: mixed traffic with random configuration
  // ==========================================================================
  task automatic test_random();
    int slot;
    auto_retry = 1;
    for (int phase = 0; phase < 4; phase++) begin
      // configuration at a quiet point
      for (int c = 0; c < CLASSES; c++)
        reg_write(int'(REG_QUOTA) + 4 * c, ($urandom_range(3) == 0) ? $urandom_range(5, 60) : int'(QUOTA_RESET));
      reg_write(int'(REG_BANK_WM), $urandom_range(0, 40));
      // a watermark close to the pool keeps admissions and retry grants racing for the last slots
      reg_write(int'(REG_POOL_WM), $urandom_range(0, 1) ? POOL_SLOTS - $urandom_range(40, 300) : $urandom_range(0, 2000));
      reg_write(int'(REG_RETRY_TIMEOUT), $urandom_range(20, 300));
      wait_cycles(FRONTIER_LAG + 4);
      auto_retry_delay   = $urandom_range(0, 1) ? 0 : $urandom_range(0, 200);
      gen_mode           = GEN_RANDOM;
      gen_source_base    = $urandom_range(0, 1023);
      gen_source_step    = 1 + 2 * $urandom_range(0, 3);
      gen_source_count   = $urandom_range(16, 256);
      gen_class_count    = CLASSES;
      gen_request_rate   = $urandom_range(30, 100);
      gen_free_rate      = $urandom_range(30, 100);
      gen_bad_rate       = 5;
      rel_ready_random   = $urandom_range(0, 40);
      retry_ready_random = $urandom_range(0, 40);
      gen_requests       = 1;
      gen_frees          = 1;
      $display("%0d random phase %0d: request rate %0d, free rate %0d, sources %0d, retry delay %0d", cycle,
               phase, gen_request_rate, gen_free_rate, gen_source_count, auto_retry_delay);
      wait_cycles(700);
      // a host slower than the timeout never gets its retried request in, so drain with prompt answers
      auto_retry_delay   = 0;
      gen_requests       = 0;
      gen_frees          = 0;
      gen_bad_rate       = 0;
      rel_ready_random   = 0;
      rel_ready_mode[0]  = 1;
      rel_ready_mode[1]  = 1;
      retry_ready_random = 0;
      retry_ready        = 1;
      gen_mode           = GEN_OFF;
      wait_idle();
      // double frees only while no request is in flight
      retry_ready = 0;
      wait_idle();
      for (int i = 0; i < 2; i++) begin
        slot = ($urandom_range(3) << 10) | $urandom_range(0, SLOTS_PER_BANK - 1);
        if (!held[slot]) free_slot_now(i, slot);
      end
      wait_idle();
      retry_ready = 1;
      check_state($sformatf("random phase %0d", phase));
    end
    restore_defaults();
    wait_cycles(400);
    free_all();
    check_state("random end");
  endtask


  // --------------------------------------------------------------------------
  // Every slot index, the owned bitmap and descriptor places at a full pool
  // --------------------------------------------------------------------------
  localparam int CHURN_CYCLES     = 2500;
  localparam int CHURN_MARGIN     = 24;
  localparam int CHURN_DELAY      = 12;

  task automatic slot_sweep();
    int slot0;
    int slot1;
    auto_retry = 1;

    // ---- nothing granted: every slot index of every bank is a double free
    free_every_index();
    check_state("every slot index freed after reset");

    // ---- pool down to its watermark with the smallest watermarks
    reg_write(int'(REG_BANK_WM), 0);
    reg_write(int'(REG_POOL_WM), 0);
    wait_cycles(FRONTIER_LAG + 4);
    refill();
    $display("%0d slots: %0d held, banks hold %0d %0d %0d %0d", cycle, held_total(),
             held_in_bank(0), held_in_bank(1), held_in_bank(2), held_in_bank(3));
    check_state("pool at its watermark");

    // ---- drained and refilled in opposite orders. A LIFO returns the slots
    // of a word in the reverse of their free order, so each slot's place is
    // read back once after an odd and once after an even number of writes to
    // the other places of its word. A random order then mixes the places
    // within each row.
    drain(DRAIN_ASCENDING);
    check_state("drained in ascending order");
    refill();
    drain(DRAIN_DESCENDING);
    check_state("drained in descending order");
    refill();
    drain(DRAIN_RANDOM);
    check_state("drained in random order");
    refill();

    // ---- drained row by row, so that the refill pops the members of one
    // row back to back
    drain(DRAIN_ROWS);
    check_state("drained row by row");
    refill();

    // ---- churn: random held slots freed and taken again
    for (int step = 0; step < CHURN_CYCLES; step++) begin
      @(negedge clk);
      if (free_queue[0].size() == 0 && free_queue[1].size() == 0 && pick_two_random(slot0, slot1)) begin
        queue_free(0, slot0, cycle, 0);
        queue_free(1, slot1, cycle, 0);
        queue_request(0, new_header($urandom_range(SOURCES - 1), $urandom_range(CLASSES - 1)), cycle + CHURN_DELAY, 0);
        queue_request(1, new_header($urandom_range(SOURCES - 1), $urandom_range(CLASSES - 1)), cycle + CHURN_DELAY, 0);
      end
    end
    wait_idle();
    check_state("after the churn");
    drain(DRAIN_RANDOM);
    check_state("drained after the churn");

    // ---- every slot index a double free again
    free_every_index();
    check_state("every slot index freed after the churn");
    restore_defaults();
    check_state("slots end");
  endtask

  localparam int DRAIN_ASCENDING  = 0;
  localparam int DRAIN_DESCENDING = 1;
  localparam int DRAIN_RANDOM     = 2;
  localparam int DRAIN_ROWS       = 3;

  // Ordinary requests until the pool is CHURN_MARGIN above its watermark
  task automatic refill();
    int number;
    wait_idle();
    number = model.pool_free_now(cycle) - model.reserved_now(cycle) - model.pool_wm() - CHURN_MARGIN;
    if (number > 0) fill(number, 0, SOURCES, -1);
    wait_idle();
  endtask

  // Every held slot freed, in slot order or at random within each bank;
  // lane 0 frees banks 0 and 2 by turns and lane 1 banks 1 and 3
  task automatic drain(int order);
    int slots[4][$];
    int order_of[$];
    int longest;
    for (int b = 0; b < 4; b++) begin
      slots[b] = held_list[b];
      if (order == DRAIN_ASCENDING) slots[b].sort();
      if (order == DRAIN_DESCENDING) slots[b].rsort();
      if (order == DRAIN_ROWS) begin
        foreach (slots[b][i]) slots[b][i] = ((slots[b][i] & 255) << 12) | slots[b][i];
        slots[b].sort();
        foreach (slots[b][i]) slots[b][i] = slots[b][i] & 12'hfff;
      end
      if (order == DRAIN_RANDOM) begin
        shuffle(slots[b].size(), order_of);
        foreach (order_of[i]) order_of[i] = held_list[b][order_of[i]];
        slots[b] = order_of;
      end
    end
    longest = 0;
    for (int b = 0; b < 4; b++) if (slots[b].size() > longest) longest = slots[b].size();
    for (int i = 0; i < longest; i++)
      for (int b = 0; b < 4; b++)
        if (i < slots[b].size() && !free_queued[slots[b][i]]) queue_free(b % 2, slots[b][i], cycle + 1, 0);
    wait_idle(4 * POOL_SLOTS);
  endtask

  // Every local slot index of every bank, two frees per cycle in two banks
  task automatic free_every_index();
    for (int s = 0; s < SLOTS_PER_BANK; s++)
      for (int pair = 0; pair < 2; pair++) begin
        queue_free(0, ((2 * pair) << 10) | s, cycle + 1, 0);
        queue_free(1, ((2 * pair + 1) << 10) | s, cycle + 1, 0);
      end
    wait_idle(2 * POOL_SLOTS);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // Each test is a process of its own, which keeps the compiled bench small
  bit test_go   = 0;
  bit test_done = 0;

  initial begin wait (test_go); if (test_name == "workload")  begin test_workload();  test_done = 1; end end
  initial begin wait (test_go); if (test_name == "conflict")  begin test_conflict();  test_done = 1; end end
  initial begin wait (test_go); if (test_name == "nack")      begin test_nack();      test_done = 1; end end
  initial begin wait (test_go); if (test_name == "review")    begin test_review();    test_done = 1; end end
  initial begin wait (test_go); if (test_name == "storm")     begin test_storm();     test_done = 1; end end
  initial begin wait (test_go); if (test_name == "errors")    begin test_errors();    test_done = 1; end end
  initial begin wait (test_go); if (test_name == "resets")    begin test_resets();    test_done = 1; end end
  initial begin wait (test_go); if (test_name == "registers") begin test_registers(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "random")    begin test_random();    test_done = 1; end end
  initial begin wait (test_go); if (test_name == "findings")  begin test_findings();  test_done = 1; end end
  initial begin wait (test_go); if (test_name == "list")      begin test_list();      test_done = 1; end end

  initial begin
    wait (test_go);
    if (!(test_name inside {"workload", "conflict", "nack", "review", "storm", "errors", "resets", "registers", "random", "findings", "list"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    watchdog_cycles = 60000;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_up();
    test_go = 1;
    wait (test_done);
    $display("grant latency max %0d cycles over %0d requests, %0d granted, %0d frees, %0d records, %0d retry grants",
             latency_max, requests_total, grants_total, frees_total, records_total, retry_grants_seen);
    $display("NACKs by reason: flagged %0d, quota %0d, pool %0d, no bank %0d",
             nacks_total[1], nacks_total[2], nacks_total[3], nacks_total[4]);
    $display("retried requests: %0d admitted, %0d without a bank, %0d after an expiry in their window; %0d stale grants taken",
             model.retried_admitted, model.retried_no_bank, model.retried_expired_in_window, model.stale_takes);
    $display("%0d checks, %0d failures, %0d cycles", checks, failures, cycle);
    $finish;
  end

endmodule
