========================
Ceyhan-RBM Specification
========================

1 Design
========

Ceyhan-RBM is the receive buffer reservation engine of one 800 Gb/s NIC port.
Two request lanes carry packet headers from the receive pipeline, and every
accepted header receives one grant word on its own lane, with either a slot
index or a NACK and its reason. Two free lanes from the host completion engine
return slots, and the descriptor of each legal free leaves as a release record.
Sources that were NACKed are kept in NACK order and are sent retry grants as
slots return. A source that holds a retry grant resends its oldest NACKed
request, which is then admitted ahead of the quota and watermark checks.

The pool holds 3,072 slots in four identical bank partitions of 768 slots.
Each bank keeps a LIFO free list, the descriptor of every slot it has granted
and a bitmap of the slots it owns, which rejects double frees. The top level
contains the admission pipeline, the retry engine, free routing and release,
and an AXI4-Lite register block. The sustained rate is two admissions and two
frees per cycle, with the two frees of a cycle in different banks.

The ports, field layouts, registers and the outcome wherever requests meet are
specified in the Ceyhan-RBM Interface Specification. This document describes
the structure behind them.

2 Levels, Sizes and Targets
===========================

2.1 Levels
----------

The design has two levels, which every file, limit and configuration names as
follows. The cell counts are the plan's estimates and the counts of the first
synthesis with OpenROAD-flow-scripts (own cells of each level, macros not
counted).

.. list-table::
   :header-rows: 1
   :widths: 11 11 18 12 14 34

   * - Level
     - Module
     - Instances
     - Cells, plan
     - Cells, first synthesis
     - Macros
   * - Partition
     - ``rbm_bank``
     - ``u_bank0`` to ``u_bank3``
     - 19,000
     - 17,202
     - ``u_freelist``, ``u_desc0`` to ``u_desc3``
   * - Top
     - ``rbm_top``
     - design top
     - 15,000
     - 38,644
     - ``u_retry0`` to ``u_retry3``

The block has 4 x 5 + 4 = 24 macros. Every macro is a ``fakeram_256x64``
inside the wrapper ``rbm_sram_256x64``, whose macro instance is ``u_mem``. The
wrappers are instantiated directly in their level's module, so the macro paths
are ``u_bank0/u_desc2/u_mem`` and ``u_retry1/u_mem``, for example. The logic
that drives them sits in sub-units and reaches the wrappers through ports.

2.2 Slots per Bank
------------------

``SLOTS_PER_BANK`` is 768 (package ``rbm_pkg``), so the pool holds
4 x 768 = 3,072 slots. The value is fixed by the descriptor store. A bank must
write one descriptor (for a pop) and read one (for a free) in every cycle, and
its four descriptor macros are single-port. The macros give 256 rows of four
places, and 768 slots put three slots in each row, which leaves one spare place
per row. When a pop writes a descriptor, at most two places of its row hold
live descriptors of the row's other two slots and at most one macro is being
read, which leaves at least 4 - 2 - 1 = 1 place for the write.

At 1,024 slots every row is full, a write and a read can meet on one macro, and
a write buffer is needed. A host that keeps freeing slots of the macro that the
next pops write fills such a buffer, the bank drops out of steering, and the
rate of two admissions per cycle is lost. Any value between 768 and 1,024
leaves some rows full and has the same fault. The smaller pool costs capacity
only. The macro count, the rate and the latency are unchanged.

2.3 Size
--------

The block holds about 126,000 cells, against the plan's 91,000. The planned
size of each level is now that of its last layout, given in this table with
the plan's estimate and the count at synthesis of the frozen RTL (own cells of
each level, macros not counted). The layout counts are those of bank 4 after
routing and of top 4 at global route (Second Full Pass record).

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 18 10 18

   * - Level
     - Plan
     - Synthesis
     - Layout
     - Copies
     - Block
   * - ``rbm_bank``
     - 19,000
     - 17,202
     - 19,155
     - 4
     - 76,620
   * - ``rbm_top``
     - 15,000
     - 40,863
     - 49,412
     - 1
     - 49,412
   * - block
     - 91,000
     - 109,671
     -
     -
     - 126,032

The layouts add tap cells, clock-tree and hold buffers and electrical repair
to the synthesized netlist. The bank grows by 1,953 cells, and the top by
8,549, of which 4,177 are hold buffers of its clock tree.

``SLOTS_PER_BANK`` is 768, the only value that the descriptor placement rule
allows (section 2.2), so it cannot be raised to bring the bank toward its
estimate or the block toward 91,000 cells. The bank synthesizes 1,798 cells
below its estimate, because 768 slots shorten the owned bitmap and the place
table and the bank needs no descriptor write buffer, and its layout lies 155
cells above it. The top is 34,412 cells above its estimate at layout. Most of the difference lies in the NACK-pending vector (1,024
flip-flops with two read ports and forwarding of staged writes), the retry
grant table and list, the forwarding logic of lookup and decide, the 14-entry
write queue in front of the retry macros, the two release FIFOs of 8 records
and the counters of the register block. No logic is added or removed to reach
a size.

The units of each level are given in the two tables below. They count the
mapped cells, flip-flops and clock gates of the hierarchical netlist of each
level's synthesis (bank 4 and top 4, frozen RTL), and were generated from it
by ``flow/scripts/synth_units.py``. The bank's units are as follows.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Flip-flops
     - Clock gates
   * - free list, head words and SEC-DED
     - 2,596
     - 322
     - 2
   * - free check and result
     - 760
     - 211
     - 1
   * - owned bitmap and place table
     - 13,255
     - 2,316
     - 96
   * - descriptor store
     - 586
     - 187
     - 2
   * - glue in rbm_bank itself
     - 5
     - 0
     - 0
   * - total
     - 17,202
     - 3,036
     - 101

The top's units are as follows.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Flip-flops
     - Clock gates
   * - NACK-pending vector
     - 7,632
     - 1,048
     - 32
   * - retry control (grant table, list, issue)
     - 8,490
     - 1,589
     - 36
   * - decide
     - 5,555
     - 564
     - 4
   * - lookup
     - 4,124
     - 229
     - 0
   * - retry write queue (14 entries)
     - 4,179
     - 928
     - 14
   * - retry read-modify-write engine
     - 1,217
     - 211
     - 1
   * - return stage
     - 546
     - 234
     - 0
   * - request input
     - 328
     - 132
     - 0
   * - free input and routing
     - 569
     - 111
     - 0
   * - release merge and FIFOs
     - 3,473
     - 996
     - 16
   * - registers and counters
     - 4,290
     - 735
     - 22
   * - AXI4-Lite slave
     - 414
     - 84
     - 0
   * - resets and glue in rbm_top itself
     - 46
     - 15
     - 0
   * - total
     - 40,863
     - 6,876
     - 125

2.4 Targets
-----------

The targets below hold at SS, 0.63 V and 100 C, with hold also checked at FF.
Port budgets are given in the Ceyhan-RBM Interface Specification, section 2,
and those of the bank in section 6.8.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - Core period
     - 1,176 ps (850 MHz), setup uncertainty 35 ps, hold 8 ps, 5% OCV
   * - Request to grant or NACK
     - at most 8 core cycles
   * - Sustained rate
     - two admissions and two frees per cycle, frees in different banks
   * - Partition utilization
     - 45% in the base outline, 53% in the revised outline
   * - Plain channels between partitions
     - at most 10 um
   * - SLVT share
     - at most 32% of cells at each level
   * - Static IR drop
     - at most 2.5% per rail, shared between the levels (section 13)
   * - Routing layers
     - M1 to M6 in a partition, M1 to M7 at the top

3 Clocks, Resets and Modes
==========================

The block has two clocks, two resets and two modes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 28 44

   * - Name
     - Kind
     - Value
     - Use
   * - ``clk``
     - clock
     - 1,176 ps (850 MHz)
     - all core logic, all 24 macros, all four banks
   * - ``axi_clk``
     - clock
     - 2,352 ps (425 MHz)
     - AXI4-Lite handshake and holding registers only
   * - ``rst_n``
     - reset
     - active low, synchronous to ``clk``
     - core domain
   * - ``axi_aresetn``
     - reset
     - active low, synchronous to ``axi_clk``
     - AXI domain
   * - ``func``
     - mode
     - functional
     - ``scan_en`` held at 0
   * - ``shift``
     - mode
     - scan shift, both clocks at 10 ns
     - ``scan_en`` held at 1

The chip's clock controller divides ``axi_clk`` by two from ``clk``, and every
rising edge of ``axi_clk`` coincides with a rising edge of ``clk`` at the block
pins. The constraints declare ``axi_clk`` as a clock generated from ``clk``, so
paths between the domains are timed as single-cycle synchronous paths and no
synchronizer is used. Either of the two possible phases is allowed, because the
two domains exchange only levels under a four-phase handshake (section 8).

All flip-flops have a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. ``rst_n`` is registered once at the top
edge (``rst_q``), and the top logic uses that copy. Each bank receives its own
copy ``bank_rst_n[i]`` from one more flip-flop in the top. A second copy of
``rst_q`` extends the reset seen by the AXI side (``core_up``) by one cycle, so
that it is low for at least two ``clk`` cycles and every ``axi_clk`` edge
pattern samples it. ``axi_aresetn`` is registered once on ``axi_clk``.

Some flip-flops are cleared from the unregistered reset pins, so that they
change at the first edge that samples the reset. They are the ``ready``
flip-flops of the request and free lanes and the bank-ready flag (from
``rst_n``), and ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid`` and ``axi_rvalid`` (from ``axi_aresetn``).

The design has no false path inside a clock. The top's constraints give two
groups of paths inside ``clk`` two cycles, in ``func`` mode only: from the
``scan_in`` ports and to the ``scan_out`` ports (section 14). Any other
exception needs a proof or a testbench assertion.

4 Request Pipeline
==================

4.1 Stages
----------

A request passes six stages, whose cycles count from acceptance. Cycle 0 ends
at the acceptance edge n, and cycle k ends at edge n + k. The latency at the
ports follows from this table and is stated in the Ceyhan-RBM Interface
Specification, section 4.2.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 68

   * - Cycle
     - Stage
     - Placed
     - Work
   * - 0
     - input
     - top, west
     - ``req*_valid`` and ``req*_header`` captured in the input registers
   * - 1
     - lookup
     - top
     - NACK-pending bit, retry grant match, class and pool room and
       same-source compares, all registered (section 4.2)
   * - 2
     - decide
     - top, centre
     - admit or NACK, bank choice, counters and retry grant table updates,
       ``pop_valid``, ``pop_header`` and the outcomes for the list registered
   * - 3
     - pop
     - bank
     - head popped with push bypass, owned bit set, slot registered on
       ``pop_slot`` (the descriptor is written two cycles later, section 6.2).
       In the top, the update stage writes the decide outcomes into the
       NACK-order list, the NACK counts and the write queue (section 5.1)
   * - 4
     - return
     - top
     - ``pop_slot`` of the chosen bank taken through a one-hot select, grant
       word formed
   * - 5
     - grant
     - top, west
     - ``gnt*_valid`` and ``gnt*_data`` registered

A NACKed request passes cycles 3 and 4 in delay registers, so every request
takes the same time. The pending-bit writes made in decide are applied to the
vector at edge n + 3, and lookup forwards them until then. The list and count
updates of a request are made in cycle 3, one cycle after its decide, so that
they do not lengthen the decide cycle. The latency bound of section 2.4 leaves
two stages spare.

4.2 Lookup
----------

Lookup reads the NACK-pending bit of each lane's source from a 1,024-bit
vector in flip-flops (a 1,024 to 1 read), with forwarding of the writes still
staged. It compares each request with the 16 entries of the retry grant table
on the source and on the source with its sequence number, and with the head
and tail of the NACK-order list. The match is corrected for an entry filled at
the end of the lookup cycle and for entries freed in it. Lookup also measures
the room of the request's class (``quota[c] - in_use[c] - reserved_class[c]``)
and of the pool (``pool_free - reserved_total - pool_wm``) from the counters,
and it compares each source with the sources of the requests then in decide.
It also takes the class of the matched entry, which decide charges to a
retried request, and compares the request's class with the class that the
list front will have in the decide cycle, for the count of a retry issue.
Everything is registered for decide.

The values in force of the quotas and watermarks are registered one cycle
after their register is written (section 8), and lookup measures room against
them, so a new value acts on requests that enter lookup after that edge.

4.3 Decide
----------

The decide stage owns every admission state: the NACK-pending vector, the class
in-use counts and class reservations, the pool count and reservations and the
retry grant table. The NACK-order list and the NACK counts follow it one cycle
later, in the update stage (section 5.1). The values that lookup read are one
cycle old. Decide corrects them by its own decisions of the previous cycle, and
it corrects lane 1 by lane 0's decision in the same cycle, so the two requests
are decided as if in sequence, lane 0 first (section 4.4). Each request is
decided by the first of these rules that applies.

1. A request whose source and sequence number equal a retry grant entry is the
   retried request. An entry matches from the cycle after it is filled,
   whether or not its grant has been taken. Decide uses the match from lookup
   only if the entry has not been freed since (by an admission, a retried
   request without a bank or an expiry) and lane 0 has not used it in the
   same cycle. An entry matched in decide does not expire in that cycle.
2. A retried request takes a bank whose ``avail`` flag is 1. If none is left,
   its entry is freed as if expired in that cycle. The reservation and class
   reservation are released, the source returns to the NACK-order list tail
   with its oldest sequence number and its count unchanged and stays flagged,
   and the request is NACKed with reason 4.
3. A retried request with a bank is admitted and charged to the class stored
   in its entry, whatever class its header carries. The entry's reservation
   and class reservation are consumed, ``in_use`` of that class is
   incremented, the source's NACK-pending bit is cleared and the entry is
   freed. The descriptor written to the bank carries the entry's class in bits
   38:36, so the free decrements the same count.
4. Any other request of a flagged source is NACKed with reason 1, and the
   source's NACK count is incremented (saturating at 4,095).
5. An ordinary request is NACKed with reason 2 unless
   ``in_use[c] + reserved_class[c] < quota[c]``, then with reason 3 unless
   ``pool_free - reserved_total > pool_wm``, then with reason 4 unless a bank
   with ``above_wm`` at 1 is left. Otherwise it is admitted and ``in_use[c]``
   is incremented.
6. A NACK with reason 2, 3 or 4 of an unflagged source sets its NACK-pending
   bit and appends it to the NACK-order list tail with its sequence number,
   class and a count of 1.

Every admission decrements ``pool_free`` in decide. The retry issue of the
decide cycle, which is held in a flip-flop (section 5.3), and the issue of the
cycle before count against the pool and against the issued head's class as if
already reserved, so the issue wins the last slot above the watermark or the
quota. ``quota[c]``, ``pool_wm`` and
the bank watermark are the values in force.

For example, source 37 sends sequence numbers 500 and 501 in back-to-back
cycles while its class is at quota. Number 500 is NACKed with reason 2, which
flags the source and lists it with a count of 1. Number 501 sees the flag
through the forwarding path and is NACKed with reason 1, and the count
becomes 2. The source is listed once and is later offered number 500 with
count 2.

4.4 Forwarding
--------------

The corrections that make lookup's one-cycle-old values exact are given in
this table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - State
     - Correction
   * - NACK-pending bit
     - Lookup forwards staged writes by source compare, lane 1's over lane
       0's. Decide applies the previous decide cycle's set or clear through
       the compares made in lookup. Lane 1 of the same source sees lane 0's
       outcome (a new NACK sets the bit, a retried admission clears it).
   * - Retry match
     - Lookup adds the entry filled at the end of its cycle and removes
       entries freed in it. Every entry that decide acts on as matched is
       freed in that cycle. Lane 1 loses an entry that lane 0 matched.
       Decide drops a match whose entry was freed after lookup (rule 1).
   * - Class and pool room
     - Lookup's value plus the registered change of the previous decide
       cycle. Both lanes count a retry issue of the same cycle. Lane 1 also
       counts lane 0's ordinary admission, the class reservation released by a
       retried lane 0 without a bank, and lane 0's effect on the pool.
   * - Room of the list head for an issue
     - The issue is loaded at the end of the cycle before its own, from the
       room as it will stand at the start of its cycle: the head class's room
       measured one cycle ahead for the registered head class, plus the
       registered class change and the change of the loading cycle. The head
       must therefore have been unchanged for two cycles before it is issued.
   * - NACK-order list
     - The appends of a decide cycle join the list in the update stage of
       the next cycle. Until then the issue and lookup see the list without
       them, which only delays the issue.
   * - NACK count
     - Every count increment of a decide cycle is applied in the update
       stage of the next cycle, where the source's record is at the end of
       that cycle: a table entry (including one filled in the cycle), the
       list head, tail or the head being fetched, an entry re-listed in the
       decide cycle by an expiry or by the other lane's retried request
       without a bank, lane 0's new record (for lane 1), the link write of a
       tail overtaken in the cycle, or otherwise a count update in the write
       queue.
   * - Retry macros
     - A count update folds into a read-modify-write of the same source
       already in flight. A head fetch takes over the queued updates of its
       source (counts summed, a queued link write forwarded instead of a macro
       read). A fetch waits for an update in flight or a pending expiry link
       write of its source.

4.5 Steering
------------

Decide chooses the banks of both lanes in the same cycle, and two requests never
receive the same bank. A rotating pointer over the four banks sets the search
order and advances by one in each cycle with an ordinary admission. Banks are
chosen in this order: retried request of lane 0, retried request of lane 1,
ordinary request of lane 0, ordinary request of lane 1. A retried request takes
the first bank from the pointer whose ``avail`` is 1, an ordinary request the
first whose ``above_wm`` is 1, and each skips banks already taken in the cycle.
The choice is registered as one ``pop_valid`` bit per bank with its
``pop_header``, and the bank pops in the next cycle.

Each bank drives two registered flags. ``above_wm`` is 1 while the bank's free
count exceeds the bank watermark in force, and ``avail`` is 1 while the free
count is at least 4. The top registers both flags once more in the decide
stage before it uses them. A bank takes at most one pop per cycle, so up to
three pops can act on a bank beyond the count that the registered flag showed.
``avail`` covers them for retried requests, and the floor of 8 on the bank
watermark covers them for ordinary ones, so a pop never finds its bank empty.
The pool watermark in force is at least four bank watermarks plus 8, so the
slots above the bank watermarks always cover the reservations.

Steer to pop and flag to steer are single-cycle paths between the levels, each
from a flip-flop to a flip-flop. Their budgets are derived in section 6.8.

5 Retry Engine
==============

5.1 NACK-Order List
-------------------

The NACK-order list is a linked list of sources. Each source has one 64-bit
word in the retry macros, in ``u_retry{source[1:0]}`` at address
``source[9:2]``, with its oldest NACKed sequence number, NACK count, traffic
class and the next source in the list (section 9). A word has no valid bit.
Membership is held by the pending bit and the list state, and a word is read
only after it has been written.

The list state is held in flip-flops: the length (11 bits), the head entry with
its next pointer and the tail entry. A list of one entry lives in the tail
flip-flops. An append writes the old tail's word with its link and keeps the
new tail in flip-flops until the next append supplies its link. After a pop
with three or more entries, the entry after the new head is fetched from the
macros or from the write queue. Appends of one cycle reach the tail in the
order expiry re-list, lane 0, lane 1. Every source is listed at most once,
because only an unflagged source is appended and an expired one is returned to
the tail after it has left the list.

The list is written in an update stage, one cycle after decide. Decide
registers each lane's outcome (a NACK that lists the source, a reason 1 NACK, a
retried request without a bank), the lane's source, sequence number and class,
its retry grant matches and the expiry of the cycle. From these flip-flops the
update stage appends the records, adds the NACK counts and pushes the list
writes into the write queue, together with the list's own pop and fetch of that
cycle. An entry freed in decide keeps its fields in flip-flops until a refill
loads them at the end of the update cycle, so the update stage reads the record
of an expired entry, or of a retried request without a bank, from the table.
A NACK-count increment for an entry freed in decide goes to the record that
left it, because the entry may be refilled in the update cycle.

5.2 Write Queue and Back-Pressure
---------------------------------

Every request makes at most one list update (an append or a count increment),
in its update cycle. The updates enter a write queue in front of the retry macros,
which performs one read-modify-write at a time. An expiry link write has its
own register, which takes the macro port ahead of the queue. The figures of
the queue are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Queue entries (live, kind, source, 51-bit word), kept in order
     - 14
   * - Pushes and pops per cycle
     - 2 and 1
   * - Macro accesses per cycle, over all four retry macros
     - 1 (one shared port register)
   * - Read-modify-writes in flight
     - 1, about 4 cycles each

``req*_ready`` is one flip-flop value for both lanes. Every accepted request
makes at most one queue push, in its update cycle. The committed count is the
queued updates plus the requests in lookup, in decide and in the update stage,
plus 2 while ``req*_ready`` is 1. ``req*_ready`` is 1 after the next edge when
the core is up and the committed count plus 2 is at most 14. The queue can
therefore never overflow (asserted), and an accepted request never stalls, so
the latency stays fixed and the request lanes need no skid buffer. At full rate
the committed count is the queue plus 8, so ``req*_ready`` stays at 1 while at
most 4 updates are queued.

Count updates of distinct sources on one macro drain at about one per 4 cycles
while up to two per cycle arrive. In the worst case ``req*_ready`` is then 0
for about 7 cycles in 8. Under traffic without NACK storms it stays at 1.

5.3 Retry Issue
---------------

Retry grants are issued by level, not on the event of a returning slot. In every
cycle in which these conditions all hold, the list head is popped into a retry
grant:

* the NACK-order list is not empty and its head has been in place for two
  cycles,
* the retry grant table has a free entry,
* the retry output register is free,
* ``pool_free - reserved_total > pool_wm``, and
* the head's class has room, ``in_use[c] + reserved_class[c] < quota[c]``.

The issue is tested on the registered counts, with no margin for the lanes,
and both lanes of the decide stage count it (section 4.3). The first cycle in
which the head is ready and one slot and one class place are free above the
limits therefore issues the grant, whatever ordinary traffic does, and the
list cannot be starved.

The issue of cycle c is a flip-flop loaded at the edge that ends cycle c - 1.
Its conditions are evaluated there on the state that this edge loads: the list
front, the table and the retry output register after that edge, and the room
of the pool and of the head's class after the admissions, releases and expiry
of cycle c - 1. The lanes of cycle c count the issue from the flip-flop. It
takes its reservation (``reserved_total`` + 1 and ``reserved_class[c]`` + 1) at
the edge that ends cycle c. The list pop, the table fill and the retry output
register follow at the next edge, where ``retry_valid`` rises. Slots that
return while ``retry_ready`` is low, or two in one cycle, are never lost to the
list. The issue rates are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Cycles per retry grant
   * - next head already in flip-flops (best case)
     - 4
   * - next head forwarded from the write queue
     - about 5
   * - next head read from a retry macro
     - about 8

Only the list head is issued. A head whose class is at quota holds back every
later source, of any class, until its own class has room. This keeps strict
NACK order. The quota in force is at least 1 for the same reason, because a
quota of 0 would hold the head for ever.

Issue also needs ``pool_free - reserved_total > pool_wm``, so no grant is issued
while the pool watermark in force is at or above the pool size. Retry liveness
therefore holds only below it. Larger values are legal register contents, and
their effect at the ports is given in the Ceyhan-RBM Interface Specification,
section 5.3.

5.4 Retry Grant Table and Expiry
--------------------------------

The retry grant table holds each outstanding retry grant in flip-flops. Its 16
entries hold a valid bit, an armed bit, a due bit, the source (10 bits),
sequence number (26), NACK count (12), class (3) and a 16-bit deadline. The
identity fields and the deadline sit behind clock gates. The retry grant
carries the count of the reason 1 NACKs decided before its issue cycle. A
reason 1 NACK decided in the issue cycle, or later while the entry is
outstanding, increments the entry's count, which shows only in a later grant
after an expiry.

An entry is armed at the edge at which the host takes its ``retry_data``, and
its deadline is then set to the free-running cycle count plus
``RETRY_TIMEOUT`` in force. An armed entry falls due when the count reaches the
deadline and expires at the next edge (take edge plus ``RETRY_TIMEOUT`` plus
1), or later when several entries fall due together, when a request matches
the lowest due entry in that cycle, or while the expiry link register is busy
or being loaded. The lowest due entry is picked one cycle ahead from the due
bits, and its record joins the list in the update stage, which may need the
link register. Only armed entries expire. An entry that is matched and freed before
its grant is taken leaves that grant to go out later unarmed. It is then a
stale grant, which the source drops (Ceyhan-RBM Interface Specification,
section 5.4).

On expiry the reservation and class reservation are released, and the source
stays flagged and returns to the list tail with its oldest sequence number and
its count. ``ev_retry_expired`` reports expiries, those of retried requests
without a bank included, one per cycle; up to 3 wait, and any beyond them are
not reported.

6 Bank Partition
================

6.1 Ports
---------

The partition ``rbm_bank`` has the ports below. All outputs are registered.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the bank's own registered reset copy from the top
   * - ``scan_en``
     - in
     - 1
     - scan enable, drives the clock gates' test enable
   * - ``scan_in``
     - in
     - 2
     - unread in the RTL, stitched by the scan flow
   * - ``scan_out``
     - out
     - 2
     - tied to 0 in the RTL, stitched by the scan flow
   * - ``bank_wm``
     - in
     - 10
     - bank watermark in force (8 to 1,021), static between writes
   * - ``pop_valid``
     - in
     - 1
     - pop one slot in this cycle
   * - ``pop_header``
     - in
     - 64
     - request header, stored as the slot's descriptor
   * - ``pop_slot``
     - out
     - 10
     - local slot popped in the previous cycle
   * - ``pop_slot_valid``
     - out
     - 1
     - ``pop_slot`` is valid
   * - ``above_wm``
     - out
     - 1
     - free count > ``bank_wm``
   * - ``avail``
     - out
     - 1
     - free count >= 4
   * - ``init_done``
     - out
     - 1
     - free list rebuilt after reset
   * - ``free_valid``
     - in
     - 1
     - one free in this cycle, from the top's router register
   * - ``free_slot``
     - in
     - 10
     - local slot of the free
   * - ``free_lane``
     - in
     - 1
     - top free lane that carried it, returned with the result
   * - ``result_valid``
     - out
     - 1
     - outcome of a free
   * - ``result_ok``
     - out
     - 1
     - 1 legal, 0 dropped
   * - ``result_bad``
     - out
     - 1
     - when dropped, 1 for a bad slot index and 0 for a double free
   * - ``result_lane``
     - out
     - 1
     - ``free_lane`` of the free
   * - ``result_slot``
     - out
     - 10
     - ``free_slot`` of the free
   * - ``result_desc``
     - out
     - 64
     - descriptor of a legal free
   * - ``ecc_corrected``
     - out
     - 1
     - one-cycle pulse, single-bit error corrected in a free-list word
   * - ``ecc_uncorrectable``
     - out
     - 1
     - one-cycle pulse, uncorrectable error in a free-list word

The top sends at most one pop per cycle, and only to a bank whose flag allowed
it (``avail`` for a retried request, ``above_wm`` for an ordinary one). The bank
takes one pop and one free in every cycle without a stall. It ignores
``pop_valid`` and ``free_valid`` until ``init_done`` is 1, and the top sends
neither before.

6.2 Pop
-------

A local slot ``s`` lies in row ``s[7:0]`` as member ``s[9:8]`` (0, 1 or 2).
Local indices 768 to 1,023, with ``s[9:8]`` = 3, do not exist. A pop runs
through four cycles, P0 to P3, given in this table. P0 is cycle 3 of the
request pipeline, the cycle in which ``pop_valid`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - P0
     - The pop takes this cycle's push if there is one (bypass), else the top
       register of the head. ``pop_slot`` and ``pop_slot_valid`` are
       registered, and the owned bit is set at the end of the cycle. The
       header, the head level, the top register, the free count and the flags
       are registered. The row lookup (owned bits and places of the row's three
       members) is registered, with compares of the row against the pops in P1
       and P2.
   * - P1
     - The place is chosen (section 6.5). The macro enables, address and
       write data are registered.
   * - P2
     - The descriptor is written into the chosen macro. The place table is
       written at the end of the cycle.
   * - P3
     - The place is held one more cycle, for forwarding to the free path.

6.3 Free List
-------------

The free list is a LIFO of 10-bit local slot indices. Its head holds 12 entries
in flip-flops plus a top register, which is kept in binary and one-hot form.
The rest is stored four entries to a word in ``u_freelist``, which holds at
most 192 of its 256 words. A pop and a push in one cycle bypass through the
head and leave its level unchanged.

A spill is decided when the head holds 10 or more entries. At that edge the
bottom four entries are encoded into the write register, the head shifts down
by one word and the word count goes up by one, and the macro is written in the
next cycle. A fill is decided when the head holds 4 or fewer entries, no fill
is in flight and the macro holds a word. At the decision edge t the read
address (word count less 1) is registered and the count goes down by one. The
macro is read in cycle t + 1, the raw word is registered at the end of t + 2,
and in cycle t + 3 it is corrected and lands at the bottom of the head. The ECC
pulses are registered at the end of t + 3.

The thresholds are chosen so that both operations always proceed. Four pops in
a row after a fill decision still leave one entry when the word lands. With a
push in every cycle the head holds at most 7 entries at landing and 12 after
it. A spill leaves at least 5 entries, so a spill and a fill are never needed
together, and one pop and one push per cycle always proceed.

Each macro word carries its four entries under a (47,40) SEC-DED code
(section 9). A single-bit error in a filled word is corrected and reported by a
pulse on ``ecc_corrected``. Any other non-zero syndrome is reported on
``ecc_uncorrectable``, and the word's entries are used as read (section 6.7).

6.4 Owned Bitmap
----------------

The owned bitmap holds one flip-flop per slot (768). A bit is set at the end of
its slot's P0 and cleared by a legal free, and the free check reads it. Its 48
words of 16 bits each have their own clock gate, and so have the 48 words of the
place table.

6.5 Descriptor Placement and Hazards
------------------------------------

Each row of the four descriptor macros holds the descriptors of its three slots
in three of its four places (``u_desc0`` to ``u_desc3``, address = row). A
2-bit place per slot is kept in flip-flops (768 x 2, clock-gated words, no
reset). A pop writes to the lowest place of its row that holds no live
descriptor of the row's other two members and is not the macro that the free
path reads in the write cycle. At most three places are excluded, so a place
always exists, and one read and one write per bank per cycle always proceed
with no write buffer.

The hazards between the pop and free pipelines and their treatment are given
in this table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Hazard
     - Treatment
   * - Descriptor write and read in one macro in one cycle
     - the write's place excludes the macro read in that cycle
   * - Free of a slot whose descriptor write is in flight
     - a legal free sees the owned bit, so its F1 is at least P0 + 1 and its
       read (F3) comes after the write (P2). A place not yet in the table is
       forwarded in F2 from the P2 and P3 registers.
   * - Slot freed and popped again back to back
     - the push is in F3 and the new pop writes no earlier than F5. A second
       free one cycle behind is forwarded to a double free, and one two
       cycles behind sees the cleared bit.
   * - Write onto a freed neighbour's place
     - a row lookup that sees the neighbour's bit cleared happens at or after
       that neighbour's F3, whose read has then been made
   * - Two pops of one row within two cycles
     - rows are compared in P0, and in P1 those members count as live with
       places from the P2 and P3 registers
   * - Owned bit set and cleared in one cycle
     - always different bits

6.6 Free Check and Result
-------------------------

A free runs through five cycles, F0 to F4, given in this table. F0 is the
cycle in which ``free_valid`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - F0
     - Slot, lane and a one-hot slot select are registered.
   * - F1
     - The owned bit and the place are looked up (AND-OR over 768 entries)
       and registered. The slot is compared with the free in F2 and with the
       pops in P1 and P2.
   * - F2
     - The free is legal if valid, ``slot[9:8]`` is not 3 and the slot is
       owned, unless a legal free of the same slot is one cycle ahead. The
       place is forwarded from a pop in P2 or P3 of the same slot. A legal free
       clears its owned bit at the end of the cycle and registers its
       descriptor read and its push.
   * - F3
     - The descriptor macro is read and the slot is pushed onto the free list.
       A pop in this cycle can take it through the bypass.
   * - F4
     - The read data is picked by a 4-way AND-OR on the registered place and
       registered into ``result_desc`` with the other result fields.

``result_valid`` is 1 in cycle F0 + 5 for every free, legal or not, so results
leave in free order. A free of a local index with ``s[9:8]`` = 3 is dropped as
a bad slot, and a free of a slot whose owned bit is 0 as a double free. A free
that reaches the bank one cycle before its slot's pop counts as a double free
(a host cannot know the slot then).

6.7 Limits
----------

The free list is protected by its code only. The entries of a word with an
uncorrectable error are used as read, so the bank may then duplicate or lose a
slot until the next core reset, or grant a local slot of 768 or more, for which
no descriptor is written and no owned bit is set. Errors in word bits 63:47 are
not detected, because those bits are written 0 and not checked. The place table
has no reset. Its value is unknown until each slot's first pop and never
reaches an output.

6.8 Port Budgets
----------------

The top launches every bank input from a flip-flop and captures every bank
output in one, so each crossing is one core cycle split between the levels.
The top's share of a plain crossing is its register's clock to output or setup
plus about 230 um of buffered wire across the band, 350 ps in all. The bank's
budgets are given in this table (external share, ``func`` mode).

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Ports
     - Outside the bank
     - Left to the bank (after 35 ps uncertainty)
   * - every data input (pop, free, ``rst_n``, ``bank_wm``, scan)
     - 350 ps
     - 791 ps
   * - ``pop_slot*``, ``init_done``, result and ECC outputs
     - 350 ps
     - 791 ps
   * - ``above_wm``, ``avail``
     - 800 ps
     - 341 ps

The bank drives ``above_wm`` and ``avail`` straight from a flip-flop, so 341 ps
covers its clock to output and the pin route. The decide stage registers both
flags on arrival, so the top's share of 800 ps is wider than its path needs. In
``shift`` mode every bank port has 4,000 ps outside.

7 Free Path and Release
=======================

A free is registered at the east edge into its lane's two-entry skid buffer (a
head entry and a skid entry). ``free*_ready`` is registered and is 0 while the
skid entry is full. The router takes the bank from ``slot[11:10]`` and the local
slot from ``slot[9:0]`` and sends at most one free per bank per cycle. When both
lanes' heads name one bank, lane 0 goes first and lane 1 goes in the next cycle
with priority in that cycle, so under a run of frees to one bank the lanes
alternate and neither waits twice.

A free accepted at edge a passes the stages given in this table, with L = 5
the bank's free latency (section 6.6).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - a
     - free accepted into the skid buffer
   * - a + 1
     - free leaves the skid buffer with a lane credit, bank request register
       loaded
   * - a + 1 + L
     - bank result registered
   * - a + 2 + L
     - result captured per lane by a 4-way AND-OR. A legal result drives
       ``release_valid`` and its class to the admission logic. A dropped result
       is counted and sets its interrupt status bit.
   * - a + 3 + L
     - record loaded into the output register if the lane's store is empty
       and the register free, else into the store. ``rel*_valid`` is 1 after
       this edge.
   * - a + 4 + L
     - earliest transfer to the host (Ceyhan-RBM Interface Specification,
       section 4.3)

Each lane has a release store of 8 records in front of its output register and
8 credits, one per store place. A credit is taken when a free leaves the skid
buffer and returned when its record enters the output register, or one edge
after a dropped result is captured. A result therefore never finds the store
full. A credit is held for L + 2 edges and can be taken again at the L + 3rd,
so 8 credits keep one free per cycle while L + 3 <= 8. The full rate needs
L <= 5, and the bank's latency of 5 cycles leaves no cycle spare. At most one
result per lane arrives per cycle (asserted).

With the host stalled, a lane holds 8 records in its store and one in the
output register, and it takes two more frees into its skid buffer before
``free*_ready`` falls. For a legal free, the top decrements the
in-use count of the descriptor's class, increments ``pool_free``, and forms
the release record from the descriptor's source and sequence number and the
global slot. Every bank has the same latency and each lane sends its frees in
order, so results reach each lane in free order without reordering logic. The
ECC pulses of the four banks are captured and counted, up to four per cycle.
After a reset, bank results and ECC pulses are ignored until the banks report
ready again. The free and release buses of the four banks converge on the band
east of the keep-out.

8 Register Block, AXI4-Lite and Interrupts
==========================================

The register block keeps its configuration and counters in the ``clk`` domain.
Only the AXI4-Lite handshake and its holding registers (address, write data
bits 15:0 and strobes 1:0, read data) run on ``axi_clk``. No writable field lies
above bit 15, so the upper data and strobe bits are not held. The two sides
exchange each access over a four-phase level handshake.

1. The AXI side raises ``bus_req``, with the write flag, the word address, the
   write data and the strobes held, when ``bus_req`` and ``bus_ack`` are both
   low and ``core_up`` is high.
2. At the first ``clk`` edge that sees ``bus_req`` high and ``bus_ack`` low,
   the core side makes the access and raises ``bus_ack`` with ``bus_err``.
3. At the next ``axi_clk`` edge the AXI side captures ``bus_err`` and the read
   data, raises ``axi_bvalid`` or ``axi_rvalid`` and drops ``bus_req``.
4. The core side drops ``bus_ack`` when it sees ``bus_req`` low.

Each side changes its level only after the other has answered, so the
handshake works for either phase of ``axi_clk``. One write and one read may be
held, and when both wait the write is made first. While the core domain is in
reset the core side answers every request at once with ``bus_err`` and no
effect. ``core_up`` is the registered core reset held one cycle longer, so an
``axi_clk`` edge sees it low in every reset. An access held at such an edge is
answered SLVERR with no request, and the edge that first sees it low issues
nothing either, so an access is made exactly when it is answered OKAY. The read data is not registered in the core domain. The AXI side
captures it at the ``axi_clk`` edge that raises ``axi_rvalid``.

Each byte lane of a configuration register has its own clock gate. The values
in force are computed from the registers in one cycle and registered one cycle
after the write edge, before ``axi_bvalid`` rises, and the pool value is formed
together with the bank value so that it never lags it. The bank watermark in
force is capped at 1,021, so that 4 x 1,021 + 8 = 4,092 still fits the 12-bit
pool watermark. A bank holds at most 768 slots, so every value from 768 up
behaves alike. The values in force are driven to the admission logic and the
banks, and the rules are given in the Ceyhan-RBM Interface Specification,
section 5.1.

The counters take their events from registered event outputs of the admission
logic (0 to 2 per cycle and counter), from the legal, double and bad-slot
results, from the host's takes of release records and from the banks' ECC
pulses. ``irq`` is the registered OR of the ``IRQ_STATUS`` bits that
``IRQ_ENABLE`` enables.

9 Memories
==========

All 24 memories are ``fakeram_256x64`` (16.72 x 42.0 um, single port, pins on
the left edge in M4). The Liberty is typical-only, with 218 ps clock to output,
so sign-off derates it by 10% and every figure that rests on it is an estimate.
Their use is given in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Instance
     - Count
     - Contents
     - Address
   * - ``u_bank*/u_freelist``
     - 4
     - free list words beyond the head
     - word count
   * - ``u_bank*/u_desc0`` to ``u_desc3``
     - 16
     - descriptors, one 64-bit request header per place
     - row = ``slot[7:0]``, macro = place
   * - ``u_retry0`` to ``u_retry3``
     - 4
     - NACK-order list words
     - macro = ``source[1:0]``, address = ``source[9:2]``

A read returns data in the cycle after the access. During a write the output
holds the old word, and the model drives unknown data after a cycle without an
access, so the logic uses read data only in the cycle right after a read.

A free-list word has the layout in this table. Entry 3 is popped first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 10j + 9 to 10j
     - entry j (local slot index), j = 0 to 3
   * - 46:40
     - check bits 0 to 6 of the (47,40) code over bits 39:0
   * - 63:47
     - written 0, not checked

The code is a Hsiao (47,40) SEC-DED code. Check bit i is the XOR of the data
bits whose column has bit i set, and its own column is 1 << i. The data
columns are given in this table (hexadecimal, 35 columns of weight 3 followed
by 5 of weight 5, which give every check bit 18 or 19 data bits).

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 14

   * - Data bits
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0 to 7
     - 07
     - 0B
     - 0D
     - 0E
     - 13
     - 15
     - 16
     - 19
   * - 8 to 15
     - 1A
     - 1C
     - 23
     - 25
     - 26
     - 29
     - 2A
     - 2C
   * - 16 to 23
     - 31
     - 32
     - 34
     - 38
     - 43
     - 45
     - 46
     - 49
   * - 24 to 31
     - 4A
     - 4C
     - 51
     - 52
     - 54
     - 58
     - 61
     - 62
   * - 32 to 39
     - 64
     - 68
     - 70
     - 7C
     - 73
     - 4F
     - 3E
     - 79

A zero syndrome means no error. A syndrome equal to a data column or to a single
check bit is corrected and pulses ``ecc_corrected``. Every other non-zero
syndrome pulses ``ecc_uncorrectable``.

A descriptor word is the request header as received, in the layout of the
Ceyhan-RBM Interface Specification, section 3.1, except that a retried
request's bits 38:36 carry the class of its retry grant entry. A retry word has
the layout in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 25:0
     - oldest NACKed sequence number
   * - 37:26
     - NACK count (saturating at 4,095)
   * - 40:38
     - traffic class
   * - 50:41
     - next source in NACK order
   * - 63:51
     - written 0

10 Reset and Initialisation
===========================

A core reset alone returns every slot to the free lists and clears the
NACK-pending vector, the NACK-order list, the retry grant table, the
reservations, the counters and the configuration registers. Grants, release
records and retry grants in flight are lost. The macros keep their contents,
which are never read before they are written again. An AXI reset alone returns
the AXI handshake logic to idle, and the core domain and the register file keep
their state.

Edge e is the first ``clk`` edge that samples ``rst_n`` low, and edge r is the
first that samples it high again. The core reset sequence follows from the
registered copies of ``rst_n``, as given in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - e
     - ``req*_ready``, ``free*_ready`` and the bank-ready flag cleared,
       ``rst_q`` and ``core_up`` low
   * - e + 1
     - top logic cleared, valid outputs low, ``bank_rst_n`` low
   * - e + 2
     - bank logic cleared, ``init_done`` low
   * - r
     - ``rst_q`` high, top logic released
   * - r + 1
     - ``bank_rst_n`` high, ``core_up`` high
   * - r + 2
     - each bank samples its reset high for the first time and starts its
       192 rebuild writes
   * - r + 198
     - ``init_done`` high (the 197th edge at which the bank samples its reset
       high)
   * - r + 199
     - bank flags valid, ``init_done`` captured at the top
   * - r + 200
     - bank-ready flag high, then ``pool_free`` loaded with 3,072 and the
       request and free lanes opened together (Ceyhan-RBM Interface
       Specification, section 8.1)

The bank-ready flag ignores ``init_done`` until ``rst_q`` has been high for three
cycles, because ``init_done`` still shows the state before the reset for three
edges. Each bank writes macro address a (0 to 191) with the word whose entry j
holds slot 4(191 - a) + 3 - j, and it clears the owned bitmap during the 192
writes. Its free count resets to 768, and after a reset with no frees its pops
return slots 0, 1, 2 and so on to 767, in that order. The timing seen at the
ports is given in the Ceyhan-RBM Interface Specification, section 8. After
scan shift the block is used only after a reset of both domains.

11 Clocking and Clock Gating
============================

The top clock tree drives the four bank clock pins, the top flip-flops and the
four top macros. The banks' clock latency, taken from their timing models, is
balanced against the top registers of the two single-cycle crossings (steer to
pop and flags to steer). The ``axi_clk`` tree is balanced to ``clk`` at the
crossing registers.

Clock gates are ``ICGx1_ASAP7_75t_R`` inside the wrapper ``rbm_clock_gate``, and
the ``test_enable`` of every instance is ``scan_en``, so the gates are open in
shift. They are used on wide register groups. A bank has 101 (48 owned-bitmap
words, 48 place-table words and 5 wide registers) and the top 123 (retry grant
table entries, NACK-pending words, write queue entries, release stores and
configuration byte lanes).

Each output comes straight from a flip-flop, and ``req*_valid`` and
``req*_header`` go straight into flip-flops. The other inputs first pass
through the logic of their handshake or reset (Ceyhan-RBM Interface
Specification, section 2.1). ``clk``, ``axi_clk`` and the scan ports are
excepted, and the port registers are placed within a few microns of their
pins.

12 Floorplan
============

12.1 Outline
------------

The outline is a 1.6:1 rectangle, wide side horizontal, whose size follows from
45% partition utilization in the base outline and 53% in the revised one.
Utilization is measured as standard cells, taps and macros over the
partition's core area on the routed layout. The outline in force is the one
derived at RTL freeze from the routed bank of the first full pass
(section 12.7). Its die is 460.80 x 288.00 um and each bank is
110.640 x 129.60 um.

* Width: ``u_bank0`` starts at x = 0.096 um, and four banks with three 6 um
  channels end at 0.096 + 4 x 110.640 + 3 x 6 = 460.656 um, which fits
  W = 460.80 um.
* Height: H = W / 1.6 = 288.00 um.
* Strip: 0.15H = 43.20 um = 5 x 8.64 um. 8.64 um is the least common multiple
  of the M4 pitch (0.048 um, 180 tracks), the M6 pitch (0.064 um, 135 tracks)
  and the row (0.27 um, 32 rows). H must therefore be a multiple of
  8.64 / 0.15 = 57.6 um, and 288.00 = 5 x 57.6.

The first full pass was drawn in a first-estimate outline of
368.64 x 230.4 um with banks of 87.6 x 137.2 um, sized from about 5,400 um2 of
cells and macros per bank. Its routed bank filled 53.64% of its core, and its
top did not route. Global routing left about 1,400 overflow over the bank row,
where the AXI4-Lite pins stood on M7 over ``u_bank2``. The first estimate was
replaced by the outline of section 12.7 for that reason.

12.2 Bank Row and Top Band
--------------------------

The four banks stand in one row along the north edge, ``u_bank0`` at the west,
with 6 um plain channels between them. The row stands on the top core's north
edge, which is the last full row under the die edge (y = 287.82 um). The first
x of 0.096 um and the bank pitch of 116.640 um are whole numbers of M5
pitches, so the banks' M5 pins stay on the top's tracks. The positions are
given in this table (chip coordinates from the base outline's south-west
corner, in um).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Instance
     - x
     - y
   * - ``u_bank0``
     - 0.096 to 110.736
     - 158.22 to 287.82
   * - ``u_bank1``
     - 116.736 to 227.376
     - 158.22 to 287.82
   * - ``u_bank2``
     - 233.376 to 344.016
     - 158.22 to 287.82
   * - ``u_bank3``
     - 350.016 to 460.656
     - 158.22 to 287.82

The channels lie at x 110.736 to 116.736, 227.376 to 233.376 and 344.016 to
350.016 um. The top's rows stop 2 um south of the bank row, so the channels
hold no cells.

The top logic fills the band south of the row, 158.22 um high. Top logic and
the four top macros are kept above the line y = 0.15H = 43.20 um, so the
revised outline removes no top cell. The usable band is
460.80 x (158.22 - 43.20) = 53,001 um2, less 576 um2 for the keep-out. In the
floorplan of this outline the top's cells and taps take 5,588 um2 and its four
macros 2,809 um2, which fill 16% of it. A 42.0 um macro fits the 115.02 um
band.

The band is ordered by data flow from west to east: request input and admission
with the NACK-pending vector, then the decide stage and the retry macros beside
the keep-out, then free routing and release merge, then the release output
registers at the east edge. The retry macros stand at y 45.216 um, the first
multiple of the M4 pitch at least 2 um above the strip line. They stand east of
the keep-out at x 177.228 (MY), 205.956 (R0), 228.690 (MY) and 257.418 um (R0),
in two pairs whose pin edges face a common 12 um logic channel. The descriptor
and release buses cross the band on M5 to M7 around the keep-out.

12.3 Keep-Out
-------------

The chip's thermal and process monitor needs a keep-out of 24 x 24 um, with
placement and M1 to M4 blocked. Its centre lies 35% of the width from the west
edge and 30% of the height from the south edge of the base outline, fixed in
chip coordinates.

* Centre: 0.35 x 460.80 = 161.28 um, 0.30 x 288.00 = 86.40 um.
* Box: x 149.28 to 173.28 um, y 74.40 to 98.40 um, inside the band and below
  ``u_bank1``. It carries a placement blockage, routing obstructions on M1 to
  M4 and no rows.
* Margin: the band's top edge must lie at least 12 um above the keep-out's top
  edge. It lies 158.22 - 98.40 = 59.82 um above it.

12.4 Inside a Bank
------------------

The bank's core keeps two rows from every edge and spans bank x 0.540 to
110.052 um and y 0.540 to 129.060 um. The four descriptor macros stand in two
columns of two against the core's west and east edges and its north edge, with
their pin edges facing the bank's centre. ``u_desc0`` and ``u_desc1`` are
mirrored (MY) at bank x 0.540 um, and ``u_desc2`` and ``u_desc3`` stand in R0
at x 93.312 um. The north macros stand at y 87.024 um and the south macros at
y 43.056 um.

The two macros of a column are placed 2.0 um apart, because the lowest pin of
a north macro lies 48 nm above its edge and its wire breaks M4 spacing to the
blockage of an abutting south macro. Each macro's y is then rounded down to the
M4 pitch, which in this outline leaves 1.968 um between them and a column
85.968 um tall. The routed bank of this outline has no router or DRC marker
there. The centre gap between the columns is 93.312 - 17.260 = 76.052 um
wide. The free-list macro stands in R0 at x 46.926 um and y 87.024 um, at the
north end of the gap and 29.666 um from either column. The pop, push, owned bitmap and
place table logic fills the gap from the south pin edge upward.

Macros are placed in R0 or MY only, because a turn would leave their M4 pins on
a horizontal edge. The same macro script serves both outlines, and the
85.968 um column also fits the revised bank's core, which is 109.08 um high.

12.5 Pins
---------

The pins stand on the edges as given in this table (chip coordinates of the
base outline, in um, from the first pin centre to the last). The pins of a
two-layer group are split evenly between its layers.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 24 22

   * - Edge
     - Interfaces
     - Pins
     - Span
     - Layers
   * - West
     - ``req0_``, ``req1_``, ``gnt0_``, ``gnt1_``
     - 214
     - y 47.244 to 157.212
     - M4, M6
   * - East
     - ``free0_``, ``free1_``, ``rel0_``, ``rel1_``
     - 128
     - y 47.244 to 157.212
     - M4, M6
   * - North
     - ``axi_clk``, ``axi_aresetn``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 58
     - x 111.249 to 116.220
     - M3, M5
   * - North
     - ``retry_``
     - 50
     - x 227.916 to 232.848
     - M5, M7
   * - North
     - ``axi_ar*``, ``axi_r*``
     - 50
     - x 344.529 to 349.500
     - M3, M5
   * - South
     - ``scan_``, ``irq``
     - 34
     - x 23.052 to 138.204
     - M5
   * - South
     - ``clk``, ``rst_n``
     - 2
     - x 276.492 and 290.268
     - M5

The pins of each layer are spread evenly over the tracks of their window that
clear the supply straps by 0.15 um, and no layer takes more pins than half of
those tracks. West and east pins lie between 0.15H + 4 = 47.20 um and
158.22 - 1 = 157.22 um, 1 um below the band's top edge, because they keep
their coordinates in the revised outline. This window of 110.02 um holds 2,292 M4
tracks and 1,719 M6 tracks, of which 1,316 clear the M6 straps, so 107 pins fit
on each layer.

North pins reach the band only by running straight south in the plain channels
between banks, so no north route crosses a bank. Each north window starts
0.5 um inside its channel and is 5.0 um wide, which holds 139 M3, 104 M5 and
78 M7 tracks. The retry pins stand in the channel between ``u_bank1`` and
``u_bank2``, 25 on M5 and 25 on M7, where 93 M5 and 58 M7 tracks clear the
straps. The AXI4-Lite write side, with ``axi_clk`` and ``axi_aresetn``, stands
in the channel between ``u_bank0`` and ``u_bank1`` and the read side in the
channel between ``u_bank2`` and ``u_bank3``, each on M3 and M5, where 91 M5
tracks clear the straps. The AXI4-Lite pins keep off M7 because pdngen draws
one more M7 strap pair in the channel between ``u_bank0`` and ``u_bank1`` than
the strap pitch predicts. South pins may move with the south edge.

The bank's 188 pins lie on its south edge, on M5, from bank x 60.684 to
109.596 um, in the order pop result, pop, flags, clock and control, scan, free
and result from west to east. Their window starts 4.7 um east of the bank's
middle and ends 1 um short of its east edge, and 903 of its 1,033 M5 tracks
clear the bank's M5 straps. In ``u_bank1`` the first pin stands at chip
x 177.420 um, 4.14 um east of the keep-out's east edge, so no bank pin lies
above the keep-out.

12.6 Revised Outline
--------------------

The revised outline gives up the south strip of 0.15H = 43.20 um, and
everything else keeps its chip coordinates. The revised die is
460.80 x 244.80 um, drawn from its own origin, and the chip places it 43.20 um
north of the base origin. The netlists change only by placement repair.

* Banks: 110.640 x 110.16 um, sized for 53% from the routed cell and tap area
  of the base bank (section 12.7). They keep their x positions and stand on
  the core's north edge at revised y 134.46 to 244.62 um (chip y 177.66 to
  287.82 um), and the channels stay 6 um wide.
* Band: revised y 0 to 134.46 um, against the base band's 115.02 um above the
  strip line.
* Keep-out: revised y 31.20 to 55.20 um, so it lies 31.20 um from the new south
  edge. The band's top edge clears it by 134.46 - 55.20 = 79.26 um.
* Retry macros: revised y 2.016 um, with the same x positions.
* Pins: the west and east windows lie at revised y 4.00 to 114.02 um. The
  shift of 43.20 um is 900 M4 pitches, 675 M6 pitches, 160 rows and ten pitches
  of the top's M6 straps (4.32 um), so the pins stay on the revised die's
  tracks and clear of its straps. North pins keep their coordinates, and south
  and bank pins may move.

A project script compares the north, east and west pin coordinates in chip
coordinates with the base and checks that the keep-out is clear of cells and of
M1 to M4 shapes. The floorplan of the revised outline has not yet been run in
this outline, so the figures of this section are computed from the flow
scripts. Its only trial floorplan was drawn in the first-estimate outline
(368.64 x 195.84 um, banks of 87.6 x 125.0 um), where all 500 west, east and
north pins kept their chip coordinates, edge and layer, and the keep-out box
was unchanged in chip coordinates.

12.7 Outline at RTL Freeze
--------------------------

The RTL is frozen at commit ``0be946b``, except for the AXI side's issue
terms (section 8), which commit ``d7fcd12`` changed. The last change before
the freeze
starts the assertions after the first reset, because gate-level runs from a
random or all-ones power-up state failed one of them at the first clock edge.
The logic is unchanged, and both layouts of the first full pass are from the
RTL of commit ``7122060``.

The outline is derived from the routed base bank of the first full pass in
the outline at RTL freeze (bank 3 in the run record First Full Pass in the
Outline at RTL Freeze, section 2), whose cells and taps take 2,812.8 um2 and
whose five macros take 3,511.2 um2, 6,324.0 um2 in all. ``flow/scripts/derive_outline.py`` applies the rules of section 12.1:
45% partition utilization in the base outline and 53% in the revised one, an
aspect of 1.6:1, 0.15H a whole multiple of 8.64 um, four banks on the M5 track
grid with 6 um channels, and at least 12 um between the bank row and the
keep-out's north edge. The base core must therefore hold
6,324.0 / 0.45 = 14,053 um2 and the revised core 6,324.0 / 0.53 = 11,932 um2.

At H = 230.4 um the banks are 87.6 um wide, and a base bank of 163.35 um would
put the bank row at y 66.96 um, below the keep-out's top edge at 81.12 um. At
H = 288 um the widest bank whose pitch stays on the track grid is 110.640 um.
Its base core needs 476 rows and its revised core 404 rows, which with the
four edge rows give 129.60 um and 110.16 um. The smallest height that meets
the rules is therefore 288 um, and the outline that follows is given in this
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base outline
     - Revised outline
   * - Die
     - 460.80 x 288.00 um (132,710 um2)
     - 460.80 x 244.80 um (112,804 um2)
   * - South strip (0.15H)
     - 43.20 um (5 x 8.64 um)
     - given up
   * - Bank
     - 110.640 x 129.60 um
     - 110.640 x 110.16 um
   * - Bank core
     - 109.512 x 128.52 um (44.93%)
     - 109.512 x 109.08 um (52.94%)
   * - Bank pitch
     - 116.640 um
     - 116.640 um
   * - Bank row y (base chip coordinates)
     - 158.22 um
     - 177.66 um
   * - Band margin above the keep-out
     - 59.82 um
     - 79.26 um

The bank core row gives the utilization of the derivation's routed area. The
outline was first derived from bank 2 of the first-estimate outline
(6,314.4 um2), which gave banks of 129.33 um and 109.89 um. Bank 3, routed with
those banks, took 9.6 um2 more and filled 45.03% of its core, so the outline
was derived again from bank 3, one row taller in each revision.

The routed bank of this outline (bank 4 in the run record Second Full Pass)
holds 19,155 cells and 1,913 taps in 2,831.0 um2, 18.2 um2 more than bank 3,
and fills 45.06% of its core. One more row, a bank height of 129.87 um, would
hold it at 44.97%.

13 Power Grid and IR Drop
=========================

The bank grid has M1 and M2 rails, M5 straps across the macros' M4 supply pins,
and M6 straps that are the bank's supply pins. The top grid has its own M1 and
M2 rails, M5 straps on its macros and M6 straps, and adds M7 straps across the
whole die, joined to the bank M6 pins and to the top's M6 straps. Nothing is
routed above M6 in a bank or above M7 at the top. The rails stop at the
keep-out, and the straps from M5 upward pass over it.

The static IR drop limit of 2.5% per rail is shared between the levels because
their drops add. A bank may drop 1.0% from its M6 supply pins, and the top 1.5%
from its M7 supply pins to every top cell and every bank pin. Sign-off adds
3 mW to the Liberty power of each SRAM instance, so each SRAM counts at least
the 3 mW of the specification. The top's analysis counts each bank with the
power of the bank's own sign-off run.

14 Scan
=======

Scan flip-flops are swapped in (``SDFHx*``) by the project's scripts after the
floorplan and stitched by location after global placement. Chains do not mix
clock domains. In the RTL the top's ``scan_out[15:8]`` are tied to 0 and
``scan_in[15:8]`` are unread, and the bank's two chains likewise. Shift runs at
100 MHz on both clocks with ``scan_en`` at 1, and the clock gates are held open
by their test enable. The chains, their ports and their lengths at first
placement are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 16 36 18

   * - Chain
     - Port bits
     - Contents
     - Flip-flops
   * - bank i, two chains (i = 0 to 3)
     - ``[2i+1:2i]``
     - bank flip-flops, wired straight to the bank's ``scan_in[1:0]`` and
       ``scan_out[1:0]``
     - 1,518 each
   * - top ``axi_clk``
     - ``[8]``
     - every ``axi_clk`` flip-flop
     - 85
   * - top ``clk``, seven chains
     - ``[15:9]``
     - top ``clk`` flip-flops, at most 1,000 per chain
     - 921 or 922 each

In ``func`` mode the scan ports carry no data, because ``scan_en`` at 0 makes
every scan flip-flop load its ``D`` input. The ASAP7 scan flip-flop keeps an
unconditional setup and hold check on ``SI``, so without an exception the
top would time the bank chains' first and last stages from its 590 ps port
budgets, which the bank's 350 ps scan budget cannot meet. The top's
constraints therefore give paths from ``scan_in`` and to ``scan_out`` two
cycles in ``func`` mode, which keeps their endpoints constrained, and time
them in ``shift`` mode at the shift period. The
project's scan-enable check proves the premise on each level's layout: every
``SE`` pin, every clock gate's ``SE`` and every bank's ``scan_en`` is driven
from the ``scan_en`` port through buffers alone, nothing else hangs on that
net, and ``scan_in`` reaches only ``SI`` pins and bank ``scan_in`` pins.

15 Model Checking
=================

15.1 Models and Results
-----------------------

The NACK, retry grant and retried request protocol is the block's ordering and
replay rule, so it is model-checked in Murphi. ``make model`` runs both models
outside CI with Rumur (4 threads, C compiled with ``-O2 -mcx16``, a limit of
300 s per run), and idle fields are undefined to keep the state count down.
A run passes when the checker reports no error. The sizes and results of the
two models are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 13 43 14 16 14

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
   * - messages
     - 2 sources, 2 slots, 2 retry grant entries, 2 requests in flight per
       source, 2 sequence values, count up to 2, quotas 1 and 2, pool
       watermark 0
     - 1,294,427
     - 13,132,151
     - 92 s
   * - pipeline
     - 2 sources (one in class 0, one in class 1), 2 lanes, pool of 2, 1 retry
       grant entry, quotas 1 and 2, count up to 2, watermark 0
     - 384,770
     - 6,294,900
     - 121 s

Both models end with no error. About 30 s of each run is the state search and
the rest is the liveness check. The message model at 2 entries is larger than
at 1 entry and still finishes. The pipeline model did not finish within five
minutes at 2 entries, so it stays at 1.

15.2 What Each Model Checks and Leaves Out
------------------------------------------

The message model has the sources, the block and the host exchanging
requests, grants, NACKs, retry grants and frees, and each request is decided in
one atomic step. A message that a state does not expect is an error. The
pipeline model steps lookup, decide, the retry grant table and the list cycle
by cycle, with the corrections of section 4.4. Both check the properties in
this table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Properties
   * - ownership
     - No slot is granted while held. The pool, class, reservation and class
       reservation counts match the slots held and the table. Class quotas
       are respected, and the reservations are backed by free slots.
   * - data
     - A grant names a held slot. A retry grant carries the oldest NACKed
       sequence number and the count of NACKs sent, and it names only a
       NACKed sequence number. In the pipeline model the count follows the
       source's record.
   * - order
     - Retry grants leave in NACK order. A source is listed at most once, and
       a flagged source is either listed or in the table. No flagged source
       is admitted ahead of its retried request. A NACK with reason 1 is never
       the first NACK of a source (messages) and never goes to an unflagged
       source (pipeline). No retried request is admitted on a freed entry
       (pipeline).
   * - deadlock
     - Every flagged source can get back to unflagged with its NACKed request
       recovered.

The message model leaves out the lanes, the cycles and the forwarding (the
pipeline model covers them), bank identities (a missing bank is a free choice
of the checker), release records, timer values (a taken entry may expire at any
point), register writes (one watermark and one quota per class for the whole
run) and the field widths (two sequence values and a count that saturates at
2). These rules are the message model's assumptions about its sources:

* a source keeps at most one retried request per sequence number outstanding,
* a retry grant that arrives while the retried request for its sequence
  number is outstanding is kept, used if that request is NACKed (reason 1
  after an expiry, or reason 4) and dropped if it is granted,
* a new request never reuses a sequence number that is still NACKed,
  outstanding or named by a retry grant in flight,
* requests of a flagged source other than the retried one are legal, and
* every response word is matched to the oldest outstanding request of its
  lane.

Where a source sends a retried request twice, the block's outcome is given in
the Ceyhan-RBM Interface Specification, section 9.1.

The pipeline model leaves out the pop, return and grant stages, the bank free
lists (four bank cases stand for the ``avail`` and ``above_wm`` flags), the
back-pressure of the write queue, timer values, a second table entry, a second
release in one cycle, sources that send in two classes, register writes and
the two cycles for which the RTL holds a new list front before it issues it.
Like the update stage, it lets the sources appended in a decide cycle join the
list tail at the end of the next cycle, after that cycle's issue. It adds NACK
counts at once to the record wherever it stands, while the RTL adds them one
cycle later where the record then stands. Both give the same counts, because
an issue carries the counts of the NACKs decided before its cycle and a record
that leaves the table takes the increments of its cycle with it. The RTL keeps
the list in the retry macros behind the write queue, and the model rests on
this rule, which it does not check: a record or link written in the update
stage of cycle t is seen by the update stage and the issue of cycle t + 1
(write queue forwarding), a pop leaves the head not ready for at most one
cycle, and the tail record stays in flip-flops until its link is known.

Both models check liveness as reachability, so starvation under a schedule
that never pauses is not excluded. The case of an issue that yields to the
lanes (section 15.4, P1) is therefore argued, not checked.

15.3 Planted Faults
-------------------

``make model`` also runs nine copies of the models, each with one rule fault
planted by a switch, and each must stop on the property that the fault breaks.
All nine stop as expected. They are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 12 36 32

   * - Switch
     - Model
     - Fault
     - Stops on
   * - ``EVENT_ISSUE``
     - messages
     - retry issue waits for a returning slot
     - every flagged source recovers (liveness)
   * - ``HEAD_BYPASS``
     - messages
     - issue passes a head blocked by its quota
     - retry grant out of NACK order
   * - ``HEADER_CLASS``
     - messages
     - retried request charged to its header class
     - class quota respected
   * - ``DROP_ENTRY``
     - messages
     - expired entry not returned to the list
     - flagged source listed or in the table, never both
   * - ``FORWARD_ISSUE``
     - pipeline
     - decide does not count the retry issue
     - reservations backed by free slots, or class quota respected
   * - ``FORWARD_UNFLAG``
     - pipeline
     - retried admission does not clear the pending bit seen later
     - NACK reason 1 for a source that is not flagged
   * - ``REVALIDATE``
     - pipeline
     - decide uses a lookup match whose entry was freed
     - retried request on a freed entry
   * - ``COUNT_FOLLOWS``
     - pipeline
     - count update written where the record was at lookup
     - count follows the source
   * - ``EVENT_ISSUE``
     - pipeline
     - retry issue waits for a returning slot
     - every flagged source recovers (liveness)

15.4 Findings and Rules
-----------------------

The model runs showed these cases, and each rule below is part of the design
(sections 4 and 5) and of the Ceyhan-RBM Interface Specification. Every
counterexample becomes a testbench case, and the last column names the
testbench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 28 38 28

   * - Case
     - Finding
     - Rule
     - Testbench run
   * - M1
     - A retry grant reaches a source that has already recovered its sequence
       number (its entry was used by a resend, or expired and was issued
       again).
     - Such a grant is stale, because its source has that sequence number
       neither outstanding nor NACKed, and the source drops it. The block has
       already freed the entry and returned its reservation.
     - not yet covered
   * - M2
     - A strict sender sees a retry grant before the NACK that it answers.
     - The order of a NACK and its retry grant is free. A grant may be taken
       up to two cycles before the NACK word is sampled, and the source may
       resend at once.
     - not yet covered
   * - M3
     - Charging a retried request to its header class lets ``in_use``
       exceed the quota.
     - A retried request is charged to the class stored in its entry, and its
       descriptor carries that class in bits 38:36.
     - not yet covered
   * - M4
     - Count of a retried request NACKed for want of a bank.
     - A reason 4 NACK of a retried request does not increment the count. The
       source returns to the tail with its sequence number and count.
     - not yet covered (``review`` reaches the case but does not check the
       count)
   * - M5
     - Match of an entry whose grant has not been taken.
     - A request matches an entry from the cycle after its fill, taken or
       not. The grant still in the output register leaves later and is stale.
       Only taken entries run their timer.
     - not yet covered
   * - M6
     - With the pool watermark in force at or above the pool, no retry grant
       is ever issued.
     - Retry liveness holds only while the pool watermark in force is below
       the pool size. Larger values are legal, and lowering them releases the
       list in NACK order.
     - ``registers`` (reason 3 with ``BANK_WM`` at 1,000). The silent list and
       its release are not yet covered.
   * - M7
     - A head whose class is at quota blocks a later source whose class has
       room.
     - Only the head is issued, to keep strict NACK order.
     - not yet covered
   * - M8
     - Source behaviour that the message model assumes.
     - The sender rules of section 15.2.
     - assumption, not a case
   * - P1
     - A retry issue and an ordinary admission take the same slot, or
       together exceed a quota. If the issue instead yields to the lanes,
       steady traffic starves it.
     - The issue is tested on the registered counts, and decide counts every
       issue of its own and the previous cycle against the pool and the
       head's class. The issue wins the last slot.
     - not yet covered
   * - P2
     - After a retried admission a later request of that source still sees the
       pending bit and waits for ever.
     - A retried admission in the previous decide cycle, or on lane 0 of the
       same cycle, clears the pending bit seen by a later request.
     - not yet covered
   * - P3
     - Decide uses a lookup match whose entry was freed in between, and the
       reservation count goes below zero.
     - A lookup match is used only if its entry has not been freed since and
       lane 0 has not used it. Otherwise the request is decided as one of a
       flagged source.
     - ``nack`` (retried request swept across its expiry cycle). Duplicate
       retried requests are not yet covered.
   * - P4
     - A reason 1 count update is lost when the source's record moves or is
       created in the same cycle.
     - Every count update goes where the record is at the end of its cycle.
       A grant carries the count at the start of its issue cycle.
     - ``review`` (one source back to back and on both lanes at its quota,
       grant count 2). Updates in the issue or expiry cycle are not yet
       covered.
   * - P5
     - Order of the list appends made in one cycle.
     - Expiry re-list first, then lane 0, then lane 1.
     - ``nack`` (two sources NACKed in one cycle). The expiry re-list is not
       yet covered.
   * - P6
     - Timing of list and record updates that the pipeline model assumes.
     - The forwarding rule of section 15.2.
     - ``storm`` exercises the write queue and passes

16 Known Risks
==============

These risks remain in the design as specified.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Treatment
   * - Flag to steer and steer to pop are single-cycle crossings between the
       levels
     - both ends in flip-flops, flags registered on arrival in the decide
       stage, budgets of section 6.8, flat timing across the hierarchy
   * - The decide cycle resolves the retry issue, both lanes and the count
       forwarding of the list in one clock
     - the top misses the period by 545 ps at first placement, and a pipeline
       cut in decide is the next change
   * - Lookup reads state that decide writes a cycle later
     - forwarding of section 4.4, covered by the pipeline model and testbench
       cases (section 15.4)
   * - Pop and push on one head in one cycle
     - bypass through the head registers
   * - Descriptor and release buses converge beside the keep-out
     - buses on M5 to M7 around the keep-out, release merge east of it
   * - NACK storms load the single retry macro port
     - write queue with forwarding and early ``req*_ready`` back-pressure. In
       the ``storm`` run the request lanes are not ready in 2,435 of 3,000
       cycles.
   * - The release credit loop has no spare cycle
     - bank free latency of 5 against a limit of 5 (section 7). A longer bank
       latency needs more credits and store places.
   * - Retry grants stop while the pool watermark in force is at or above the
       pool
     - stated limit of section 5.3
   * - Routed bank area above the area the outline was derived from
     - the routed bank of this outline fills 45.06% of its core (6,342.2
       against 6,324.0 um2), and one more row (129.87 um) would hold it at
       44.97% (section 12.7)
   * - Typical-only SRAM timing
     - 10% derate, figures marked as estimates
