-- ============================================================================
-- rbm_pipeline.m : admission and retry table cycle model
-- ============================================================================
--
-- One firing of "cycle" is one core cycle. Requests are looked up in the cycle
-- they arrive and decided in the next, and a grant word counts as sent when it
-- is decided, because the pop, return and grant stages only delay it.
--
-- The list is updated one cycle after decide, as in the RTL's update stage: the
-- sources that a cycle appends wait in a register and join the list tail at
-- the end of the next cycle, after that cycle's issue. NACK counts are added
-- at once, to the record wherever it stands. The RTL adds them one cycle later
-- where the record then stands, which gives the same counts, because no
-- record is read in between: an issue carries the count from before its own
-- cycle, and an entry that expires or returns for want of a bank takes the
-- increments of its cycle with it.
--
-- Left out: those three stages, the bank free lists (four bank cases stand for
-- the avail and above_wm flags), the back-pressure of the table update queue,
-- the list memory and its write queue (a record or link written in the update
-- stage counts as visible to the next cycle, which the RTL provides by
-- forwarding), the two cycles that the RTL holds a new list front before it
-- issues it, timer values (a taken entry may expire in any cycle), a second
-- table entry, a second release in one cycle, requests of one source in two
-- classes (each source sends in its own class) and register writes.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SOURCES         : 2;
  ENTRIES         : 1;
  POOL            : 2;
  POOL_WM         : 0;
  QUOTA_0         : 1;
  QUOTA_1         : 2;
  COUNT_MAX       : 2;

  -- Fault switches. model.mk flips each one in a copy and expects an error.
  -- The first four remove a correction or update rule, the last one makes the
  -- issue wait for a release.
  FORWARD_ISSUE   : 1;
  FORWARD_UNFLAG  : 1;
  REVALIDATE      : 1;
  COUNT_FOLLOWS   : 1;
  EVENT_ISSUE     : 0;

type
  Source          : 0..SOURCES-1;
  Entry           : 0..ENTRIES-1;
  Lane            : 0..1;
  Class           : 0..1;
  Seq             : 0..1;
  Count           : 1..COUNT_MAX;
  Position        : 0..SOURCES-1;
  Length          : 0..SOURCES;
  Margin          : 0..POOL;

  -- lane input: 0 idle, 1 + 2 * source new request, 2 + 2 * source resend
  Input           : 0..2*SOURCES;

  -- release of one cycle: 0 none, 1 class 0, 2 class 1
  Release         : 0..2;

  -- bank flags seen by decide: 0 none, 1 one bank above watermark,
  -- 2 two banks above watermark, 3 one bank with avail only
  BankCase        : 0..3;

  EntryState      : enum { ENTRY_EMPTY, ENTRY_ISSUED, ENTRY_TAKEN };
  Outcome         : enum { ADMITTED, RETRY_ADMITTED, NACK_FLAGGED, NACK_LISTED, NACK_RETRY_NO_BANK };

  LookupRegister : record
    valid         : boolean;
    source        : Source;
    seq           : Seq;
    class         : Class;
    pending       : boolean;
    match         : boolean;
    entry         : Entry;
    class_held    : Margin;
    pool_margin   : Margin;
  end;

  DecideRegister : record
    valid         : boolean;
    source        : Source;
    class         : Class;
    outcome       : Outcome;
  end;

  ListRecord : record
    seq           : Seq;
    count         : Count;
    class         : Class;
  end;

  TableEntry : record
    state         : EntryState;
    source        : Source;
    seq           : Seq;
    count         : Count;
    class         : Class;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  look            : array [Lane] of LookupRegister;
  decided         : array [Lane] of DecideRegister;

  flagged         : array [Source] of boolean;
  in_use          : array [Class] of 0..POOL;
  pool_free       : Margin;
  reserved        : 0..ENTRIES;
  reserved_class  : array [Class] of 0..ENTRIES;
  table           : array [Entry] of TableEntry;
  list            : array [Position] of Source;
  list_length     : Length;
  waiting         : array [Position] of Source;
  waiting_length  : Length;
  records         : array [Source] of ListRecord;
  head_wait       : boolean;
  retry_valid     : boolean;
  retry_entry     : Entry;
  issued          : boolean;
  issued_class    : Class;

  -- host and bank events of the coming cycle, chosen before its requests
  chosen          : boolean;
  banks           : BankCase;
  release         : Release;
  take            : boolean;
  expire          : boolean;

  -- reference values, updated from the grant words and retry grants only
  held            : array [Class] of 0..POOL;
  first_seq       : array [Source] of Seq;
  nack_count      : array [Source] of Count;

-- ============================================================================
-- Functions
-- ============================================================================

function quota(c: Class): 1..POOL;
begin
  if c = 0 then return QUOTA_0; else return QUOTA_1; end;
end;

function saturate(n: Count): Count;
begin
  if n = COUNT_MAX then return n; else return n + 1; end;
end;

function times_listed(s: Source): Length;
var n: Length;
begin
  n := 0;
  for i: Position do
    if i < list_length then
      if list[i] = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function times_waiting(s: Source): Length;
var n: Length;
begin
  n := 0;
  for i: Position do
    if i < waiting_length then
      if waiting[i] = s then n := n + 1; end;
    end;
  end;
  return n;
end;

-- the record of a listed source, in the list or waiting to join it
function has_record(s: Source): boolean;
begin
  return times_listed(s) + times_waiting(s) > 0;
end;

function entries_of_source(s: Source): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].state != ENTRY_EMPTY then
      if table[e].source = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function entries_used(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].state != ENTRY_EMPTY then n := n + 1; end;
  end;
  return n;
end;

function entries_of_class(c: Class): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].state != ENTRY_EMPTY then
      if table[e].class = c then n := n + 1; end;
    end;
  end;
  return n;
end;

function free_entry_exists(): boolean;
begin
  for e: Entry do
    if table[e].state = ENTRY_EMPTY then return true; end;
  end;
  return false;
end;

function taken_entry_exists(): boolean;
begin
  for e: Entry do
    if table[e].state = ENTRY_TAKEN then return true; end;
  end;
  return false;
end;

-- level-triggered retry issue condition on the registered state
function issue_ready(): boolean;
begin
  return list_length > 0 & !head_wait & !retry_valid & free_entry_exists() &
         pool_free > reserved + POOL_WM &
         in_use[records[list[0]].class] + reserved_class[records[list[0]].class] <
           quota(records[list[0]].class);
end;

function input_source(x: Input): Source;
begin
  return (x - 1) / 2;
end;

function input_resend(x: Input): boolean;
begin
  return (x - 1) % 2 = 1;
end;

-- every source sends in its own class
function source_class(s: Source): Class;
begin
  return s;
end;

-- An append of a decide cycle waits for the update stage of the next one.
procedure append(s: Source; seq: Seq; count: Count; c: Class);
begin
  assert !has_record(s) & entries_of_source(s) = 0 "source listed twice";
  waiting[waiting_length] := s;
  waiting_length := waiting_length + 1;
  records[s].seq := seq;
  records[s].count := count;
  records[s].class := c;
end;

procedure clear_entry(e: Entry);
begin
  table[e].state := ENTRY_EMPTY;
  undefine table[e].source;
  undefine table[e].seq;
  undefine table[e].count;
  undefine table[e].class;
end;

-- reservation back, source to the list tail with its sequence number and count
procedure requeue(e: Entry);
var t: TableEntry;
begin
  t := table[e];
  clear_entry(e);
  reserved := reserved - 1;
  reserved_class[t.class] := reserved_class[t.class] - 1;
  append(t.source, t.seq, t.count, t.class);
end;

procedure count_nack(s: Source);
var found: boolean;
begin
  found := false;
  if has_record(s) then
    records[s].count := saturate(records[s].count);
    found := true;
  end;
  for e: Entry do
    if table[e].state != ENTRY_EMPTY then
      if table[e].source = s then
        table[e].count := saturate(table[e].count);
        found := true;
      end;
    end;
  end;
  assert found "NACK reason 1 for a source neither listed nor in the table";
end;

procedure clear_lookup(x: Lane);
begin
  look[x].valid := false;
  undefine look[x].source;
  undefine look[x].seq;
  undefine look[x].class;
  undefine look[x].pending;
  undefine look[x].match;
  undefine look[x].entry;
  undefine look[x].class_held;
  undefine look[x].pool_margin;
end;

procedure clear_decided(x: Lane);
begin
  decided[x].valid := false;
  undefine decided[x].source;
  undefine decided[x].class;
  undefine decided[x].outcome;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for x: Lane do
    clear_lookup(x);
    clear_decided(x);
  end;
  for s: Source do
    flagged[s] := false;
    undefine first_seq[s];
    undefine nack_count[s];
  end;
  for c: Class do
    in_use[c] := 0;
    reserved_class[c] := 0;
    held[c] := 0;
  end;
  pool_free := POOL;
  reserved := 0;
  for e: Entry do
    clear_entry(e);
  end;
  undefine list;
  list_length := 0;
  undefine waiting;
  waiting_length := 0;
  undefine records;
  head_wait := false;
  retry_valid := false;
  undefine retry_entry;
  issued := false;
  undefine issued_class;
  chosen := false;
  undefine banks;
  undefine release;
  undefine take;
  undefine expire;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

function matched_lane(x: Lane): boolean;
begin
  return look[x].valid & look[x].match;
end;

function may_unflag(x: Lane): boolean;
begin
  if FORWARD_UNFLAG = 0 then return false; end;
  for y: Lane do
    if decided[y].valid then
      if decided[y].outcome = RETRY_ADMITTED & decided[y].source = look[x].source then return true; end;
    end;
  end;
  return x = 1 & matched_lane(0) & look[0].source = look[1].source;
end;

-- A request in decide can need a bank unless it is certain to get NACK reason 1.
function needs_bank(x: Lane): boolean;
begin
  return look[x].valid & (!look[x].pending | look[x].match | may_unflag(x));
end;

-- The checker picks a cycle's events in two steps, so that it tries far fewer
-- rule instances per state.
ruleset b: BankCase; r: Release; t: boolean; x: boolean do
  rule "choose host and bank events"
    !chosen &
    (!t | retry_valid) &
    (r != 1 | held[0] >= 1) &
    (r != 2 | held[1] >= 1) &
    (b = 0 | (b = 1 & (needs_bank(0) | needs_bank(1))) |
     (b = 2 & needs_bank(0) & needs_bank(1)) | (b = 3 & (matched_lane(0) | matched_lane(1)))) &
    (!x | taken_entry_exists())
  ==>
  begin
    chosen := true;
    banks := b;
    release := r;
    take := t;
    expire := x;
  end;
end;

ruleset in0: Input; in1: Input do
  rule "cycle"
    chosen &
    -- lane 1 alone behaves as lane 0 alone
    (in1 = 0 | in0 != 0) &
    (in0 = 0 | !input_resend(in0) | flagged[input_source(in0)]) &
    (in1 = 0 | !input_resend(in1) | flagged[input_source(in1)])
  ==>
  var
    next_look     : array [Lane] of LookupRegister;
    outcome       : array [Lane] of Outcome;
    hit           : array [Lane] of Entry;
    consumed      : array [Entry] of boolean;
    input         : Input;
    flag          : boolean;
    matched       : boolean;
    class_held    : 0..POOL+4;
    pool_used     : 0..POOL+4;
    c             : Class;
    s             : Source;
    e             : Entry;
    issuing       : boolean;
    issue_entry   : Entry;
    issue_source  : Source;
    issue_class   : Class;
    avail_left    : 0..2;
    above_left    : 0..2;
    retried_in    : boolean;
    no_bank_in    : boolean;
    admitted_in   : boolean;
    was_listed    : array [Lane] of boolean;
  begin
    retried_in := false;
    no_bank_in := false;
    admitted_in := false;
    -- ------------------------------------------------------------------------
    -- Lookup of this cycle's requests on the registered state
    -- ------------------------------------------------------------------------
    for x: Lane do
      if x = 0 then input := in0; else input := in1; end;
      if input = 0 then
        next_look[x].valid := false;
      else
        s := input_source(input);
        next_look[x].valid := true;
        next_look[x].source := s;
        next_look[x].class := source_class(s);
        if input_resend(input) then
          next_look[x].seq := first_seq[s];
        else
          -- a new request never reuses the sequence number to be recovered
          if flagged[s] then
            next_look[x].seq := 1 - first_seq[s];
          else
            next_look[x].seq := 0;
          end;
        end;
        c := next_look[x].class;
        next_look[x].pending := flagged[s];
        next_look[x].match := false;
        for f: Entry do
          if table[f].state != ENTRY_EMPTY then
            if table[f].source = s & table[f].seq = next_look[x].seq then
              next_look[x].match := true;
              next_look[x].entry := f;
            end;
          end;
        end;
        next_look[x].class_held := in_use[c] + reserved_class[c];
        next_look[x].pool_margin := pool_free - reserved;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Retry issue on the registered state
    -- ------------------------------------------------------------------------
    issuing := issue_ready() & (EVENT_ISSUE = 0 | release != 0);
    if issuing then
      issue_source := list[0];
      issue_class := records[issue_source].class;
      for f: Entry do
        if table[f].state = ENTRY_EMPTY then issue_entry := f; end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Decide: retried requests take banks first, then lane 0, then lane 1
    -- ------------------------------------------------------------------------
    for f: Entry do consumed[f] := false; end;
    if banks = 0 then avail_left := 0; above_left := 0;
    elsif banks = 1 then avail_left := 1; above_left := 1;
    elsif banks = 2 then avail_left := 2; above_left := 2;
    else avail_left := 1; above_left := 0;
    end;

    for x: Lane do
      undefine outcome[x];
      undefine hit[x];
      if look[x].valid & look[x].match then
        e := look[x].entry;
        matched := !consumed[e];
        if REVALIDATE = 1 then
          matched := matched & table[e].state != ENTRY_EMPTY;
        end;
        if matched then
          hit[x] := e;
          consumed[e] := true;
          if avail_left > 0 then
            outcome[x] := RETRY_ADMITTED;
            avail_left := avail_left - 1;
            if above_left > avail_left then above_left := avail_left; end;
          else
            outcome[x] := NACK_RETRY_NO_BANK;
          end;
        end;
      end;
    end;

    for x: Lane do
      if look[x].valid & isundefined(outcome[x]) then
        s := look[x].source;
        c := look[x].class;

        -- pending bit, corrected by the previous cycle and by lane 0
        flag := look[x].pending;
        for y: Lane do
          if decided[y].valid & decided[y].outcome != ADMITTED then
            if decided[y].source = s then
              if decided[y].outcome != RETRY_ADMITTED then
                flag := true;
              elsif FORWARD_UNFLAG = 1 & decided[y].outcome = RETRY_ADMITTED then
                flag := false;
              end;
            end;
          end;
        end;
        if x = 1 & look[0].valid then
          if look[0].source = s then
            if outcome[0] = NACK_LISTED | outcome[0] = NACK_FLAGGED | outcome[0] = NACK_RETRY_NO_BANK then
              flag := true;
            elsif FORWARD_UNFLAG = 1 & outcome[0] = RETRY_ADMITTED then
              flag := false;
            end;
          end;
        end;

        if flag then
          outcome[x] := NACK_FLAGGED;
        else
          -- class and pool state, corrected the same way
          class_held := look[x].class_held;
          pool_used := 0;
          for y: Lane do
            if decided[y].valid then
              if decided[y].outcome = ADMITTED then
                pool_used := pool_used + 1;
                if decided[y].class = c then class_held := class_held + 1; end;
              end;
            end;
          end;
          if x = 1 & look[0].valid then
            if outcome[0] = ADMITTED then
              pool_used := pool_used + 1;
              if look[0].class = c then class_held := class_held + 1; end;
            end;
          end;
          if FORWARD_ISSUE = 1 then
            if issued then
              pool_used := pool_used + 1;
              if issued_class = c then class_held := class_held + 1; end;
            end;
            if issuing then
              pool_used := pool_used + 1;
              if issue_class = c then class_held := class_held + 1; end;
            end;
          end;

          if class_held >= quota(c) then
            outcome[x] := NACK_LISTED;
          elsif look[x].pool_margin <= pool_used + POOL_WM then
            outcome[x] := NACK_LISTED;
          elsif above_left = 0 then
            outcome[x] := NACK_LISTED;
          else
            outcome[x] := ADMITTED;
            above_left := above_left - 1;
          end;
        end;
      end;
    end;

    for x: Lane do
      if look[x].valid then
        assert !isundefined(outcome[x]) "request in decide without a response";
        retried_in := retried_in | outcome[x] = RETRY_ADMITTED;
        no_bank_in := no_bank_in | outcome[x] = NACK_RETRY_NO_BANK;
        admitted_in := admitted_in | outcome[x] = ADMITTED;
      end;
    end;
    flag := look[0].valid & look[1].valid;
    if flag then
      flag := look[0].source = look[1].source;
    end;
    cover "lane 1 corrected by lane 0" flag;
    cover "retried request in its expiry cycle" expire & retried_in;
    cover "retried request without a bank" no_bank_in;
    cover "issue beside an admission" issuing & admitted_in;

    -- A request of a flagged source that nothing can unflag before its decide
    -- gets NACK reason 1, so its sequence number and snapshots are idle.
    for x: Lane do
      if next_look[x].valid then
        if next_look[x].pending & !next_look[x].match then
          flag := FORWARD_UNFLAG = 1 & x = 1 & next_look[0].valid;
          if flag then
            flag := next_look[0].match & next_look[0].source = next_look[1].source;
          end;
          for y: Lane do
            if FORWARD_UNFLAG = 1 & look[y].valid then
              if outcome[y] = RETRY_ADMITTED & look[y].source = next_look[x].source then
                flag := true;
              end;
            end;
          end;
          if !flag then
            undefine next_look[x].seq;
            undefine next_look[x].class_held;
            undefine next_look[x].pool_margin;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Commit: issue, expiry, decisions, releases, take
    -- ------------------------------------------------------------------------
    for x: Lane do
      if look[x].valid then
        was_listed[x] := has_record(look[x].source);
      else
        undefine was_listed[x];
      end;
    end;

    if FORWARD_ISSUE = 1 then
      issued := issuing;
      if issuing then issued_class := issue_class; else undefine issued_class; end;
    end;

    if issuing then
      assert records[issue_source].seq = first_seq[issue_source] "retry grant carries a later sequence number";
      assert records[issue_source].count = nack_count[issue_source] "retry grant count differs from the NACKs sent";

      table[issue_entry].state := ENTRY_ISSUED;
      table[issue_entry].source := issue_source;
      table[issue_entry].seq := records[issue_source].seq;
      table[issue_entry].count := records[issue_source].count;
      table[issue_entry].class := issue_class;
      reserved := reserved + 1;
      reserved_class[issue_class] := reserved_class[issue_class] + 1;
      retry_valid := true;
      retry_entry := issue_entry;

      for i: Position do
        if i + 1 < list_length then
          list[i] := list[i + 1];
        end;
      end;
      list_length := list_length - 1;
      undefine list[list_length];
      undefine records[issue_source];
      head_wait := list_length > 0;
    else
      head_wait := false;
    end;

    -- the appends of the last cycle join the tail, in their order
    cover "issue while an append waits" issuing & waiting_length > 0;
    for i: Position do
      if i < waiting_length then
        list[list_length] := waiting[i];
        list_length := list_length + 1;
      end;
    end;
    undefine waiting;
    waiting_length := 0;

    -- a matched entry never expires in that cycle
    if expire then
      for f: Entry do
        if table[f].state = ENTRY_TAKEN & !consumed[f] then
          requeue(f);
        end;
      end;
    end;

    for x: Lane do
      if look[x].valid then
        s := look[x].source;
        c := look[x].class;
        switch outcome[x]
          case RETRY_ADMITTED:
            assert table[hit[x]].state != ENTRY_EMPTY "retried request on a freed entry";
            c := table[hit[x]].class;
            reserved := reserved - 1;
            reserved_class[c] := reserved_class[c] - 1;
            in_use[c] := in_use[c] + 1;
            held[c] := held[c] + 1;
            pool_free := pool_free - 1;
            flagged[s] := false;
            clear_entry(hit[x]);
            undefine first_seq[s];
            undefine nack_count[s];
          case NACK_RETRY_NO_BANK:
            assert table[hit[x]].state != ENTRY_EMPTY "retried request on a freed entry";
            requeue(hit[x]);
          case ADMITTED:
            assert !flagged[s] "flagged source admitted ahead of its retried request";
            in_use[c] := in_use[c] + 1;
            held[c] := held[c] + 1;
            pool_free := pool_free - 1;
          case NACK_LISTED:
            assert !flagged[s] "NACK of a flagged source listed again";
            flagged[s] := true;
            append(s, look[x].seq, 1, c);
            first_seq[s] := look[x].seq;
            nack_count[s] := 1;
          case NACK_FLAGGED:
            assert flagged[s] "NACK reason 1 for a source that is not flagged";
            -- the fault switch writes the count where the source was at lookup
            if COUNT_FOLLOWS = 1 | was_listed[x] = has_record(s) then
              count_nack(s);
            end;
            nack_count[s] := saturate(nack_count[s]);
        end;
      end;
    end;

    if release != 0 then
      c := release - 1;
      in_use[c] := in_use[c] - 1;
      held[c] := held[c] - 1;
      pool_free := pool_free + 1;
    end;

    if take then
      if table[retry_entry].state = ENTRY_ISSUED then
        table[retry_entry].state := ENTRY_TAKEN;
      end;
      retry_valid := false;
      undefine retry_entry;
    end;

    chosen := false;
    undefine banks;
    undefine release;
    undefine take;
    undefine expire;

    -- ------------------------------------------------------------------------
    -- Advance the pipeline registers
    -- ------------------------------------------------------------------------
    for x: Lane do
      if look[x].valid then
        -- keep only what the next cycle's corrections read
        decided[x].valid := true;
        if outcome[x] = NACK_FLAGGED | outcome[x] = NACK_RETRY_NO_BANK then
          decided[x].outcome := NACK_LISTED;
        else
          decided[x].outcome := outcome[x];
        end;
        if outcome[x] = ADMITTED then
          undefine decided[x].source;
          decided[x].class := look[x].class;
        else
          decided[x].source := look[x].source;
          undefine decided[x].class;
        end;
      else
        clear_decided(x);
      end;
      if next_look[x].valid then
        look[x] := next_look[x];
      else
        clear_lookup(x);
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pool count matches slots held"
  pool_free + held[0] + held[1] = POOL;

invariant "reservations backed by free slots"
  pool_free >= reserved + POOL_WM;

invariant "reservations match the table"
  reserved = entries_used();

ruleset c: Class do
  invariant "class count matches slots held"
    in_use[c] = held[c];

  invariant "class quota respected"
    in_use[c] + reserved_class[c] <= quota(c);

  invariant "class reservations match the table"
    reserved_class[c] = entries_of_class(c);
end;

ruleset s: Source do
  invariant "source listed at most once"
    times_listed(s) + times_waiting(s) <= 1;

  invariant "flagged source is listed or in the table, never both"
    flagged[s] = (times_listed(s) + times_waiting(s) + entries_of_source(s) = 1);

  invariant "count follows the source"
    !flagged[s] |
    (has_record(s) & records[s].count = nack_count[s]) |
    (exists e: Entry do table[e].state != ENTRY_EMPTY & table[e].source = s &
       table[e].count = nack_count[s] end);
end;

-- From every state, every flagged source can get back to unflagged.
liveness "every flagged source recovers"
  forall s: Source do !flagged[s] end;
