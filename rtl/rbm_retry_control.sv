// ============================================================================
// rbm_retry_control.sv : retry grant table, NACK-order list, issue
// ============================================================================

module rbm_retry_control
  import rbm_pkg::*;
#(
  parameter int ENTRY_W = 51
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // lookup registers
  input  logic [1:0]                             look_valid,
  input  logic [1:0][HEADER_W-1:0]               look_header,
  input  logic [1:0][RETRY_GRANTS-1:0]           look_match,
  input  logic [1:0][RETRY_GRANTS-1:0]           look_source_hit,
  input  logic [1:0]                             look_retried,
  input  logic [1:0][CLASS_W-1:0]                look_retried_class,
  input  logic                                   look_same_lane0,

  // decide, this cycle
  output logic [1:0]                             retried,
  output logic                                   issue,
  output logic [CLASS_W-1:0]                     front_class,
  output logic [CLASS_W-1:0]                     front_class_next,
  output logic                                   expire,
  output logic [CLASS_W-1:0]                     expire_class,
  input  logic                                   issue_room_next,
  input  logic [1:0]                             no_bank,
  input  logic [1:0]                             nack_new,
  input  logic [1:0]                             nack_flagged,

  // lookup view of the table and the list front
  output logic [RETRY_GRANTS-1:0]                grant_valid,
  output logic [RETRY_GRANTS-1:0][SOURCE_W-1:0]  grant_source,
  output logic [RETRY_GRANTS-1:0][SEQ_W-1:0]     grant_sequence,
  output logic [RETRY_GRANTS-1:0][CLASS_W-1:0]   grant_class,
  output logic                                   front_valid,
  output logic                                   front_is_tail,
  output logic [SOURCE_W-1:0]                    head_source,
  output logic [SEQ_W-1:0]                       head_sequence,
  output logic [SOURCE_W-1:0]                    tail_source,
  output logic [SEQ_W-1:0]                       tail_sequence,
  output logic                                   pop,
  output logic [RETRY_GRANTS-1:0]                free_entry,
  output logic [RETRY_GRANTS-1:0]                freed,

  // retry queue and engine
  output logic [1:0]                             push_valid,
  output logic [1:0]                             push_count,
  output logic [1:0][SOURCE_W-1:0]               push_source,
  output logic [1:0][ENTRY_W-1:0]                push_word,
  input  logic                                   link_busy,
  output logic                                   link_valid,
  output logic [SOURCE_W-1:0]                    link_source,
  output logic [ENTRY_W-1:0]                     link_word,
  output logic                                   fetch_start,
  output logic [SOURCE_W-1:0]                    fetch_source,
  input  logic                                   fetch_valid,
  input  logic [ENTRY_W-1:0]                     fetch_word,
  input  logic [3:0]                             fetch_counts,

  // retry lane
  output logic                                   retry_valid,
  input  logic                                   retry_ready,
  output logic [RETRY_W-1:0]                     retry_data,
  input  logic [15:0]                            retry_timeout,

  // status and events
  output logic [10:0]                            list_length,
  output logic                                   ev_retry_issued,
  output logic                                   ev_retry_expired
);

  // Checks start once a reset has been seen, so that a run from random or
  // all-ones power-up state is not judged before its first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Retry table entry
  // --------------------------------------------------------------------------
  // One 64-bit word per source in the retry macros; bits 63:51 are written 0.
  localparam int WORD_SEQ    = 0;
  localparam int WORD_COUNT  = 26;
  localparam int WORD_CLASS  = 38;
  localparam int WORD_NEXT   = 41;
  localparam int GRANTS      = RETRY_GRANTS;

  typedef struct packed {
    logic [SOURCE_W-1:0] source;
    logic [SEQ_W-1:0]    sequence_number;
    logic [COUNT_W-1:0]  count;
    logic [CLASS_W-1:0]  class_of;
  } record_t;

  function automatic logic [COUNT_W-1:0] add_count(input logic [COUNT_W-1:0] count,
                                                   input logic [1:0]         amount);
    logic [COUNT_W:0] sum;
    sum = {1'b0, count} + (COUNT_W + 1)'(amount);
    return sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
  endfunction

  function automatic logic [ENTRY_W-1:0] link(input logic [SOURCE_W-1:0] next);
    logic [ENTRY_W-1:0] word;
    word                         = '0;
    word[WORD_NEXT  +: SOURCE_W] = next;
    return word;
  endfunction

  // Each bit looks at all lower bits at once rather than through a chain.
  function automatic logic [GRANTS-1:0] lowest(input logic [GRANTS-1:0] mask);
    logic [GRANTS-1:0] pick;
    for (int i = 0; i < GRANTS; i++) begin
      pick[i] = mask[i] & ((mask & (((GRANTS)'(1) << i) - (GRANTS)'(1))) == '0);
    end
    return pick;
  endfunction

  function automatic logic [1:0] pair(input logic first, input logic second);
    return 2'(first) + 2'(second);
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [GRANTS-1:0]                 grant_armed;
  logic [GRANTS-1:0]                 grant_due;
  logic [GRANTS-1:0][COUNT_W-1:0]    grant_count;
  logic [GRANTS-1:0][15:0]           grant_deadline;

  logic                              head_valid;
  record_t                           head;
  logic [SOURCE_W-1:0]               head_next;
  record_t                           tail;
  logic [SOURCE_W-1:0]               head_source_q;
  logic [SEQ_W-1:0]                  head_sequence_q;
  logic [CLASS_W-1:0]                head_class_q;
  logic [COUNT_W-1:0]                head_count_q;
  logic [SOURCE_W-1:0]               tail_source_q;
  logic [SEQ_W-1:0]                  tail_sequence_q;
  logic [CLASS_W-1:0]                tail_class_q;
  logic [COUNT_W-1:0]                tail_count_q;
  logic                              fetch_active;
  logic [SOURCE_W-1:0]               fetch_wait_source;
  logic [COUNT_W-1:0]                fetch_extra;
  logic                              front_stable;

  logic [15:0]                       now;
  logic [15:0]                       now_next;
  logic [GRANTS-1:0]                 retry_entry;
  logic                              retry_taken;
  logic [1:0]                        expired_backlog;

  logic [GRANTS-1:0][COUNT_W-1:0]    count_next;
  logic                              list_single;
  logic                              list_many;
  logic                              list_three;

  // --------------------------------------------------------------------------
  // Lane fields
  // --------------------------------------------------------------------------
  logic [1:0][SOURCE_W-1:0] source;
  logic [1:0][SEQ_W-1:0]    sequence_number;
  logic [1:0][CLASS_W-1:0]  class_of;

  for (genvar x = 0; x < 2; x++) begin : g_field
    assign source[x]          = look_header[x][HDR_SOURCE_LSB +: SOURCE_W];
    assign sequence_number[x] = look_header[x][HDR_SEQ_LSB +: SEQ_W];
    assign class_of[x]        = look_header[x][HDR_CLASS_LSB +: CLASS_W];
  end

  // --------------------------------------------------------------------------
  // List front
  // --------------------------------------------------------------------------
  // With one entry the list lives in the tail flops; with more, the front is
  // the prefetched head.
  record_t front;

  assign front_valid   = list_single | (list_many & head_valid);
  assign front         = list_single ? tail : head;
  assign free_entry    = lowest(~grant_valid);
  assign front_is_tail = list_single;
  assign head_source   = head.source;
  assign head_sequence = head.sequence_number;
  assign tail_source   = tail.source;
  assign tail_sequence = tail.sequence_number;

  // ==========================================================================
  // Decide cycle: matches, expiry and the grant table
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Matches of this cycle
  // --------------------------------------------------------------------------
  // Lookup registered the matches already corrected for the table changes of
  // the last cycle. An entry filled in this cycle can be matched from the
  // next one, but a count increment of its source in this cycle lands in it.
  logic [1:0][GRANTS-1:0] match;
  logic [1:0][GRANTS-1:0] source_hit;
  logic [GRANTS-1:0]      match1;
  logic [1:0]             front_hit;

  for (genvar x = 0; x < 2; x++) begin : g_hit_now
    assign front_hit[x]  = look_valid[x] & pop & (source[x] == front.source);
    assign match[x]      = look_match[x];
    assign source_hit[x] = look_source_hit[x] | (front_hit[x] ? free_entry : '0);
  end

  assign match1  = look_retried[1] ? look_match[1] : '0;
  assign retried = look_retried;

  // --------------------------------------------------------------------------
  // Timer expiry
  // --------------------------------------------------------------------------
  // One due entry expires per cycle, never one that a request matches in this
  // cycle. Its record joins the list in the update stage of the next cycle,
  // which may need the engine's link register, so an expiry waits until that
  // register is free and no link write enters it now.
  // An armed entry is due from the cycle in which the count reaches its
  // deadline, and grant_due holds that from a compare made one cycle ahead.
  // The lowest due entry and its class are picked one cycle ahead too, from
  // the due bits that the next edge loads before this cycle's frees. Nothing
  // expires in a cycle in which the picked entry is no longer due or a
  // request matches it; a match frees the entry anyway.
  logic [GRANTS-1:0]  due_soon;
  logic [GRANTS-1:0]  pick_next;
  logic [CLASS_W-1:0] pick_class_next;
  logic [GRANTS-1:0]  expire_pick;
  logic [GRANTS-1:0]  expiring;

  assign pick_next = lowest(due_soon);

  always_comb begin
    pick_class_next = '0;
    for (int i = 0; i < GRANTS; i++) begin
      if (pick_next[i]) begin
        pick_class_next = pick_class_next | grant_class[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expire_pick <= '0;
    end else begin
      expire_pick <= pick_next;
    end
  end

  always_ff @(posedge clk) begin
    expire_class <= pick_class_next;
  end

  assign expire   = ((expire_pick & grant_due & ~match[0] & ~match[1]) != '0) & !link_busy & !link_valid;
  assign expiring = expire ? expire_pick : '0;

  // --------------------------------------------------------------------------
  // Retry grant table
  // --------------------------------------------------------------------------
  // Identity fields load only when an entry is filled, so they sit behind a
  // clock gate per entry. The timer is a deadline against a free-running
  // cycle count, loaded once when the grant is taken. The take is known one
  // cycle after its edge, so the timeout is kept from that edge.
  logic [GRANTS-1:0] allocate;
  logic [GRANTS-1:0] arm;
  logic [15:0]       timeout_at_take;
  logic [15:0]       timeout_in_force;
  logic [15:0]       deadline;

  always_ff @(posedge clk) begin
    timeout_at_take <= retry_timeout;
  end

  // A retried request frees its entry whether it is admitted or finds no
  // bank, and lookup leaves only matches that decide acts on, so every match
  // of the cycle frees its entry.
  assign allocate         = pop ? free_entry : '0;
  assign freed            = expiring | match[0] | match[1];
  assign arm              = (retry_taken ? retry_entry : '0) & grant_valid;
  assign timeout_in_force = (timeout_at_take == '0) ? 16'd1 : timeout_at_take;
  assign deadline         = now + timeout_in_force;

  for (genvar i = 0; i < GRANTS; i++) begin : g_entry
    logic                identity_clk;
    logic [SOURCE_W-1:0] source_q;
    logic [SEQ_W-1:0]    sequence_q;
    logic [CLASS_W-1:0]  class_q;
    logic                timer_clk;
    logic [15:0]         deadline_q;

    rbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (identity_clk)
    );

    always_ff @(posedge identity_clk) begin
      source_q   <= front.source;
      sequence_q <= front.sequence_number;
      class_q    <= front.class_of;
    end

    assign grant_source[i]   = source_q;
    assign grant_sequence[i] = sequence_q;
    assign grant_class[i]    = class_q;

    logic armed_next;
    logic due_next;

    assign armed_next = (grant_armed[i] | arm[i]) & !freed[i] & !allocate[i];
    assign due_next   = arm[i] ? (timeout_in_force == 16'd1) : (now_next == grant_deadline[i]);

    assign due_soon[i] = (grant_armed[i] | arm[i]) & (grant_due[i] | due_next);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid[i] <= 1'b0;
        grant_armed[i] <= 1'b0;
        grant_due[i]   <= 1'b0;
      end else begin
        grant_valid[i] <= (grant_valid[i] | allocate[i]) & !freed[i];
        grant_armed[i] <= armed_next;
        grant_due[i]   <= armed_next & (grant_due[i] | due_next);
      end
    end

    rbm_clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (arm[i]),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      deadline_q <= deadline;
    end

    assign grant_deadline[i] = deadline_q;

    always_ff @(posedge clk) begin
      grant_count[i] <= count_next[i];
    end
  end

  // ==========================================================================
  // Update stage: list and NACK counts, one cycle after decide
  // ==========================================================================
  // The decide cycle registers its lane outcomes and its expiry here, and the
  // list, the counts and the queue pushes are worked out from these flops in
  // the next cycle, so that they leave the admission chain. The update stage
  // keeps the list self-consistent: every record position it uses is that of
  // its own cycle.

  // --------------------------------------------------------------------------
  // Update registers
  // --------------------------------------------------------------------------
  logic [1:0]                  update_nack_new;
  logic [1:0]                  update_flagged;
  logic [1:0]                  update_no_bank;
  logic                        update_expire;
  logic [1:0][SOURCE_W-1:0]    update_source;
  logic [1:0][SEQ_W-1:0]       update_sequence;
  logic [1:0][CLASS_W-1:0]     update_class;
  logic [1:0][CLASS_W-1:0]     update_retried_class;
  logic [1:0][GRANTS-1:0]      update_source_hit;
  logic [GRANTS-1:0]           update_match0;
  logic [GRANTS-1:0]           update_match1;
  logic [GRANTS-1:0]           update_freed;
  logic [GRANTS-1:0]           update_expiring;
  logic                        update_same_lane0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_nack_new <= '0;
      update_flagged  <= '0;
      update_no_bank  <= '0;
      update_expire   <= 1'b0;
    end else begin
      update_nack_new <= nack_new;
      update_flagged  <= nack_flagged;
      update_no_bank  <= no_bank;
      update_expire   <= expire;
    end
  end

  always_ff @(posedge clk) begin
    update_source        <= source;
    update_sequence      <= sequence_number;
    update_class         <= class_of;
    update_retried_class <= look_retried_class;
    update_source_hit    <= source_hit;
    update_match0        <= match[0];
    update_match1        <= match1;
    update_freed         <= freed;
    update_expiring      <= expiring;
    update_same_lane0    <= look_same_lane0;
  end

  // Entries freed in the decide cycle keep their fields in flops until a
  // refill loads them at the end of this cycle, so the records that leave the
  // table are read here.
  record_t update_expired;

  always_comb begin
    update_expired = '0;
    for (int i = 0; i < GRANTS; i++) begin
      if (update_expiring[i]) begin
        update_expired.source          = update_expired.source | grant_source[i];
        update_expired.sequence_number = update_expired.sequence_number | grant_sequence[i];
        update_expired.count           = update_expired.count | grant_count[i];
        update_expired.class_of        = update_expired.class_of | grant_class[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Where each NACK count increment lands
  // --------------------------------------------------------------------------
  // Holders at the end of this cycle: table entries (the one filled now
  // included), the expired entry, the head, the tail and the head being
  // fetched. Lane 1 may also hit the entry that lane 0 appends, and lane 0 the
  // entry that lane 1 returns to the list. A flagged source found in none of
  // them lives in the retry macros and gets a count op in the queue. Entries
  // freed in the decide cycle may be filled again now, so their hits are
  // dropped from the table and taken by the record that moved out.
  logic                   after_zero;
  logic                   after_one;
  logic                   after_many;
  logic                   tail_now_valid;
  logic                   arrive;
  logic                   append0;
  logic                   append1;

  assign arrive           = fetch_active & fetch_valid;
  assign tail_now_valid   = !after_zero;
  assign append0          = update_nack_new[0] | update_no_bank[0];
  assign append1          = update_nack_new[1] | update_no_bank[1];

  logic [1:0][GRANTS-1:0] table_hit;
  logic [1:0]             held;
  logic [1:0]             expired_hit;
  logic [1:0]             head_hit;
  logic [1:0]             tail_hit;
  logic [1:0]             fetch_hit;
  logic                   lane0_hit;
  logic                   entry1_hit;
  logic [1:0]             macro_count;

  // Each source is compared with every holder's flops at once, and the
  // holder that applies is selected afterwards.
  for (genvar x = 0; x < 2; x++) begin : g_hit
    logic moving;
    logic on_head;
    logic on_tail;
    logic on_waiting;
    logic on_next;

    assign on_head        = update_source[x] == head.source;
    assign on_tail        = update_source[x] == tail.source;
    assign on_waiting     = update_source[x] == fetch_wait_source;
    assign on_next        = update_source[x] == head_next;
    assign moving         = pop & (list_single ? on_tail : on_head);
    assign table_hit[x]   = (update_source_hit[x] & ~update_freed) | (moving ? free_entry : '0);
    assign held[x]        = (update_source_hit[x] != '0) | moving;
    assign expired_hit[x] = (update_source_hit[x] & update_expiring) != '0;
    assign head_hit[x]    = arrive ? on_waiting : (head_valid & !(pop & !list_single) & on_head);
    assign tail_hit[x]    = tail_now_valid & on_tail;
    assign fetch_hit[x]   = fetch_start ? on_next : (fetch_active & !arrive & on_waiting);
  end

  assign lane0_hit  = append0 & update_same_lane0;
  assign entry1_hit = (update_source_hit[0] & update_match1) != '0;

  assign macro_count[0] = update_flagged[0] & !held[0] & !head_hit[0] & !tail_hit[0] & !fetch_hit[0];
  assign macro_count[1] = update_flagged[1] & !held[1] & !head_hit[1] & !tail_hit[1] & !fetch_hit[1] &
                          !lane0_hit;

  logic [GRANTS-1:0][1:0] table_add;
  logic [1:0]             expired_add;
  logic [1:0]             head_add;
  logic [1:0]             tail_add;
  logic [1:0]             fetch_add;
  logic                   lane0_add;
  logic                   entry1_add;

  for (genvar i = 0; i < GRANTS; i++) begin : g_add
    assign table_add[i] = pair(update_flagged[0] & table_hit[0][i], update_flagged[1] & table_hit[1][i]);
  end

  assign expired_add = pair(update_flagged[0] & expired_hit[0], update_flagged[1] & expired_hit[1]);
  assign head_add    = pair(update_flagged[0] & head_hit[0], update_flagged[1] & head_hit[1]);
  assign tail_add    = pair(update_flagged[0] & tail_hit[0], update_flagged[1] & tail_hit[1]);
  assign fetch_add   = pair(update_flagged[0] & fetch_hit[0], update_flagged[1] & fetch_hit[1]);
  assign lane0_add   = update_flagged[1] & lane0_hit;
  assign entry1_add  = update_flagged[0] & entry1_hit;

  // --------------------------------------------------------------------------
  // Counts after this cycle
  // --------------------------------------------------------------------------
  logic [GRANTS-1:0][COUNT_W-1:0] count_view;
  logic [COUNT_W-1:0]             head_count;
  logic [COUNT_W-1:0]             tail_count;

  // The increment is late, so both sums are formed ahead and selected.
  function automatic logic [COUNT_W-1:0] pick_count(input logic [COUNT_W-1:0] count,
                                                    input logic [1:0]         amount);
    logic [COUNT_W-1:0] plus1;
    logic [COUNT_W-1:0] plus2;
    plus1 = add_count(count, 2'd1);
    plus2 = add_count(count, 2'd2);
    return (amount == 2'd0) ? count : ((amount == 2'd1) ? plus1 : plus2);
  endfunction

  for (genvar i = 0; i < GRANTS; i++) begin : g_count
    assign count_view[i] = allocate[i] ? front.count : grant_count[i];
    assign count_next[i] = pick_count(count_view[i], table_add[i]);
  end

  // A head that arrives takes the fetched count, the queued count ops taken
  // over and the increments held while the fetch was in flight. The held part
  // comes from flops, so its sums for each late increment are formed ahead.
  logic [COUNT_W:0]        fetch_held;
  logic [2:0][COUNT_W-1:0] arrival_count;

  assign fetch_held = {1'b0, fetch_extra} + (COUNT_W + 1)'(fetch_counts);

  for (genvar k = 0; k < 3; k++) begin : g_arrival
    logic [COUNT_W+1:0] sum;

    assign sum              = (COUNT_W + 2)'(fetch_word[WORD_COUNT +: COUNT_W]) +
                              (COUNT_W + 2)'(fetch_held) + (COUNT_W + 2)'(k);
    assign arrival_count[k] = (sum[COUNT_W+1:COUNT_W] != '0) ? '1 : sum[COUNT_W-1:0];
  end

  always_comb begin
    if (!arrive) begin
      head_count = pick_count(head.count, head_add);
    end else if (head_add == 2'd0) begin
      head_count = arrival_count[0];
    end else if (head_add == 2'd1) begin
      head_count = arrival_count[1];
    end else begin
      head_count = arrival_count[2];
    end
  end
  assign tail_count = pick_count(tail.count, tail_add);

  // --------------------------------------------------------------------------
  // Appends
  // --------------------------------------------------------------------------
  // In order: the expired entry, lane 0, lane 1. A retried request without a
  // bank returns its entry with the count it holds; the entry's count still
  // stands in its flops, because a refill loads them only at this edge.
  record_t            expired_entry;
  record_t            append_entry0;
  record_t            append_entry1;
  record_t            tail_entry;
  logic [COUNT_W-1:0] retried_count0;
  logic [COUNT_W-1:0] entry1_count;
  logic [COUNT_W-1:0] retried_count1;

  always_comb begin
    retried_count0 = '0;
    entry1_count   = '0;
    for (int i = 0; i < GRANTS; i++) begin
      if (update_match0[i]) begin
        retried_count0 = retried_count0 | grant_count[i];
      end
      if (update_match1[i]) begin
        entry1_count = entry1_count | grant_count[i];
      end
    end
  end

  assign retried_count1 = add_count(entry1_count, 2'(entry1_add));

  // Lane 1's increment of lane 0's new entry comes last; both counts are
  // formed ahead.
  logic [COUNT_W-1:0] lane0_count;
  logic [COUNT_W-1:0] lane0_count_plus;

  assign lane0_count      = update_no_bank[0] ? retried_count0 : COUNT_W'(1);
  assign lane0_count_plus = add_count(lane0_count, 2'd1);

  always_comb begin
    expired_entry       = update_expired;
    expired_entry.count = add_count(update_expired.count, expired_add);

    append_entry0.source          = update_source[0];
    append_entry0.sequence_number = update_sequence[0];
    append_entry0.class_of        = update_no_bank[0] ? update_retried_class[0] : update_class[0];
    append_entry0.count           = lane0_add ? lane0_count_plus : lane0_count;

    append_entry1.source          = update_source[1];
    append_entry1.sequence_number = update_sequence[1];
    append_entry1.class_of        = update_no_bank[1] ? update_retried_class[1] : update_class[1];
    append_entry1.count           = update_no_bank[1] ? retried_count1 : COUNT_W'(1);

    tail_entry       = tail;
    tail_entry.count = tail_count;
  end

  // Entry words without their link; the record's own source is the address.
  logic [ENTRY_W-1:0] tail_body;
  logic [ENTRY_W-1:0] expired_body;
  logic [ENTRY_W-1:0] lane0_body;

  assign tail_body    = {(SOURCE_W)'(0), tail_entry.class_of, tail_entry.count,
                         tail_entry.sequence_number};
  assign expired_body = {(SOURCE_W)'(0), expired_entry.class_of, expired_entry.count,
                         expired_entry.sequence_number};
  assign lane0_body   = {(SOURCE_W)'(0), append_entry0.class_of, append_entry0.count,
                         append_entry0.sequence_number};

  // --------------------------------------------------------------------------
  // List update
  // --------------------------------------------------------------------------
  // Chain of this cycle: the tail (when the list keeps one), then the
  // appends. An element that gains a successor is written to the macros,
  // except the first element of the list, which goes to the head flops.
  logic                head_load;
  logic [10:0]         length_next;
  record_t             head_load_entry;
  logic [SOURCE_W-1:0] head_load_next;
  logic                tail_load;
  record_t             tail_load_entry;

  always_comb begin
    push_valid  = '0;
    push_count  = '0;
    push_source = '0;
    push_word   = '0;
    link_valid  = 1'b0;
    link_source = tail_entry.source;
    link_word   = tail_body | link(expired_entry.source);

    // expired entry joins after the tail
    if (update_expire && after_many) begin
      link_valid = 1'b1;
    end

    // lane 0
    if (append0) begin
      if (update_expire && !after_zero) begin
        push_valid[0]  = 1'b1;
        push_source[0] = expired_entry.source;
        push_word[0]   = expired_body | link(append_entry0.source);
      end else if (!update_expire && after_many) begin
        push_valid[0]  = 1'b1;
        push_source[0] = tail_entry.source;
        push_word[0]   = tail_body | link(append_entry0.source);
      end
    end else if (macro_count[0]) begin
      push_valid[0]  = 1'b1;
      push_count[0]  = 1'b1;
      push_source[0] = update_source[0];
    end

    // lane 1
    if (append1) begin
      if (append0) begin
        if (update_expire || !after_zero) begin
          push_valid[1]  = 1'b1;
          push_source[1] = append_entry0.source;
          push_word[1]   = lane0_body | link(append_entry1.source);
        end
      end else if (update_expire) begin
        if (!after_zero) begin
          push_valid[1]  = 1'b1;
          push_source[1] = expired_entry.source;
          push_word[1]   = expired_body | link(append_entry1.source);
        end
      end else if (after_many) begin
        push_valid[1]  = 1'b1;
        push_source[1] = tail_entry.source;
        push_word[1]   = tail_body | link(append_entry1.source);
      end
    end else if (macro_count[1]) begin
      push_valid[1]  = 1'b1;
      push_count[1]  = 1'b1;
      push_source[1] = update_source[1];
    end
  end

  // Size flags of the next cycle from the flags of this one and the number
  // of appends; the 11-bit length is for status only.
  logic [1:0]  appends;
  logic        list_four;
  logic        after_three;
  logic [10:0] length_base;

  assign appends     = 2'(update_expire) + 2'(append0) + 2'(append1);
  assign list_four   = list_length >= 11'd4;
  assign after_three = (list_three & !pop) | (list_four & pop);
  assign length_base = list_length - 11'(pop);

  always_comb begin
    head_load       = 1'b0;
    head_load_entry = tail_entry;
    head_load_next  = '0;

    if (after_one) begin
      head_load = update_expire | append0 | append1;
      if (update_expire) begin
        head_load_next = expired_entry.source;
      end else if (append0) begin
        head_load_next = append_entry0.source;
      end else begin
        head_load_next = append_entry1.source;
      end
    end else if (after_zero) begin
      if (update_expire) begin
        head_load       = append0 | append1;
        head_load_entry = expired_entry;
        head_load_next  = append0 ? append_entry0.source : append_entry1.source;
      end else begin
        head_load       = append0 & append1;
        head_load_entry = append_entry0;
        head_load_next  = append_entry1.source;
      end
    end

    tail_load       = update_expire | append0 | append1;
    tail_load_entry = expired_entry;
    if (append1) begin
      tail_load_entry = append_entry1;
    end else if (append0) begin
      tail_load_entry = append_entry0;
    end

    case (appends)
      2'd0    : length_next = length_base;
      2'd1    : length_next = length_base + 11'd1;
      2'd2    : length_next = length_base + 11'd2;
      default : length_next = length_base + 11'd3;
    endcase
  end

  logic single_next;
  logic many_next;
  logic three_next;
  logic head_valid_next;
  logic front_changed;
  logic issue_next;

  assign single_next     = (after_zero & (appends == 2'd1)) | (after_one & (appends == 2'd0));
  assign many_next       = after_many | (after_one & (appends != 2'd0)) | (after_zero & (appends >= 2'd2));
  assign three_next      = after_three | (after_many & (appends != 2'd0)) | (after_one & (appends >= 2'd2)) |
                           (after_zero & (appends == 2'd3));
  assign head_valid_next = head_load | arrive | (head_valid & !(pop & !list_single));

  // The front moves on a pop, a fetch arrival or the first entries of an
  // empty list; the issue then waits for a fresh room value.
  assign front_changed = pop | arrive | (after_zero & (update_expire | append0 | append1));

  // The list size after the pop of the next cycle is registered with the
  // size flags, because the pop fans out widely and every list update starts
  // from these flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_length  <= '0;
      list_single  <= 1'b0;
      list_many    <= 1'b0;
      list_three   <= 1'b0;
      after_zero   <= 1'b1;
      after_one    <= 1'b0;
      after_many   <= 1'b0;
      fetch_start  <= 1'b0;
      head_valid   <= 1'b0;
      fetch_active <= 1'b0;
      front_stable <= 1'b0;
    end else begin
      list_length  <= length_next;
      list_single  <= single_next;
      list_many    <= many_next;
      list_three   <= three_next;
      after_zero   <= !many_next & (!single_next | issue);
      after_one    <= (single_next & !issue) | (many_next & !three_next & issue);
      after_many   <= (many_next & !issue) | three_next;
      fetch_start  <= issue & three_next;
      head_valid   <= head_valid_next;
      front_stable <= !front_changed;
      if (fetch_start) begin
        fetch_active <= 1'b1;
      end else if (arrive) begin
        fetch_active <= 1'b0;
      end
    end
  end

  assign fetch_source = head_next;

  // The list's identity fields load rarely and sit behind clock gates; the
  // counts take increments in any cycle.
  logic head_clk;
  logic tail_clk;
  logic fetch_clk;

  rbm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | arrive),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rbm_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  rbm_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_start),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_source_q   <= head_load_entry.source;
      head_sequence_q <= head_load_entry.sequence_number;
      head_class_q    <= head_load_entry.class_of;
      head_next       <= head_load_next;
    end else begin
      head_source_q   <= fetch_wait_source;
      head_sequence_q <= fetch_word[WORD_SEQ +: SEQ_W];
      head_class_q    <= fetch_word[WORD_CLASS +: CLASS_W];
      head_next       <= fetch_word[WORD_NEXT +: SOURCE_W];
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_source_q   <= tail_load_entry.source;
    tail_sequence_q <= tail_load_entry.sequence_number;
    tail_class_q    <= tail_load_entry.class_of;
  end

  always_ff @(posedge fetch_clk) begin
    fetch_wait_source <= head_next;
  end

  always_ff @(posedge clk) begin
    head_count_q <= head_load ? head_load_entry.count : head_count;
    tail_count_q <= tail_load ? tail_load_entry.count : tail_count;
    fetch_extra  <= add_count(fetch_start ? '0 : fetch_extra, fetch_add);
  end

  assign head = '{source: head_source_q, sequence_number: head_sequence_q, count: head_count_q,
                  class_of: head_class_q};

  // The front's class has a register of its own, loaded as the head or tail
  // that will be the front, because the lanes compare it early in decide.
  logic [CLASS_W-1:0] head_class_next;
  logic [CLASS_W-1:0] tail_class_next;

  assign head_class_next = head_load ? head_load_entry.class_of :
                           (arrive ? fetch_word[WORD_CLASS +: CLASS_W] : head_class_q);
  assign tail_class_next = tail_load ? tail_load_entry.class_of : tail_class_q;

  assign front_class_next = single_next ? tail_class_next : head_class_next;

  always_ff @(posedge clk) begin
    front_class <= front_class_next;
  end
  assign tail = '{source: tail_source_q, sequence_number: tail_sequence_q, count: tail_count_q,
                  class_of: tail_class_q};

  // ==========================================================================
  // Retry issue and output
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  // The issue of a cycle is decided at the end of the cycle before, from the
  // state that the next edge loads: the list front, the table, the retry
  // output register and the room that decide reports for the front's class
  // and the pool. It is then a flop when the lanes count it and the
  // reservation is taken at the end of its cycle. The pop, the table fill and
  // the retry output follow one cycle later. The front must have stayed for
  // two cycles, because decide measures its room one cycle ahead.
  logic retry_valid_next;
  logic table_full_next;

  assign retry_valid_next = pop | (retry_valid & !retry_ready);
  assign table_full_next  = ((grant_valid | allocate) & ~freed) == '1;
  assign issue_next       = (single_next | (many_next & head_valid_next)) & !front_changed & front_stable &
                            !issue & !retry_valid_next & !table_full_next & issue_room_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      pop   <= 1'b0;
    end else begin
      issue <= issue_next;
      pop   <= issue;
    end
  end

  // --------------------------------------------------------------------------
  // Retry output register
  // --------------------------------------------------------------------------
  // retry_ready passes through logic before its flops: it clears the valid
  // flop at the transfer edge, which a registered valid/ready source must do.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_taken <= 1'b0;
    end else begin
      retry_valid <= retry_valid_next;
      retry_taken <= retry_valid & retry_ready;
    end
  end

  logic retry_clk;

  rbm_clock_gate u_retry_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    retry_data[RTY_SOURCE_LSB +: SOURCE_W] <= front.source;
    retry_data[RTY_SEQ_LSB    +: SEQ_W]    <= front.sequence_number;
    retry_data[RTY_COUNT_LSB  +: COUNT_W]  <= front.count;
    retry_entry                            <= free_entry;
  end

  // --------------------------------------------------------------------------
  // Cycle count
  // --------------------------------------------------------------------------
  assign now_next = now + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now_next;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // A retried request without a bank counts as an expiry. Up to three can
  // fall in one cycle on a one-bit event, so the surplus is held back and
  // reported in the following cycles.
  logic [2:0] expired_events;

  assign expired_events = 3'(expire) + 3'(no_bank[0]) + 3'(no_bank[1]) + 3'(expired_backlog);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_retry_issued  <= 1'b0;
      ev_retry_expired <= 1'b0;
      expired_backlog  <= '0;
    end else begin
      ev_retry_issued  <= pop;
      ev_retry_expired <= expired_events != '0;
      if (expired_events == '0) begin
        expired_backlog <= 2'd0;
      end else if (expired_events >= 3'd4) begin
        expired_backlog <= 2'd3;
      end else begin
        expired_backlog <= 2'(expired_events - 3'd1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The issue is tested one cycle ahead, so the front it was tested on must
  // still stand at the pop, and an entry must be free for it.
  pop_has_front : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (!pop || front_valid));

  pop_has_entry : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (!pop || (grant_valid != '1)));

  front_class_kept : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                      (!front_valid || (front_class == front.class_of)));

  sizes_after_pop : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                     ((after_zero == (!list_many & (!list_single | pop))) &&
                                      (after_one == ((list_single & !pop) | (list_many & !list_three & pop))) &&
                                      (after_many == ((list_many & !pop) | list_three)) &&
                                      (fetch_start == (pop & list_three))));

endmodule
