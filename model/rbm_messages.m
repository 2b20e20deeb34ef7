-- ============================================================================
-- rbm_messages.m : retry protocol message model
-- ============================================================================
--
-- Left out: lanes, cycles and forwarding (each request is decided in one atomic
-- step, and the cycle model covers the pipeline), bank identities (a missing
-- bank is a free choice of the checker), release records, timer values (a
-- taken entry may expire at any point), register writes (one watermark and one
-- quota per class for the whole run) and the field widths (two sequence values,
-- which a new request never reuses while one is in play, and a count that
-- saturates at 2). Liveness is checked as reachability, so starvation under an
-- unfair schedule is not excluded here.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SOURCES       : 2;
  SLOTS         : 2;
  ENTRIES       : 2;
  DEPTH         : 2;
  SEQS          : 2;
  COUNT_MAX     : 2;
  POOL_WM       : 0;
  QUOTA_0       : 1;
  QUOTA_1       : 2;

  -- Fault switches, all 0 in the committed model. model.mk sets each one to 1
  -- in a copy and expects the checker to report an error.
  EVENT_ISSUE   : 0;
  HEAD_BYPASS   : 0;
  HEADER_CLASS  : 0;
  DROP_ENTRY    : 0;

type
  Source        : scalarset(SOURCES);
  Slot          : scalarset(SLOTS);
  Entry         : scalarset(ENTRIES);
  Seq           : scalarset(SEQS);
  Class         : 0..1;
  Count         : 1..COUNT_MAX;
  Depth         : 0..DEPTH;
  Place         : 0..DEPTH-1;
  Position      : 0..SOURCES-1;
  Length        : 0..SOURCES;

  SlotState     : enum { SLOT_FREE, SLOT_HELD, SLOT_DELIVERED };
  EntryState    : enum { ENTRY_EMPTY, ENTRY_ISSUED, ENTRY_TAKEN };
  Outcome       : enum { WAITING, GRANTED, NACK_FLAGGED, NACK_OTHER };

  SlotRecord : record
    state       : SlotState;
    class       : Class;
  end;

  ListRecord : record
    seq         : Seq;
    count       : Count;
    class       : Class;
  end;

  TableEntry : record
    state       : EntryState;
    source      : Source;
    seq         : Seq;
    count       : Count;
    class       : Class;
  end;

  RetryGrant : record
    valid       : boolean;
    source      : Source;
    seq         : Seq;
  end;

  -- the class of a request is chosen by the checker when it is decided
  Request : record
    seq         : Seq;
    retried     : boolean;
    outcome     : Outcome;
    slot        : Slot;
  end;

  Sender : record
    request     : array [Place] of Request;
    sent        : Depth;
    nacked      : boolean;
    oldest      : Seq;
    pending     : boolean;
    inbox       : RetryGrant;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  slots         : array [Slot] of SlotRecord;
  pool_free     : 0..SLOTS;
  in_use        : array [Class] of 0..SLOTS;
  reserved      : 0..ENTRIES;
  reserved_class: array [Class] of 0..ENTRIES;
  flagged       : array [Source] of boolean;
  list          : array [Position] of Source;
  list_length   : Length;
  records       : array [Source] of ListRecord;
  table         : array [Entry] of TableEntry;
  retry_out     : RetryGrant;
  released      : boolean;
  senders       : array [Source] of Sender;

  -- reference values, kept apart from the block's own tables
  first_seq     : array [Source] of Seq;
  nack_count    : array [Source] of Count;
  queued        : array [Source] of boolean;
  ahead         : array [Source] of array [Source] of boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function quota(c: Class): 1..SLOTS;
begin
  if c = 0 then return QUOTA_0; else return QUOTA_1; end;
end;

function class_room(c: Class): boolean;
begin
  return in_use[c] + reserved_class[c] < quota(c);
end;

function pool_room(): boolean;
begin
  return pool_free > reserved + POOL_WM;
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

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for p: Slot do
    if slots[p].state = SLOT_FREE then n := n + 1; end;
  end;
  return n;
end;

function held_slots(c: Class): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for p: Slot do
    if slots[p].state != SLOT_FREE then
      if slots[p].class = c then n := n + 1; end;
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

function saturate(n: Count): Count;
begin
  if n = COUNT_MAX then return n; else return n + 1; end;
end;

-- first request of the source still without a response
function waiting(s: Source): Depth;
begin
  for i: Place do
    if i < senders[s].sent then
      if senders[s].request[i].outcome = WAITING then return i; end;
    end;
  end;
  return DEPTH;
end;

function seq_outstanding(s: Source; seq: Seq): boolean;
begin
  for i: Place do
    if i < senders[s].sent then
      if senders[s].request[i].seq = seq then return true; end;
    end;
  end;
  return false;
end;

function retried_outstanding(s: Source; seq: Seq): boolean;
begin
  for i: Place do
    if i < senders[s].sent then
      if senders[s].request[i].retried & senders[s].request[i].seq = seq then return true; end;
    end;
  end;
  return false;
end;

-- the block still keeps this sequence number of the source, listed or issued
function holds(s: Source; seq: Seq): boolean;
begin
  if times_listed(s) > 0 then
    if records[s].seq = seq then return true; end;
  end;
  for e: Entry do
    if table[e].state != ENTRY_EMPTY then
      if table[e].source = s & table[e].seq = seq then return true; end;
    end;
  end;
  return false;
end;

procedure append(s: Source; seq: Seq; count: Count; c: Class);
begin
  assert times_listed(s) = 0 & entries_of_source(s) = 0 "source listed twice";
  list[list_length] := s;
  list_length := list_length + 1;
  for t: Source do
    ahead[t][s] := queued[t];
    ahead[s][t] := false;
  end;
  queued[s] := true;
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

-- Expiry and a retried request without a bank: reservation back, source to
-- the list tail with its oldest sequence number and count, still flagged.
procedure requeue(e: Entry);
var t: TableEntry;
begin
  t := table[e];
  clear_entry(e);
  reserved := reserved - 1;
  reserved_class[t.class] := reserved_class[t.class] - 1;
  if DROP_ENTRY = 0 then
    append(t.source, t.seq, t.count, t.class);
  end;
end;

-- The count lives in the list record while the source is listed and in its
-- table entry once issued.
procedure count_nack(s: Source);
var found: boolean;
begin
  found := false;
  if times_listed(s) > 0 then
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
  assert found "flagged source neither listed nor in the table";
  nack_count[s] := saturate(nack_count[s]);
end;

procedure flag(s: Source; seq: Seq; c: Class);
begin
  flagged[s] := true;
  append(s, seq, 1, c);
  first_seq[s] := seq;
  nack_count[s] := 1;
end;

procedure grant(s: Source; i: Place; p: Slot; c: Class);
begin
  assert slots[p].state = SLOT_FREE "slot granted while held";
  slots[p].state := SLOT_HELD;
  slots[p].class := c;
  pool_free := pool_free - 1;
  in_use[c] := in_use[c] + 1;
  senders[s].request[i].outcome := GRANTED;
  senders[s].request[i].slot := p;
end;

procedure send(s: Source; seq: Seq; retried: boolean);
begin
  alias q: senders[s].request[senders[s].sent] do
    q.seq := seq;
    q.retried := retried;
    q.outcome := WAITING;
    undefine q.slot;
  end;
  senders[s].sent := senders[s].sent + 1;
end;

procedure clear_grant(var g: RetryGrant);
begin
  g.valid := false;
  undefine g.source;
  undefine g.seq;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for p: Slot do
    slots[p].state := SLOT_FREE;
    undefine slots[p].class;
  end;
  pool_free := SLOTS;
  for c: Class do
    in_use[c] := 0;
    reserved_class[c] := 0;
  end;
  reserved := 0;
  list_length := 0;
  undefine list;
  undefine records;
  for e: Entry do
    clear_entry(e);
  end;
  clear_grant(retry_out);
  released := false;
  for s: Source do
    flagged[s] := false;
    undefine first_seq[s];
    undefine nack_count[s];
    queued[s] := false;
    for t: Source do
      ahead[s][t] := false;
    end;
    undefine senders[s].request;
    senders[s].sent := 0;
    senders[s].nacked := false;
    undefine senders[s].oldest;
    senders[s].pending := false;
    clear_grant(senders[s].inbox);
  end;
end;

-- ============================================================================
-- Block: decide
-- ============================================================================

-- The checker chooses whether a bank is found and which free slot is popped.
-- An entry matches from the cycle it is filled, taken or not.
ruleset s: Source; c: Class; bank: boolean; p: Slot do
  rule "decide request"
    waiting(s) < DEPTH &
    (slots[p].state = SLOT_FREE | free_slots() = 0)
  ==>
  var
    i       : Place;
    matched : boolean;
    hit     : Entry;
    charged : Class;
    seq     : Seq;
  begin
    i := waiting(s);
    seq := senders[s].request[i].seq;
    charged := c;

    -- retry match
    matched := false;
    for e: Entry do
      if table[e].state != ENTRY_EMPTY then
        if table[e].source = s & table[e].seq = seq then
          matched := true;
          hit := e;
        end;
      end;
    end;

    if matched then
      if bank then
        -- admitted on the reservation, charged to the class of the entry
        if HEADER_CLASS = 0 then
          charged := table[hit].class;
        end;
        reserved := reserved - 1;
        reserved_class[table[hit].class] := reserved_class[table[hit].class] - 1;
        flagged[s] := false;
        clear_entry(hit);
        undefine first_seq[s];
        undefine nack_count[s];
        grant(s, i, p, charged);
        cover "retried request admitted" true;
        cover "retried request in another class" charged != c;
      else
        requeue(hit);
        senders[s].request[i].outcome := NACK_OTHER;
        cover "retried request without a bank" true;
      end;

    elsif flagged[s] then
      count_nack(s);
      senders[s].request[i].outcome := NACK_FLAGGED;

    elsif !class_room(c) | !pool_room() | !bank then
      flag(s, seq, c);
      senders[s].request[i].outcome := NACK_OTHER;
      cover "class quota NACK" !class_room(c);

    else
      grant(s, i, p, c);
    end;
  end;
end;

-- ============================================================================
-- Block: retry issue, take and expiry
-- ============================================================================

-- Issue is level-triggered and takes only the list head, even when the head's
-- class is at quota and a later source's class has room. The fault switches
-- make it wait for a free, or pass a blocked head.
ruleset e: Entry; i: Position do
  rule "issue retry grant"
    table[e].state = ENTRY_EMPTY &
    i < list_length &
    (i = 0 | (HEAD_BYPASS = 1 & !class_room(records[list[0]].class))) &
    !retry_out.valid &
    pool_room() &
    class_room(records[list[i]].class) &
    (EVENT_ISSUE = 0 | released)
  ==>
  var
    s : Source;
    c : Class;
  begin
    s := list[i];
    c := records[s].class;
    assert !(exists t: Source do queued[t] & ahead[t][s] end) "retry grant out of NACK order";
    assert records[s].seq = first_seq[s] "retry grant carries a later sequence number";
    assert records[s].count = nack_count[s] "retry grant count differs from the NACKs sent";

    table[e].state := ENTRY_ISSUED;
    table[e].source := s;
    table[e].seq := records[s].seq;
    table[e].count := records[s].count;
    table[e].class := c;
    reserved := reserved + 1;
    reserved_class[c] := reserved_class[c] + 1;

    retry_out.valid := true;
    retry_out.source := s;
    retry_out.seq := records[s].seq;

    for j: Position do
      if j >= i & j + 1 < list_length then
        list[j] := list[j + 1];
      end;
    end;
    list_length := list_length - 1;
    undefine list[list_length];
    undefine records[s];
    queued[s] := false;
    for t: Source do
      ahead[s][t] := false;
      ahead[t][s] := false;
    end;
    if EVENT_ISSUE = 1 then
      released := false;
    end;
  end;
end;

-- The timer of an entry starts when the host takes its grant.
rule "host takes retry grant"
  retry_out.valid & !senders[retry_out.source].inbox.valid
==>
begin
  for e: Entry do
    if table[e].state = ENTRY_ISSUED then
      if table[e].source = retry_out.source then
        table[e].state := ENTRY_TAKEN;
      end;
    end;
  end;
  senders[retry_out.source].inbox := retry_out;
  clear_grant(retry_out);
end;

ruleset e: Entry do
  rule "retry grant expires"
    table[e].state = ENTRY_TAKEN
  ==>
  begin
    requeue(e);
    cover "retry grant expired" true;
  end;
end;

-- ============================================================================
-- Host: free
-- ============================================================================

ruleset p: Slot do
  rule "host frees slot"
    slots[p].state = SLOT_DELIVERED
  ==>
  begin
    in_use[slots[p].class] := in_use[slots[p].class] - 1;
    pool_free := pool_free + 1;
    slots[p].state := SLOT_FREE;
    undefine slots[p].class;
    if EVENT_ISSUE = 1 then
      released := true;
    end;
  end;
end;

-- ============================================================================
-- Senders
-- ============================================================================

-- A new request never reuses a sequence number that is still in play. The
-- block's own copies are included because three values stand for 26 bits.
ruleset s: Source; q: Seq do
  rule "send request"
    senders[s].sent < DEPTH &
    !(senders[s].nacked & senders[s].oldest = q) &
    !(senders[s].inbox.valid & senders[s].inbox.seq = q) &
    !(retry_out.valid & retry_out.source = s & retry_out.seq = q) &
    !(flagged[s] & first_seq[s] = q) &
    !seq_outstanding(s, q)
  ==>
  begin
    send(s, q, false);
  end;
end;

-- A grant may overtake the NACK that it answers, and a stale grant is dropped.
ruleset s: Source do
  rule "act on retry grant"
    senders[s].inbox.valid &
    (retried_outstanding(s, senders[s].inbox.seq) | senders[s].sent < DEPTH)
  ==>
  var seq: Seq;
  begin
    seq := senders[s].inbox.seq;
    if (senders[s].nacked & senders[s].oldest = seq) | seq_outstanding(s, seq) then
      cover "retry grant ahead of its NACK" !senders[s].nacked;
      if retried_outstanding(s, seq) then
        senders[s].pending := true;
      else
        send(s, seq, true);
      end;
    else
      assert !holds(s, seq) "retry grant for a sequence number that is not NACKed";
      cover "stale retry grant dropped" true;
    end;
    clear_grant(senders[s].inbox);
  end;
end;

-- A sender may also resend on its own timeout, before any retry grant.
ruleset s: Source do
  rule "resend without retry grant"
    senders[s].nacked &
    !senders[s].pending &
    !senders[s].inbox.valid &
    !retried_outstanding(s, senders[s].oldest) &
    senders[s].sent < DEPTH
  ==>
  begin
    send(s, senders[s].oldest, true);
  end;
end;

ruleset s: Source do
  rule "take response"
    senders[s].sent > 0 & senders[s].request[0].outcome != WAITING
  ==>
  var
    head  : Request;
  begin
    head := senders[s].request[0];
    for j: Place do
      if j + 1 < senders[s].sent then
        senders[s].request[j] := senders[s].request[j + 1];
      end;
    end;
    senders[s].sent := senders[s].sent - 1;
    undefine senders[s].request[senders[s].sent];

    if head.outcome = GRANTED then
      assert slots[head.slot].state = SLOT_HELD "grant names a slot that is not held";
      slots[head.slot].state := SLOT_DELIVERED;
      if head.retried | (senders[s].nacked & senders[s].oldest = head.seq) then
        senders[s].nacked := false;
        undefine senders[s].oldest;
        senders[s].pending := false;
      else
        assert !senders[s].nacked "flagged source granted ahead of its retried request";
      end;

    else
      if !senders[s].nacked then
        assert head.outcome != NACK_FLAGGED | head.retried "NACK reason 1 before any other NACK";
        senders[s].nacked := true;
        senders[s].oldest := head.seq;
      end;
      if head.retried & senders[s].pending then
        senders[s].pending := false;
        send(s, head.seq, true);
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pool count matches free slots"
  pool_free = free_slots();

invariant "reservations backed by free slots"
  pool_free >= reserved + POOL_WM;

invariant "reservations match the table"
  reserved = entries_used();

ruleset c: Class do
  invariant "class count matches held slots"
    in_use[c] = held_slots(c);

  invariant "class quota respected"
    in_use[c] + reserved_class[c] <= quota(c);

  invariant "class reservations match the table"
    reserved_class[c] = entries_of_class(c);
end;

ruleset s: Source do
  invariant "source listed at most once"
    times_listed(s) <= 1;

  invariant "flagged source is listed or in the table, never both"
    flagged[s] = (times_listed(s) + entries_of_source(s) = 1);
end;

-- One property for all sources: from every state, every source can get back
-- to unflagged with its NACKed request recovered.
liveness "every flagged source recovers"
  forall s: Source do !flagged[s] & !senders[s].nacked end;
