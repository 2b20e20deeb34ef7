// ============================================================================
// rbm_ref_pkg.sv : reference model of admission, retry and registers
// ============================================================================

package rbm_ref_pkg;

  import rbm_pkg::*;

  // --------------------------------------------------------------------------
  // Time keys
  // --------------------------------------------------------------------------
  // Every event carries a key of 4 * edge + order, so that lane 0 of a decide
  // cycle comes before lane 1 and both come before other events of that edge.
  // An event of key k is seen by every decision whose key is greater than k.
  localparam int KEY_LANE0      = 0;
  localparam int KEY_LANE1      = 1;
  localparam int KEY_EVENT      = 2;
  localparam int KEY_INF        = 32'h3fff_ffff;

  // Decide is registered at the second edge after acceptance
  localparam int DECIDE_OFFSET  = 2;

  // A retry grant seen at edge v was issued at an edge in [v - ISSUE_WINDOW, v - 1]
  localparam int ISSUE_WINDOW   = 6;

  // A grant taken at edge t expires at t + timeout + 1, or up to this many
  // edges later when several grants fall due together
  localparam int EXPIRY_LATE    = 16;

  // A free acts on the admission state no later than this many edges after its record is seen
  localparam int RELEASE_SLACK  = 4;

  // Bank flags may miss the pops of this many decide cycles
  localparam int FLAG_LAG       = 4;

  // Retry issue must follow this many cycles of conditions that all hold
  localparam int ISSUE_PATIENCE = 16;

  localparam int AVAIL_LEVEL    = 4;
  localparam int COUNT_MAX      = 4095;

  // Counter indices, in register order
  localparam int C_GRANT        = 0;
  localparam int C_RETRY_ADMIT  = 1;
  localparam int C_NACK_FLAGGED = 2;
  localparam int C_NACK_QUOTA   = 3;
  localparam int C_NACK_POOL    = 4;
  localparam int C_NACK_BANK    = 5;
  localparam int C_RETRY_ISSUED = 6;
  localparam int C_RETRY_EXPIRED= 7;
  localparam int C_FREE         = 8;
  localparam int C_DOUBLE_FREE  = 9;
  localparam int C_BAD_SLOT     = 10;
  localparam int C_RELEASE      = 11;
  localparam int C_ECC_CORR     = 12;
  localparam int C_ECC_UNCORR   = 13;

  // Source states
  localparam int SRC_IDLE       = 0;
  localparam int SRC_LISTED     = 1;
  localparam int SRC_ISSUED     = 2;

  // --------------------------------------------------------------------------
  // Field accessors
  // --------------------------------------------------------------------------
  function automatic logic [63:0] make_header(int source, int seq, int cls, int length, int queue);
    logic [63:0] header;
    header = '0;
    header[HDR_SOURCE_LSB +: SOURCE_W] = source[SOURCE_W-1:0];
    header[HDR_SEQ_LSB    +: SEQ_W]    = seq[SEQ_W-1:0];
    header[HDR_CLASS_LSB  +: CLASS_W]  = cls[CLASS_W-1:0];
    header[HDR_LENGTH_LSB +: LENGTH_W] = length[LENGTH_W-1:0];
    header[HDR_QUEUE_LSB  +: QUEUE_W]  = queue[QUEUE_W-1:0];
    return header;
  endfunction

  function automatic int header_source(logic [63:0] header);
    return int'(header[HDR_SOURCE_LSB +: SOURCE_W]);
  endfunction

  function automatic int header_seq(logic [63:0] header);
    return int'(header[HDR_SEQ_LSB +: SEQ_W]);
  endfunction

  function automatic int header_class(logic [63:0] header);
    return int'(header[HDR_CLASS_LSB +: CLASS_W]);
  endfunction

  function automatic logic [47:0] make_record(int slot, int source, int seq);
    logic [47:0] record;
    record = '0;
    record[REL_SLOT_LSB   +: SLOT_W]   = slot[SLOT_W-1:0];
    record[REL_SOURCE_LSB +: SOURCE_W] = source[SOURCE_W-1:0];
    record[REL_SEQ_LSB    +: SEQ_W]    = seq[SEQ_W-1:0];
    return record;
  endfunction

  function automatic int imax(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int imin(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int saturate(int count);
    return (count > COUNT_MAX) ? COUNT_MAX : count;
  endfunction

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  typedef struct {
    bit          valid;
    logic [63:0] header;
    bit          granted;
    int          slot;
    int          reason;
  } decision_t;

  typedef struct {
    int lo;
    int hi;
    int bank;
    int cls;
    int seq;
    int id;
  } free_event_t;

  typedef struct {
    int source;
    int start_lo;
    int start_hi;
    int end_lo;
    int end_hi;
    int cls;
    bit closed;
  } reservation_t;

  typedef struct {
    int source;
    int key_lo;
    int key_hi;
  } list_entry_t;

  typedef struct {
    int source;
    int seq;
    int cls;
    int total_lo;
    int total_hi;
    int visible;
    int taken;
    int expiry_lo;
    int expiry_hi;
    int residency;
  } table_entry_t;

  typedef struct {
    int at_edge;
    int source;
    int seq;
    int count;
  } retry_seen_t;

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  class rbm_ref;

    // Registers as written (read-back values)
    int pool_wm_reg;
    int bank_wm_reg;
    int timeout_reg;
    int quota_reg[CLASSES];
    int irq_enable_reg;
    int config_change_edge;

    // Interrupt status: bits surely set and bits that may be set
    int irq_sure;
    int irq_maybe;

    // Admission state at the frontier
    int frontier;
    int admitted_total;
    int frees_folded;
    int in_use_base[CLASSES];
    int pops_total[BANKS];
    int bank_frees_folded[BANKS];
    int pop_keys[BANKS][$];
    free_event_t free_events[$];
    reservation_t reservations[$];
    int next_free_id;

    // Sources, NACK-order list and retry grant table
    bit          flagged[SOURCES];
    int          src_state[SOURCES];
    int          src_seq[SOURCES];
    int          src_class[SOURCES];
    int          src_count_lo[SOURCES];
    int          src_count_hi[SOURCES];
    int          src_nack_keys[SOURCES][$];
    list_entry_t order_list[$];
    table_entry_t grant_table[$];
    retry_seen_t retry_seen[$];
    int          retry_takes[$];
    int          retry_take_sources[$];
    int          class_of_seq[int];
    int          stale_takes;
    bit          margin_seen_ok;
    bit          class_seen_ok[CLASSES];
    int          issue_patience;

    // History of retry_valid, indexed by edge modulo the depth
    bit          retry_valid_history[64];
    int          history_edge;

    // Counters, as lower and upper bounds
    int count_lo[COUNTERS];
    int count_hi[COUNTERS];

    // Ranges computed for one decision
    int pool_lo, pool_hi;
    int reserved_lo, reserved_hi;
    int in_use_lo[CLASSES], in_use_hi[CLASSES];
    int class_reserved_lo[CLASSES], class_reserved_hi[CLASSES];
    int flag_lo[BANKS], flag_hi[BANKS];

    // Check results for the bench
    string errors[$];
    int    lost_sync;

    // Figures
    int retried_admitted;
    int retried_no_bank;
    int retried_expired_in_window;

    function new();
      reset(0);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: every slot free, every table empty, registers at reset
    // ------------------------------------------------------------------------
    function void reset(int at_edge);
      pool_wm_reg        = int'(POOL_WM_RESET);
      bank_wm_reg        = int'(BANK_WM_RESET);
      timeout_reg        = int'(RETRY_TIMEOUT_RESET);
      for (int c = 0; c < CLASSES; c++) quota_reg[c] = int'(QUOTA_RESET);
      irq_enable_reg     = 0;
      config_change_edge = at_edge;
      irq_sure           = 0;
      irq_maybe          = 0;
      frontier           = at_edge;
      admitted_total     = 0;
      frees_folded       = 0;
      for (int c = 0; c < CLASSES; c++) in_use_base[c] = 0;
      for (int b = 0; b < BANKS; b++) begin
        pops_total[b]        = 0;
        bank_frees_folded[b] = 0;
        pop_keys[b].delete();
      end
      free_events.delete();
      reservations.delete();
      for (int s = 0; s < SOURCES; s++) begin
        flagged[s]      = 0;
        src_state[s]    = SRC_IDLE;
        src_seq[s]      = 0;
        src_class[s]    = 0;
        src_count_lo[s] = 0;
        src_count_hi[s] = 0;
        src_nack_keys[s].delete();
      end
      order_list.delete();
      grant_table.delete();
      retry_seen.delete();
      retry_takes.delete();
      retry_take_sources.delete();
      class_of_seq.delete();
      stale_takes    = 0;
      margin_seen_ok = 0;
      for (int c = 0; c < CLASSES; c++) class_seen_ok[c] = 0;
      issue_patience = 0;
      for (int i = 0; i < 64; i++) retry_valid_history[i] = 0;
      history_edge = at_edge;
      for (int i = 0; i < COUNTERS; i++) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
      end
      lost_sync = 0;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("[frontier %0d] %s", frontier, text));
    endfunction

    // ------------------------------------------------------------------------
    // Values in force
    // ------------------------------------------------------------------------
    function int bank_wm();
      return imax(bank_wm_reg, int'(BANK_WM_FLOOR));
    endfunction

    function int pool_wm();
      return imax(pool_wm_reg, 4 * bank_wm() + 8);
    endfunction

    function int quota(int cls);
      return imax(quota_reg[cls], 1);
    endfunction

    function int timeout();
      return imax(timeout_reg, 1);
    endfunction

    function bit config_settled(int at_edge);
      return (at_edge > config_change_edge + 2 * ISSUE_WINDOW);
    endfunction

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    function int merge_bytes(int old_value, int data, int strobe, int width);
      int value;
      value = old_value;
      for (int i = 0; i < 4; i++)
        if (strobe[i]) value = (value & ~(32'hff << (8 * i))) | (data & (32'hff << (8 * i)));
      return value & ((1 << width) - 1);
    endfunction

    // A write as the block must see it; edge is that of its response
    function void write_register(int addr, int data, int strobe, int at_edge);
      int index;
      if (addr == int'(REG_IRQ_STATUS)) begin
        if (strobe[0]) begin
          irq_sure  = irq_sure  & ~(data & 4'hf);
          irq_maybe = irq_maybe & ~(data & 4'hf);
        end
        return;
      end
      config_change_edge = at_edge;
      case (addr)
        int'(REG_IRQ_ENABLE)    : irq_enable_reg = merge_bytes(irq_enable_reg, data, strobe, 4);
        int'(REG_POOL_WM)       : pool_wm_reg    = merge_bytes(pool_wm_reg, data, strobe, POOL_W);
        int'(REG_BANK_WM)       : bank_wm_reg    = merge_bytes(bank_wm_reg, data, strobe, LOCAL_SLOT_W);
        int'(REG_RETRY_TIMEOUT) : timeout_reg    = merge_bytes(timeout_reg, data, strobe, 16);
        default : begin
          if (addr >= int'(REG_QUOTA) && addr < int'(REG_QUOTA) + 4 * CLASSES && addr % 4 == 0) begin
            index = (addr - int'(REG_QUOTA)) / 4;
            quota_reg[index] = merge_bytes(quota_reg[index], data, strobe, COUNT_W);
          end
        end
      endcase
    endfunction

    // Expected read value as a range (lo, hi) and a mask of the bits compared
    function void expect_register(int addr, int at_edge, output int lo, output int hi, output int mask);
      int index;
      mask = 32'hffff_ffff;
      lo   = 0;
      hi   = 0;
      if (addr == int'(REG_ID)) begin
        lo = int'(BLOCK_ID);
        hi = lo;
      end else if (addr == int'(REG_STATUS)) begin
        // bit 0 compared exactly; the two fields by range through status_field
        lo   = 1;
        hi   = 1;
        mask = 32'h0000_0001;
      end else if (addr == int'(REG_IRQ_STATUS)) begin
        lo   = irq_sure;
        hi   = irq_sure;
        mask = ~irq_maybe & 32'hffff_ffff;
      end else if (addr == int'(REG_IRQ_ENABLE)) begin
        lo = irq_enable_reg;
        hi = lo;
      end else if (addr == int'(REG_POOL_WM)) begin
        lo = pool_wm_reg;
        hi = lo;
      end else if (addr == int'(REG_BANK_WM)) begin
        lo = bank_wm_reg;
        hi = lo;
      end else if (addr == int'(REG_RETRY_TIMEOUT)) begin
        lo = timeout_reg;
        hi = lo;
      end else if (addr == int'(REG_POOL_FREE)) begin
        compute_ranges(at_edge * 4 + 3);
        lo = pool_lo;
        hi = pool_hi;
      end else if (addr >= int'(REG_QUOTA) && addr < int'(REG_QUOTA) + 4 * CLASSES) begin
        index = (addr - int'(REG_QUOTA)) / 4;
        lo = quota_reg[index];
        hi = lo;
      end else if (addr >= int'(REG_IN_USE) && addr < int'(REG_IN_USE) + 4 * CLASSES) begin
        index = (addr - int'(REG_IN_USE)) / 4;
        compute_ranges(at_edge * 4 + 3);
        lo = in_use_lo[index];
        hi = in_use_hi[index];
      end else if (addr == int'(REG_RESERVED)) begin
        compute_ranges(at_edge * 4 + 3);
        lo = reserved_lo;
        hi = reserved_hi;
      end else if (addr >= int'(REG_COUNTERS) && addr < int'(REG_COUNTERS) + 4 * COUNTERS) begin
        index = (addr - int'(REG_COUNTERS)) / 4;
        lo = count_lo[index];
        hi = count_hi[index];
      end
    endfunction

    // STATUS fields as ranges: grant table entries in use and list length
    function void status_fields(int at_edge, output int grants_lo, output int grants_hi,
                                output int length_lo, output int length_hi);
      compute_ranges(at_edge * 4 + 3);
      grants_lo = reserved_lo;
      grants_hi = reserved_hi;
      length_lo = 0;
      length_hi = 0;
      foreach (order_list[i]) begin
        length_hi++;
        if (order_list[i].key_hi < at_edge * 4) length_lo++;
      end
      // an expiry still open may relist a source
      foreach (grant_table[i])
        if (grant_table[i].taken >= 0) length_hi++;
    endfunction

    // ------------------------------------------------------------------------
    // Events from the bench (real time)
    // ------------------------------------------------------------------------
    // A legal free accepted at edge f; returns an id for release_seen
    // The class is that of the admission (a retried request is charged to its
    // entry's class), known once the frontier has passed the decision.
    function int free_accepted(int at_edge, int slot, int cls, int seq);
      free_event_t event_entry;
      event_entry.lo   = (at_edge + 1) * 4 + KEY_EVENT;
      event_entry.hi   = KEY_INF;
      event_entry.bank = slot >> 10;
      event_entry.cls  = cls;
      event_entry.seq  = seq;
      event_entry.id   = next_free_id;
      next_free_id++;
      free_events.push_back(event_entry);
      count_lo[C_FREE]++;
      count_hi[C_FREE]++;
      return event_entry.id;
    endfunction

    // Its release record was first seen at this edge
    function void release_seen(int id, int at_edge);
      foreach (free_events[i])
        if (free_events[i].id == id && free_events[i].hi == KEY_INF)
          free_events[i].hi = (at_edge + RELEASE_SLACK) * 4 + KEY_EVENT;
    endfunction

    function void release_taken();
      count_lo[C_RELEASE]++;
      count_hi[C_RELEASE]++;
    endfunction

    function void illegal_free(bit bad);
      if (bad) begin
        count_lo[C_BAD_SLOT]++;
        count_hi[C_BAD_SLOT]++;
        irq_sure |= 2;
      end else begin
        count_lo[C_DOUBLE_FREE]++;
        count_hi[C_DOUBLE_FREE]++;
        irq_sure |= 1;
      end
    endfunction

    function void ecc_expected(bit uncorrectable, int lo, int hi);
      int index;
      index = uncorrectable ? C_ECC_UNCORR : C_ECC_CORR;
      count_lo[index] += lo;
      count_hi[index] += hi;
      if (uncorrectable && lo > 0) irq_sure |= 8;
      else if (uncorrectable && hi > 0) irq_maybe |= 8;
    endfunction

    function void retry_visible(int at_edge, int source, int seq, int count);
      retry_seen_t seen;
      seen.at_edge   = at_edge;
      seen.source = source;
      seen.seq    = seq;
      seen.count  = count;
      retry_seen.push_back(seen);
      count_lo[C_RETRY_ISSUED]++;
      count_hi[C_RETRY_ISSUED]++;
    endfunction

    function void retry_taken(int at_edge, int source);
      retry_takes.push_back(at_edge);
      retry_take_sources.push_back(source);
    endfunction

    function void note_retry_valid(int at_edge, bit value);
      retry_valid_history[at_edge % 64] = value;
      history_edge = at_edge;
    endfunction

    // ------------------------------------------------------------------------
    // Ranges of the admission state seen by a decision of key dk
    // ------------------------------------------------------------------------
    function void compute_ranges(int dk);
      int certain;
      int possible;
      pool_lo = POOL_SLOTS - admitted_total + frees_folded;
      pool_hi = pool_lo;
      for (int c = 0; c < CLASSES; c++) begin
        in_use_lo[c]         = in_use_base[c];
        in_use_hi[c]         = in_use_base[c];
        class_reserved_lo[c] = 0;
        class_reserved_hi[c] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        flag_lo[b] = SLOTS_PER_BANK - pops_total[b] + bank_frees_folded[b];
        flag_hi[b] = flag_lo[b];
        foreach (pop_keys[b][i])
          if (pop_keys[b][i] >= dk - 4 * FLAG_LAG - 4) flag_hi[b]++;
      end
      foreach (free_events[i]) begin
        if (class_of_seq.exists(free_events[i].seq)) free_events[i].cls = class_of_seq[free_events[i].seq];
        certain  = (dk > free_events[i].hi);
        possible = (dk > free_events[i].lo);
        pool_lo += certain;
        pool_hi += possible;
        in_use_lo[free_events[i].cls] -= possible;
        in_use_hi[free_events[i].cls] -= certain;
        flag_lo[free_events[i].bank]  += (dk > free_events[i].hi + 4 * FLAG_LAG);
        flag_hi[free_events[i].bank]  += possible;
      end
      reserved_lo = 0;
      reserved_hi = 0;
      foreach (reservations[i]) begin
        certain  = (dk > reservations[i].start_hi) && (dk <= reservations[i].end_lo);
        possible = (dk > reservations[i].start_lo) && (dk <= reservations[i].end_hi);
        reserved_lo += certain;
        reserved_hi += possible;
        class_reserved_lo[reservations[i].cls] += certain;
        class_reserved_hi[reservations[i].cls] += possible;
      end
    endfunction

    // Drop events that no later decision can see as uncertain
    function void fold(int dk);
      free_event_t kept[$];
      reservation_t kept_reservations[$];
      foreach (free_events[i]) begin
        if (dk > free_events[i].hi + 4 * FLAG_LAG + 8) begin
          if (class_of_seq.exists(free_events[i].seq)) begin
            free_events[i].cls = class_of_seq[free_events[i].seq];
            class_of_seq.delete(free_events[i].seq);
          end
          frees_folded++;
          in_use_base[free_events[i].cls]--;
          bank_frees_folded[free_events[i].bank]++;
        end else begin
          kept.push_back(free_events[i]);
        end
      end
      free_events = kept;
      foreach (reservations[i])
        if (!(reservations[i].closed && dk > reservations[i].end_hi)) kept_reservations.push_back(reservations[i]);
      reservations = kept_reservations;
      for (int b = 0; b < BANKS; b++)
        while (pop_keys[b].size() > 0 && pop_keys[b][0] < dk - 4 * FLAG_LAG - 16)
          void'(pop_keys[b].pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // NACK-order list
    // ------------------------------------------------------------------------
    function void list_append(int source, int key_lo, int key_hi, int seq, int cls,
                              int count_low, int count_high);
      list_entry_t entry;
      entry.source = source;
      entry.key_lo = key_lo;
      entry.key_hi = key_hi;
      order_list.push_back(entry);
      src_state[source]    = SRC_LISTED;
      src_seq[source]      = seq;
      src_class[source]    = cls;
      src_count_lo[source] = saturate(count_low);
      src_count_hi[source] = saturate(count_high);
      src_nack_keys[source].delete();
      flagged[source]      = 1;
    endfunction

    function int list_index(int source);
      foreach (order_list[i])
        if (order_list[i].source == source) return i;
      return -1;
    endfunction

    // The only source that may be issued next, or -1 when the order is open
    function int list_certain_head();
      int head;
      if (order_list.size() == 0) return -1;
      head = 0;
      foreach (order_list[i])
        if (order_list[i].key_lo < order_list[head].key_lo) head = i;
      foreach (order_list[i])
        if (i != head && !(order_list[head].key_hi < order_list[i].key_lo)) return -1;
      return head;
    endfunction

    function int table_index(int source);
      foreach (grant_table[i])
        if (grant_table[i].source == source) return i;
      return -1;
    endfunction

    function void end_reservation(int source, int key_lo, int key_hi);
      foreach (reservations[i])
        if (reservations[i].source == source && !reservations[i].closed) begin
          reservations[i].end_lo = key_lo;
          reservations[i].end_hi = key_hi;
          reservations[i].closed = 1;
          return;
        end
      error($sformatf("no reservation held for source %0d", source));
    endfunction

    // A timer expiry of key 4E + 2 is seen by the decisions after edge E, but
    // it joins the list ahead of the NACKs decided at edge E, because the
    // appends of one cycle go expiry first, then lane 0, then lane 1.
    function int list_key(int key);
      return ((key - KEY_EVENT) / 4) * 4 - 1;
    endfunction

    // Entry expired (or treated as expired) within [key_lo, key_hi]
    function void expire_entry(int index, int key_lo, int key_hi, bit no_bank);
      table_entry_t entry;
      entry = grant_table[index];
      grant_table.delete(index);
      end_reservation(entry.source, key_lo, key_hi);
      // Every reason 1 NACK since the listing is counted once, in the list
      // record before the issue or in the entry from the issue cycle on, so
      // the count comes back exact; the reason 4 NACK is not counted. A
      // retried request without a bank is appended in its own lane.
      list_append(entry.source, no_bank ? key_lo : list_key(key_lo), no_bank ? key_hi : list_key(key_hi),
                  entry.seq, entry.cls, entry.total_lo + entry.residency, entry.total_hi + entry.residency);
      if (no_bank) begin
        // the specification leaves open whether this counts as an expiry
        count_hi[C_RETRY_EXPIRED]++;
        irq_maybe |= 4;
      end else begin
        count_lo[C_RETRY_EXPIRED]++;
        count_hi[C_RETRY_EXPIRED]++;
        irq_sure |= 4;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Frontier: everything up to and including edge f
    // ------------------------------------------------------------------------
    // Call once per edge, in edge order, before the decisions of that edge.
    function void advance(int at_edge);
      int index;
      frontier = at_edge;
      if (lost_sync) return;

      // issue windows open: reservation may already be held
      foreach (retry_seen[i])
        if (retry_seen[i].at_edge - ISSUE_WINDOW - 1 == at_edge) open_reservation(retry_seen[i]);

      // expiries that are certain by now
      index = 0;
      while (index < grant_table.size()) begin
        if (grant_table[index].taken >= 0 && grant_table[index].expiry_hi < at_edge * 4)
          expire_entry(index, grant_table[index].expiry_lo, grant_table[index].expiry_hi, 0);
        else
          index++;
      end

      fold(at_edge * 4);

      // a grant seen at this edge was issued before the decisions of this edge
      while (retry_seen.size() > 0 && retry_seen[0].at_edge <= at_edge) begin
        check_issue(retry_seen[0]);
        void'(retry_seen.pop_front());
      end

      // takes start the expiry timers
      while (retry_takes.size() > 0 && retry_takes[0] <= at_edge) begin
        take(retry_takes[0], retry_take_sources[0]);
        void'(retry_takes.pop_front());
        void'(retry_take_sources.pop_front());
      end
    endfunction

    // After the decisions of this edge
    function void advance_after(int at_edge);
      if (lost_sync) return;
      check_issue_liveness(at_edge);
      check_margins(at_edge);
    endfunction

    // Only a register write moves the pool below the watermark plus
    // reservations, or a class above its quota: admissions and issues never do.
    function void check_margins(int at_edge);
      int total_lo;
      int total_hi;
      compute_ranges(at_edge * 4 + 3);
      if (!config_settled(at_edge)) begin
        margin_seen_ok = 0;
        for (int c = 0; c < CLASSES; c++) class_seen_ok[c] = 0;
        return;
      end
      if (pool_lo - reserved_hi >= pool_wm()) begin
        margin_seen_ok = 1;
      end else if (margin_seen_ok && pool_hi - reserved_lo < pool_wm()) begin
        error($sformatf("pool %0d..%0d with %0d..%0d reserved fell below the watermark %0d",
                        pool_lo, pool_hi, reserved_lo, reserved_hi, pool_wm()));
        margin_seen_ok = 0;
      end
      for (int c = 0; c < CLASSES; c++) begin
        total_lo = in_use_lo[c] + class_reserved_lo[c];
        total_hi = in_use_hi[c] + class_reserved_hi[c];
        if (total_hi <= quota(c)) begin
          class_seen_ok[c] = 1;
        end else if (class_seen_ok[c] && total_lo > quota(c)) begin
          error($sformatf("class %0d holds %0d..%0d in use and reserved, above its quota %0d",
                          c, total_lo, total_hi, quota(c)));
          class_seen_ok[c] = 0;
        end
      end
    endfunction

    function void open_reservation(retry_seen_t seen);
      reservation_t entry;
      entry.source   = seen.source;
      entry.start_lo = (seen.at_edge - ISSUE_WINDOW) * 4 + KEY_EVENT;
      entry.start_hi = (seen.at_edge - 1) * 4 + KEY_EVENT;
      entry.end_lo   = KEY_INF;
      entry.end_hi   = KEY_INF;
      entry.closed   = 0;
      entry.cls      = (src_state[seen.source] == SRC_LISTED) ? src_class[seen.source] : 0;
      reservations.push_back(entry);
    endfunction

    // A grant whose entry was consumed before it was taken is stale: it names a
    // request already admitted, and the block holds nothing for it.
    function void take(int at_edge, int source);
      int index;
      index = -1;
      foreach (grant_table[i])
        if (grant_table[i].taken < 0 && grant_table[i].source == source && index < 0) index = i;
      if (index < 0) begin
        stale_takes++;
        return;
      end
      grant_table[index].taken     = at_edge;
      grant_table[index].expiry_lo = (at_edge + timeout() + 1) * 4 + KEY_EVENT;
      grant_table[index].expiry_hi = (at_edge + timeout() + 1 + EXPIRY_LATE) * 4 + KEY_EVENT;
      foreach (reservations[i])
        if (reservations[i].source == grant_table[index].source && !reservations[i].closed) begin
          reservations[i].end_lo = grant_table[index].expiry_lo;
          reservations[i].end_hi = grant_table[index].expiry_hi;
          break;
        end
    endfunction

    // A retry grant seen at edge v: NACK order, sequence number, count, conditions
    function void check_issue(retry_seen_t seen);
      int src;
      int index;
      int count_low;
      int count_high;
      int window_lo;
      int adm_window[CLASSES];
      int adm_all;
      int res_sure;
      int class_sure;
      int cls;
      table_entry_t entry;

      src = seen.source;

      // a grant issued again after an expiry places that expiry before it
      if (src_state[src] == SRC_ISSUED) begin
        index = table_index(src);
        if (index >= 0 && grant_table[index].taken >= 0 && grant_table[index].expiry_lo < seen.at_edge * 4)
          expire_entry(index, grant_table[index].expiry_lo,
                       imin(grant_table[index].expiry_hi, (seen.at_edge - 1) * 4 + KEY_EVENT), 0);
      end

      if (src_state[src] != SRC_LISTED) begin
        error($sformatf("retry grant for source %0d, which is not in the NACK-order list", src));
        lost_sync = 1;
        return;
      end
      index = list_index(src);
      foreach (order_list[i])
        if (i != index && order_list[i].key_hi < order_list[index].key_lo) begin
          error($sformatf("retry grant for source %0d ahead of source %0d, which was NACKed first",
                          src, order_list[i].source));
          break;
        end
      if (order_list[index].key_lo >= seen.at_edge * 4)
        error($sformatf("retry grant for source %0d before its NACK was decided", src));
      if (seen.seq != src_seq[src])
        error($sformatf("retry grant for source %0d carries sequence %0d, oldest NACKed is %0d",
                        src, seen.seq, src_seq[src]));

      // count: NACKs before the issue window are included, those after it are not
      window_lo  = (seen.at_edge - ISSUE_WINDOW) * 4;
      count_low  = src_count_lo[src];
      count_high = src_count_hi[src];
      foreach (src_nack_keys[src][i]) begin
        if (src_nack_keys[src][i] < window_lo) count_low++;
        if (src_nack_keys[src][i] < seen.at_edge * 4 + 4) count_high++;
      end
      count_low  = saturate(count_low);
      count_high = saturate(count_high);
      if (seen.count < count_low || seen.count > count_high)
        error($sformatf("retry grant for source %0d carries count %0d, expected %0d..%0d",
                        src, seen.count, count_low, count_high));

      // issue conditions must have held at some point of the window
      cls = src_class[src];
      if (config_settled(seen.at_edge)) begin
        compute_ranges(seen.at_edge * 4);
        adm_all = 0;
        for (int c = 0; c < CLASSES; c++) adm_window[c] = 0;
        res_sure = 0;
        class_sure = 0;
        foreach (reservations[i])
          if (reservations[i].source != src && reservations[i].start_hi < window_lo &&
              reservations[i].end_lo > seen.at_edge * 4) begin
            res_sure++;
            if (reservations[i].cls == cls) class_sure++;
          end
        foreach (recent_admission_keys[i])
          if (recent_admission_keys[i] >= window_lo) begin
            adm_all++;
            adm_window[recent_admission_classes[i]]++;
          end
        if (pool_hi + adm_all - res_sure <= pool_wm())
          error($sformatf("retry grant for source %0d issued with pool %0d..%0d, %0d reserved, watermark %0d",
                          src, pool_lo, pool_hi, res_sure, pool_wm()));
        if (in_use_lo[cls] - adm_window[cls] + class_sure >= quota(cls))
          error($sformatf("retry grant for source %0d issued with class %0d at %0d in use, %0d reserved, quota %0d",
                          src, cls, in_use_lo[cls], class_sure, quota(cls)));
        if (res_sure >= RETRY_GRANTS)
          error("retry grant issued with every table entry in use");
      end

      // move from the list into the table
      entry.source    = src;
      entry.seq       = src_seq[src];
      entry.cls       = cls;
      entry.total_lo  = saturate(src_count_lo[src] + src_nack_keys[src].size());
      entry.total_hi  = saturate(src_count_hi[src] + src_nack_keys[src].size());
      entry.visible   = seen.at_edge;
      entry.taken     = -1;
      entry.expiry_lo = KEY_INF;
      entry.expiry_hi = KEY_INF;
      entry.residency = 0;
      grant_table.push_back(entry);
      order_list.delete(index);
      src_state[src] = SRC_ISSUED;
      src_nack_keys[src].delete();
      foreach (reservations[i])
        if (reservations[i].source == src && !reservations[i].closed) reservations[i].cls = cls;
      issue_patience = 0;
    endfunction

    // Recent admissions, for the issue window
    int recent_admission_keys[$];
    int recent_admission_classes[$];

    function void note_admission(int dk, int cls);
      recent_admission_keys.push_back(dk);
      recent_admission_classes.push_back(cls);
      while (recent_admission_keys.size() > 64) begin
        void'(recent_admission_keys.pop_front());
        void'(recent_admission_classes.pop_front());
      end
    endfunction

    // Retry issue is level-triggered: every condition held and no grant came
    function void check_issue_liveness(int at_edge);
      int head;
      int cls;
      bit output_free;
      head = list_certain_head();
      output_free = 1;
      for (int e = at_edge - ISSUE_WINDOW - 2; e <= imin(history_edge, at_edge + ISSUE_WINDOW); e++)
        if (retry_valid_history[((e % 64) + 64) % 64]) output_free = 0;
      if (history_edge < at_edge + ISSUE_WINDOW) output_free = 0;
      if (head < 0 || !output_free || !config_settled(at_edge) || retry_seen.size() > 0 ||
          order_list[head].key_hi >= (at_edge - ISSUE_WINDOW) * 4) begin
        issue_patience = 0;
        return;
      end
      cls = src_class[order_list[head].source];
      compute_ranges(at_edge * 4 + 3);
      if (pool_lo - reserved_hi > pool_wm() && in_use_hi[cls] + class_reserved_hi[cls] < quota(cls) &&
          reserved_hi < RETRY_GRANTS) begin
        issue_patience++;
        if (issue_patience == ISSUE_PATIENCE)
          error($sformatf("no retry grant for source %0d: list not empty, table and output free, pool %0d, reserved %0d, watermark %0d, class %0d at %0d of %0d",
                          order_list[head].source, pool_lo, reserved_hi, pool_wm(), cls, in_use_hi[cls], quota(cls)));
      end else begin
        issue_patience = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Decisions of one decide cycle
    // ------------------------------------------------------------------------
    function bit is_retried(logic [63:0] header, output int index);
      int src;
      src   = header_source(header);
      index = table_index(src);
      return (index >= 0 && grant_table[index].seq == header_seq(header) && flagged[src]);
    endfunction

    function void decide_pair(int at_edge, decision_t lanes[2]);
      int  table_entry[2];
      bit  retried[2];
      int  bank[2];
      int  excluded;
      bit  other_first;
      if (lost_sync) return;
      for (int l = 0; l < 2; l++) begin
        retried[l] = lanes[l].valid ? is_retried(lanes[l].header, table_entry[l]) : 0;
        bank[l]    = (lanes[l].valid && lanes[l].granted) ? (lanes[l].slot >> 10) : -1;
      end
      if (bank[0] >= 0 && bank[0] == bank[1])
        error($sformatf("both lanes granted bank %0d in one decide cycle", bank[0]));
      for (int l = 0; l < 2; l++) begin
        if (!lanes[l].valid) continue;
        // the other lane chose first: a retried one before an ordinary one, else lane 0
        other_first = lanes[1-l].valid &&
                      ((retried[1-l] && !retried[l]) || (retried[1-l] == retried[l] && l == 1));
        excluded = other_first ? bank[1-l] : -1;
        decide_one(at_edge, l, lanes[l], excluded);
      end
    endfunction

    function void decide_one(int at_edge, int lane, decision_t result, int excluded);
      int  dk;
      int  src;
      int  seq;
      int  cls;
      int  index;
      int  bank;
      bit  matched;
      bit  may_expire;
      bit  sure_alive;
      bit  quota_pass, quota_fail, pool_pass, pool_fail, bank_pass, bank_fail;
      bit  avail_pass, avail_fail;
      bit  allowed;
      string what;

      dk   = at_edge * 4 + lane;
      src  = header_source(result.header);
      seq  = header_seq(result.header);
      cls  = header_class(result.header);
      bank = result.granted ? (result.slot >> 10) : -1;
      compute_ranges(dk);
      what = result.granted ? $sformatf("granted slot 0x%03h", result.slot)
                            : $sformatf("NACKed with reason %0d", result.reason);

      // bank flags
      bank_pass  = 0;
      bank_fail  = 1;
      avail_pass = 0;
      avail_fail = 1;
      for (int b = 0; b < BANKS; b++) begin
        if (b == excluded) continue;
        if (flag_lo[b] > bank_wm())     bank_pass  = 1;
        if (flag_hi[b] > bank_wm())     bank_fail  = 0;
        if (flag_lo[b] >= AVAIL_LEVEL)  avail_pass = 1;
        if (flag_hi[b] >= AVAIL_LEVEL)  avail_fail = 0;
      end

      // retried request: matches a table entry of a flagged source
      index   = table_index(src);
      matched = (index >= 0 && grant_table[index].seq == seq && flagged[src]);
      if (matched) begin
        may_expire = (grant_table[index].taken >= 0 && dk > grant_table[index].expiry_lo);
        sure_alive = !may_expire;
        if (result.granted) begin
          if (bank == excluded || flag_hi[bank] < AVAIL_LEVEL)
            error($sformatf("lane %0d retried request of source %0d granted bank %0d with %0d free at most",
                            lane, src, bank, flag_hi[bank]));
          admit(dk, src, grant_table[index].cls, seq, bank, 1);
          grant_table.delete(index);
          end_reservation(src, dk, dk);
          src_state[src] = SRC_IDLE;
          flagged[src]   = 0;
          retried_admitted++;
        end else if (result.reason == 4) begin
          if (avail_pass)
            error($sformatf("lane %0d retried request of source %0d NACKed for no bank, but a bank had room",
                            lane, src));
          count_lo[C_NACK_BANK]++;
          count_hi[C_NACK_BANK]++;
          expire_entry(index, (dk / 4) * 4, (dk / 4) * 4 + 1, 1);
          retried_no_bank++;
        end else if (result.reason == 1 && may_expire) begin
          // the entry expired first; that expiry is placed no later than this decision
          expire_entry(index, grant_table[index].expiry_lo, dk - 1, 0);
          count_lo[C_NACK_FLAGGED]++;
          count_hi[C_NACK_FLAGGED]++;
          src_nack_keys[src].push_back(dk);
          retried_expired_in_window++;
        end else begin
          error($sformatf("lane %0d retried request of source %0d seq %0d %s, expected a grant",
                          lane, src, seq, what));
        end
        return;
      end

      // flagged source: NACK reason 1
      if (flagged[src]) begin
        if (result.granted || result.reason != 1)
          error($sformatf("lane %0d request of flagged source %0d seq %0d %s, expected NACK reason 1",
                          lane, src, seq, what));
        if (!result.granted) count_nack(1);
        if (src_state[src] == SRC_LISTED) begin
          src_nack_keys[src].push_back(dk);
        end else if (src_state[src] == SRC_ISSUED) begin
          index = table_index(src);
          if (index >= 0) grant_table[index].residency++;
        end
        if (result.granted) admit(dk, src, cls, seq, bank, 0);
        return;
      end

      // ordinary request
      quota_pass = (in_use_hi[cls] + class_reserved_hi[cls] < quota(cls));
      quota_fail = (in_use_lo[cls] + class_reserved_lo[cls] >= quota(cls));
      pool_pass  = (pool_lo - reserved_hi > pool_wm());
      pool_fail  = (pool_hi - reserved_lo <= pool_wm());
      if (!config_settled(at_edge + DECIDE_OFFSET)) begin
        quota_pass = 0;
        quota_fail = 0;
        pool_pass  = 0;
        pool_fail  = 0;
        bank_pass  = 0;
        bank_fail  = 0;
      end
      if (result.granted) begin
        allowed = !quota_fail && !pool_fail && bank != excluded && flag_hi[bank] > bank_wm();
        if (!allowed)
          error($sformatf("lane %0d request of source %0d class %0d %s: class %0d..%0d + %0d..%0d reserved of quota %0d, pool %0d..%0d - %0d..%0d reserved vs watermark %0d, bank %0d free %0d..%0d vs %0d",
                          lane, src, cls, what, in_use_lo[cls], in_use_hi[cls],
                          class_reserved_lo[cls], class_reserved_hi[cls], quota(cls),
                          pool_lo, pool_hi, reserved_lo, reserved_hi, pool_wm(),
                          bank, flag_lo[bank], flag_hi[bank], bank_wm()));
        admit(dk, src, cls, seq, bank, 0);
        return;
      end
      case (result.reason)
        2 : allowed = !quota_pass;
        3 : allowed = !quota_fail && !pool_pass;
        4 : allowed = !quota_fail && !pool_fail && !bank_pass;
        default : allowed = 0;
      endcase
      if (!allowed)
        error($sformatf("lane %0d request of source %0d class %0d %s: class %0d..%0d + %0d..%0d reserved of quota %0d, pool %0d..%0d - %0d..%0d reserved vs watermark %0d, banks above %0d: %0d",
                        lane, src, cls, what, in_use_lo[cls], in_use_hi[cls],
                        class_reserved_lo[cls], class_reserved_hi[cls], quota(cls),
                        pool_lo, pool_hi, reserved_lo, reserved_hi, pool_wm(), bank_wm(), bank_pass));
      if (result.reason >= 2 && result.reason <= 4) begin
        count_nack(result.reason);
        list_append(src, dk, dk, seq, cls, 1, 1);
      end
    endfunction

    function void count_nack(int reason);
      int index;
      case (reason)
        1       : index = C_NACK_FLAGGED;
        2       : index = C_NACK_QUOTA;
        3       : index = C_NACK_POOL;
        default : index = C_NACK_BANK;
      endcase
      count_lo[index]++;
      count_hi[index]++;
    endfunction

    function void admit(int dk, int src, int cls, int seq, int bank, bit retried);
      admitted_total++;
      class_of_seq[seq] = cls;
      in_use_base[cls]++;
      pops_total[bank]++;
      pop_keys[bank].push_back(dk);
      note_admission(dk, cls);
      if (retried) begin
        count_lo[C_RETRY_ADMIT]++;
        count_hi[C_RETRY_ADMIT]++;
      end else begin
        count_lo[C_GRANT]++;
        count_hi[C_GRANT]++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries for directed cases (exact at quiet points)
    // ------------------------------------------------------------------------
    function int pool_free_now(int at_edge);
      compute_ranges(at_edge * 4 + 3);
      return pool_lo;
    endfunction

    function int reserved_now(int at_edge);
      compute_ranges(at_edge * 4 + 3);
      return reserved_lo;
    endfunction

    function int in_use_now(int cls, int at_edge);
      compute_ranges(at_edge * 4 + 3);
      return in_use_lo[cls];
    endfunction

    function int bank_free_now(int bank, int at_edge);
      compute_ranges(at_edge * 4 + 3);
      return flag_lo[bank];
    endfunction

    function bit is_flagged(int source);
      return flagged[source];
    endfunction

    function int expiry_start();
      int start;
      start = KEY_INF;
      foreach (grant_table[i])
        if (grant_table[i].taken >= 0) start = imin(start, grant_table[i].expiry_lo / 4);
      return start;
    endfunction

  endclass

endpackage
