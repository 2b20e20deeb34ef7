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
follows.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 14 40

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Macros
   * - Partition
     - ``rbm_bank``
     - ``u_bank0`` to ``u_bank3``
     - 19,000
     - ``u_freelist``, ``u_desc0`` to ``u_desc3``
   * - Top
     - ``rbm_top``
     - design top
     - 15,000
     - ``u_retry0`` to ``u_retry3``

The total is 4 x 19,000 + 15,000 = 91,000 placed cells and 4 x 5 + 4 = 24
macros. Every macro is a ``fakeram_256x64`` inside the wrapper
``rbm_sram_256x64``, whose macro instance is ``u_mem``. The wrappers are
instantiated directly in their level's module, so the macro paths are
``u_bank0/u_desc2/u_mem`` and ``u_retry1/u_mem``, for example. The logic that
drives them sits in sub-units and reaches the wrappers through ports.

2.2 Slots per Bank
------------------

``SLOTS_PER_BANK`` is 768 (package ``rbm_pkg``), so the pool holds
4 x 768 = 3,072 slots. The accepted range is 768 to 1,024, and the low end is
chosen because of the descriptor store. A bank must write one descriptor (for a
pop) and read one (for a free) in every cycle, and its four descriptor macros
are single-port. The macros give 256 rows of four places, and 768 slots put
three slots in each row. When a pop writes a descriptor, at most two places of
its row hold live descriptors of the row's other two slots and at most one
macro is being read, which leaves at least 4 - 2 - 1 = 1 place for the write.

At 1,024 slots every row is full, a write and a read can meet on one macro, and
a write buffer is needed. A host that keeps freeing slots of the macro that the
next pops write fills such a buffer, the bank drops out of steering, and the
rate of two admissions per cycle is lost. The smaller pool costs capacity only.
The macro count, the rate and the latency are unchanged, and 768 is a multiple
of 16, as every setting must be.

2.3 Targets
-----------

The targets below hold at SS, 0.63 V and 100 C, with hold also checked at FF.
Port budgets are given in the Ceyhan-RBM Interface Specification, section 2.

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
synchronizer is used. Either of the two possible phases is allowed. A signal
that passes from the ``clk`` domain to the ``axi_clk`` domain must therefore be
held for two ``clk`` cycles or be captured into a register that holds it.

All flip-flops have a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. ``rst_n`` is registered once at the top
edge (``rst_q``), and the top logic uses that copy. Each bank receives its own
copy ``bank_rst_n[i]`` from one more flip-flop in the top. ``axi_aresetn`` is
registered once on ``axi_clk``. The ``ready`` flip-flops of the request and
free lanes are the exception. They are cleared directly by the unregistered
``rst_n``, so they fall at the first edge that samples the reset. The same
holds for ``axi_awready``, ``axi_wready`` and ``axi_arready`` and the
unregistered ``axi_aresetn``.

The design has no multicycle path and no false path inside a clock. Any that is
added later needs a proof or a testbench assertion.

4 Request Pipeline
==================

4.1 Stages
----------

A request passes six stages, whose cycles count from acceptance. Cycle 0 ends
at the acceptance edge, and cycle k ends k edges later. The latency at the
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
     - NACK-pending bit read, retry grant table matched, class and pool
       state read, all registered
   * - 2
     - decide
     - top, centre
     - admit or NACK, bank choice registered on ``pop_valid`` and
       ``pop_header``
   * - 3
     - pop
     - bank
     - head popped with push bypass, owned bit set, descriptor written,
       slot registered on ``pop_slot``
   * - 4
     - return
     - top
     - slot captured from the bank
   * - 5
     - grant
     - top, west
     - ``gnt*_valid`` and ``gnt*_data`` registered

A NACKed request passes cycles 3 and 4 in delay registers, so every request
takes the same time. The latency bound of section 2.3 leaves two stages spare
for wire pipelining across the top.

4.2 Lookup
----------

Lookup reads the NACK-pending bit of each lane's source from a 1,024-bit vector
in flip-flops and compares the source and sequence number with the 16 entries
of the retry grant table. It also reads the class in-use count and class
reservation of each request's class, the pool count ``pool_free`` and the
reservations held ``reserved_total``. Everything read is registered for decide.

4.3 Decide and Forwarding
-------------------------

The decide stage owns every admission state: the NACK-pending vector, the class
in-use counts and class reservations, the pool count and reservations, and the
retry grant table. The values that lookup read are one cycle old. Decide
corrects them by its own decisions of the previous cycle, and it corrects lane
1 by lane 0's decision in the same cycle (same source, same class, same retry
grant entry, and the pool). Two requests are therefore decided as if in
sequence, lane 0 first. A source NACKed in the previous cycle counts as
flagged, and the admissions of the previous cycle count against the quotas and
the pool.

Each request is decided by the first of these rules that applies.

1. A request whose source and sequence number equal a valid retry grant entry
   is the retried request. Matching and expiry are both resolved in decide,
   and a matched entry does not expire in that cycle.
2. A retried request takes any bank whose ``avail`` flag is 1. If none is left,
   its entry is expired in that cycle (reservation and class reservation
   released, source back to the NACK-order list tail with its oldest sequence
   number and count, source still flagged), and the request is NACKed with
   reason 4.
3. A retried request with a bank is admitted. Its reservation and class
   reservation are consumed, the class in-use count is incremented, the
   source's NACK-pending bit is cleared and the entry is freed.
4. Any other request of a flagged source is NACKed with reason 1, and the
   source's NACK count is incremented (saturating).
5. An ordinary request is NACKed with reason 2 unless
   ``in_use[c] + reserved_class[c] < quota[c]``, then with reason 3 unless
   ``pool_free - reserved_total > pool_wm``, then with reason 4 unless a bank
   with ``above_wm`` at 1 is left by the other lane. Otherwise it is admitted
   and the class in-use count is incremented.
6. A NACK with reason 2, 3 or 4 of an unflagged source sets its NACK-pending
   bit and appends it to the NACK-order list tail with its sequence number,
   class and a count of 1.

Every admission, ordinary or retried, decrements ``pool_free`` in decide.
``quota[c]``, ``pool_wm`` and the bank watermark are the values in force, which
the register block computes and registers (section 8). For example, source 37
sends sequence numbers 500 and 501 in back-to-back cycles while its class is at
quota. Number 500 is NACKed with reason 2, which flags the source and lists it
with a count of 1. Number 501 sees the flag through the forwarding path and is
NACKed with reason 1, and the count becomes 2. The source is listed once and is
later offered number 500.

4.4 Steering
------------

Decide chooses the banks of both lanes in the same cycle, and the two lanes
always receive different banks. Retried requests choose first, then ordinary
ones. A rotating priority pointer over the four banks sets the search order and
advances in each cycle in which an ordinary request was admitted. The choice is
registered as one ``pop_valid`` bit per bank with its ``pop_header``, and the
bank pops in the next cycle.

Each bank drives two registered flags. ``above_wm`` is 1 while the bank's free
count exceeds the bank watermark in force, and ``avail`` is 1 while the free
count is at least 4. Because the flags are registered and a bank takes at most
one pop per cycle, up to three pops can act on a bank beyond the count that its
flag showed. ``avail`` covers them for retried requests, and the floor of 8 on
the bank watermark covers them for ordinary ones, so a pop never finds its bank
empty. The pool watermark in force is at least four bank watermarks plus 8, so
the slots above the bank watermarks always cover the reservations.

Steer to pop and flag to steer are single-cycle paths between the levels. Both
start at flip-flops, the decide stage is placed at the centre of the band, and
flat timing across the hierarchy covers both.

5 Retry Engine
==============

5.1 NACK-Order List
-------------------

The NACK-order list is a linked list of sources in the four retry macros. Each
source has one word, in macro ``source[1:0]`` at address ``source[9:2]``, with
its oldest NACKed sequence number, its NACK count, its traffic class and the
next source in the list (section 9). The head, the tail and the length are held
in flip-flops. The tail word stays in flip-flops until the next append supplies
its link, and it is then written. Every source can be listed at most once,
because only an unflagged source is appended and an expired one is returned to
the tail after leaving the list.

5.2 Update Pipeline and Back-Pressure
-------------------------------------

A decide cycle makes at most one list update per lane (an append or a count
increment), and each expiry adds an append. The updates enter a write queue in
front of the retry macros. A read-modify-write pipeline reads a source's word,
applies the update and writes the word back, and it forwards queued values to
later reads of the same source. Two updates that map to one macro in one cycle
are served one after the other from the queue.

``req*_ready`` falls while the queue lacks room for the updates of every
request already accepted, counting each accepted request as one update. An
accepted request never stalls, so the latency stays fixed and the request lanes
need no skid buffer. Under traffic without NACK storms ``req*_ready`` stays at
1. The figures of the pipeline are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Stages of the read-modify-write pipeline
     - open
   * - Write queue depth (updates)
     - open
   * - Free queue places at which ``req*_ready`` falls
     - open

.. TODO: figure from RTL

5.3 Retry Issue
---------------

Retry grants are issued by level, not on the event of a returning slot. In every
cycle in which these conditions all hold, the list head is popped into a retry
grant:

* the NACK-order list is not empty,
* the retry grant table has a free entry,
* the retry output register is free,
* ``pool_free - reserved_total > pool_wm``, and
* the head's class has room, ``in_use[c] + reserved_class[c] < quota[c]``.

The issue reserves one slot (``reserved_total`` + 1) and one class place
(``reserved_class[c]`` + 1), fills a table entry and raises ``retry_valid``.
Slots that return while ``retry_ready`` is low, or two in one cycle, are
therefore never lost to the list. A head that lacks class room blocks the list
until its class frees a slot. The quota in force is at least 1 for this reason,
because a quota of 0 would block the head for ever. An issue reads the head
word to find the next head.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cycles per retry grant issued (head word read included)
     - open

.. TODO: figure from RTL

5.4 Retry Grant Table
---------------------

The retry grant table holds each outstanding retry grant in flip-flops. It has
16 entries of source (10 bits), sequence number (26), NACK count (12), class
(3), timer (16) and a valid bit. The timer is loaded with ``RETRY_TIMEOUT`` when
``retry_data`` is taken by the host, and it counts down once per cycle. An entry
whose timer reaches 0 expires. Its reservation and class reservation are
released, and its source stays flagged and returns to the list tail with its
sequence number and count. A NACK with reason 1 of a source whose grant is
outstanding increments the entry's count, and that count is the one that
returns to the list. The list takes, in one cycle, the appends of both lanes
and of every entry that expires in that cycle.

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
     - bank watermark in force (at least 8), static between writes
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
     - one-cycle pulse, double-bit error detected in a free-list word

The top sends at most one pop per cycle, and only to a bank whose flag allowed
it (``avail`` for a retried request, ``above_wm`` for an ordinary one). The bank
takes one pop and one free in every cycle without a stall. It ignores
``pop_valid`` and ``free_valid`` until ``init_done`` is 1, and the top sends
neither before.

6.2 Pop
-------

A pop in cycle 3 takes the top entry of the free list head, sets the slot's
owned bit, writes ``pop_header`` into a free place of the slot's row and
registers the local slot on ``pop_slot``, which is valid in cycle 4. A pop and a
push in the same cycle bypass through the head, so the pop receives the pushed
slot and the head pointer is unchanged. A local slot ``s`` lies in row
``s[7:0]`` as member ``s[9:8]`` (0, 1 or 2). Local indices 768 to 1,023, with
``s[9:8]`` = 3, do not exist.

6.3 Free List
-------------

The free list is a LIFO of 10-bit local slot indices. Its top three words (12
entries) are held in flip-flops, and the rest are stored four entries to a word
in ``u_freelist``. A full free list needs (768 - 12) / 4 = 189 macro words of
the 256. The head spills one word to the macro or fills one word from it per
access, and its thresholds are chosen so that a spill and a fill are never
needed in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Head entries at which a word is spilled
     - open
   * - Head entries at which a word is filled
     - open

.. TODO: figure from RTL

Each macro word carries its four entries under a (47,40) SEC-DED code
(section 9). A single-bit error in a filled word is corrected and reported by a
pulse on ``ecc_corrected``. A double-bit error is reported on
``ecc_uncorrectable``, and the word's entries are used as read. After an
uncorrectable error the free list may hold a wrong or repeated slot, and a core
reset is the recovery.

6.4 Owned Bitmap
----------------

The owned bitmap holds one flip-flop per slot (768). A bit is set by the pop of
its slot and cleared by a legal free, and the free check reads it. Its words
are clock-gated.

6.5 Descriptor Placement
------------------------

Each row of the four descriptor macros holds the descriptors of its three slots
in three of its four places (``u_desc0`` to ``u_desc3``, address = row). A
2-bit place per slot is kept in flip-flops (768 x 2, clock-gated words). A
descriptor counts as live from its write until the read for its slot's free has
been issued. A pop writes to a place of its row that holds no live descriptor
of the row's other two slots and is not the macro read in that cycle, and
section 2.2 shows that one always exists. The choice among eligible places is
free. One read and one write per bank per cycle always proceed, and no write
buffer is needed.

6.6 Free Check and Result
-------------------------

A free of a local index with ``s[9:8]`` = 3 is dropped as a bad slot. A free of
a slot whose owned bit is 0 is dropped as a double free. A legal free clears the
owned bit, issues the descriptor read at the slot's place and pushes the slot
onto the free list after the read is issued, so that a reallocation can never
overwrite the descriptor before it is read. Every free, legal or not, leaves as
a result after the same fixed latency, and results leave in free order.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cycles from ``free_valid`` to ``result_valid`` (bounded in section 7)
     - open

.. TODO: figure from RTL

7 Free Path and Release
=======================

A free is registered at the east edge and enters its lane's two-entry skid
buffer, whose registered ``free*_ready`` falls when the buffer holds one entry.
The router takes the bank from ``slot[11:10]`` and the local slot from
``slot[9:0]`` and sends at most one free per bank per cycle. When the two lanes'
next frees name one bank in one cycle, ``free0`` goes first and ``free1`` waits
one cycle.

Each lane has a release FIFO of 8 records. A free leaves the skid buffer only
while its lane's FIFO has more free places than the lane has frees in flight,
so a result never finds its FIFO full. With ``rel*_ready`` held at 1 the FIFO
holds at most one record, and at one free per cycle a loop of L cycles from the
skid buffer to the FIFO keeps L - 1 frees in flight. The lane keeps its full
rate only while 8 - 1 > L - 1, so L is at most 7 cycles. The bank latency of
section 6.6 and the top's stages around it must fit these 7 cycles, which
leaves the bank 5 cycles if the router register and the capture of the result
take one cycle each.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Credit loop L, skid buffer output to release FIFO (cycles)
     - open

.. TODO: figure from RTL

For a legal free, the top decrements the in-use count of the descriptor's
class, increments ``pool_free``, formats the release record from the
descriptor's source and sequence number and the global slot, and pushes it
into the lane's FIFO. An illegal free returns its credit, increments its
counter and sets its interrupt status bit. Every bank has the same fixed
latency and each lane sends its frees in order and at most one per cycle, so
results reach each lane's FIFO in free order without reordering logic. The
release output registers drive ``rel*_valid`` and ``rel*_record`` and hold them
until the host takes the record. The free and release buses of the four banks
converge on the band east of the keep-out.

8 Register Block, AXI4-Lite and Interrupts
==========================================

The register block keeps its configuration and counters in the ``clk`` domain.
Only the AXI4-Lite handshake and its holding registers (address, write data and
strobes, read data) run on ``axi_clk``. The slave handles one write and one
read at a time, and a read and a write that reach the register file in one
cycle are applied write first. The register map is given in the Ceyhan-RBM
Interface Specification, section 6.

The block computes and registers the values in force (Ceyhan-RBM Interface
Specification, section 5.1) and drives them to the admission logic and the
banks. ``axi_bvalid`` of a write to a quota or watermark rises only after the
new value in force has reached the decide stage and the bank flags, so a
request accepted after the response is seen is decided with it. The counters
take their events from registered event outputs of the admission logic (0 to 2
per cycle and counter), from the bank results and from the banks' ECC pulses.
``irq`` is the registered OR of the ``IRQ_STATUS`` bits that ``IRQ_ENABLE``
enables.

9 Memories
==========

All 24 memories are ``fakeram_256x64`` (16.72 x 42.0 um, single port, pins on
the left edge in M4). The Liberty is typical-only, with 218 ps clock to output,
so sign-off derates it by 10% and every figure that rests on it is an estimate.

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
     - word pointer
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

A free-list word has this layout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 9:0
     - entry 0 (local slot index)
   * - 19:10
     - entry 1
   * - 29:20
     - entry 2
   * - 39:30
     - entry 3
   * - 46:40
     - check bits of the (47,40) SEC-DED code over bits 39:0
   * - 63:47
     - written 0, not checked

A descriptor word is the request header as received, in the layout of the
Ceyhan-RBM Interface Specification, section 3.1. A retry word holds the oldest
NACKed sequence number (26 bits), the NACK count (12), the traffic class (3)
and the next source in NACK order (10), 51 bits in all. The remaining bits are
written 0. The bit positions of the retry word are set by the RTL.

.. TODO: figure from RTL

10 Reset and Initialisation
===========================

A core reset alone returns every slot to the free lists and clears the
NACK-pending vector, the NACK-order list, the retry grant table, the
reservations, the counters and the configuration registers. Grants, release
records and retry grants in flight are lost. The macros keep their contents,
which are never read before they are written again. The AXI domain accepts no
address while the core domain is in reset, and a transaction that it had
already accepted completes with SLVERR and has no effect.

An AXI reset alone returns the AXI handshake logic to idle and drops any pending
response. The core domain and the register file keep their state, and request,
free, release and retry traffic continues.

The core reset sequence follows from the registered copies of ``rst_n``. Edge e
is the first ``clk`` edge that samples ``rst_n`` low, and edge r is the first
that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Event
   * - e
     - ``req*_ready`` and ``free*_ready`` cleared, ``rst_q`` low
   * - e + 1
     - top logic cleared, valid outputs low, ``bank_rst_n`` low
   * - e + 2
     - bank logic cleared, ``init_done`` low
   * - r
     - ``rst_q`` high, top logic and AXI address acceptance released
   * - r + 1
     - ``bank_rst_n`` high, each bank starts to rebuild its free list
   * - after the rebuild
     - ``init_done`` high in all banks, ``pool_free`` loaded with 3,072,
       ``STATUS`` bit 0 set, ``req*_ready`` and ``free*_ready`` raised

Each bank rebuilds its free list with slots 0 to 767 in any order, which takes
at least 189 cycles at one macro word per cycle. The time seen at the ports is
given in the Ceyhan-RBM Interface Specification, section 8.1. After scan shift
the block is used only after a reset of both domains.

11 Clocking and Clock Gating
============================

The top clock tree drives the four bank clock pins, the top flip-flops and the
four top macros. The banks' clock latency, taken from their timing models, is
balanced against the top registers of the two single-cycle crossings (steer to
pop and flags to steer). The ``axi_clk`` tree is balanced to ``clk`` at the
crossing registers.

Clock gates are ``ICGx1_ASAP7_75t_R`` inside the wrapper ``rbm_clock_gate``, and
the ``test_enable`` of every instance is ``scan_en``, so the gates are open in
shift. They are used on wide register groups: owned bitmap words, place table
words, NACK-pending words and configuration registers.

Every port is registered at the block edge. Each input goes straight into a
flip-flop and each output comes straight from one (``clk``, ``axi_clk`` and the
scan ports excepted), and the port registers are placed within a few microns of
their pins.

12 Floorplan
============

12.1 Outline
------------

The outline is a 1.6:1 rectangle, wide side horizontal, whose size follows from
45% partition utilization. Utilization is measured on the routed layout as
standard cells, taps and macros over the partition's core area. The figures
here are the first estimate from about 5,400 um2 of cells and macros per bank,
and the outline fixed at RTL freeze is sized from the routed cell area of the
first full pass.

* Bank: 87.6 x 137.2 = 12,018.7 um2, and 0.45 x 12,018.7 = 5,408 um2 of cells,
  taps and macros. The five macros take 5 x 16.72 x 42.0 = 3,511 um2.
* Width: four banks and three 6 um channels take 4 x 87.6 + 3 x 6 = 368.4 um,
  which fits W = 368.64 um with 0.12 um at each end.
* Height: H = W / 1.6 = 230.4 um.
* Strip: 0.15H = 34.56 um = 4 x 8.64 um. 8.64 um is the least common multiple of
  the M4 pitch (0.048 um, 180 tracks), the M6 pitch (0.064 um, 135 tracks) and
  the row (0.27 um, 32 rows). H must therefore be a multiple of
  8.64 / 0.15 = 57.6 um, and 230.4 = 4 x 57.6. The next allowed height is
  288 um.

The floorplan script snaps bank sizes and positions to the row and track grids,
which moves these figures by less than one row.

12.2 Bank Row and Top Band
--------------------------

The four banks stand in one row along the north edge, ``u_bank0`` at the west,
with 6 um plain channels between them. Their positions are given in this table
(chip coordinates from the base outline's south-west corner, in um).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Instance
     - x
     - y
   * - ``u_bank0``
     - 0.12 to 87.72
     - 93.2 to 230.4
   * - ``u_bank1``
     - 93.72 to 181.32
     - 93.2 to 230.4
   * - ``u_bank2``
     - 187.32 to 274.92
     - 93.2 to 230.4
   * - ``u_bank3``
     - 280.92 to 368.52
     - 93.2 to 230.4

The top logic fills the band south of the row, 230.4 - 137.2 = 93.2 um high.
Top logic and the four top macros are kept above the line y = 0.15H = 34.56 um,
so the revised outline removes no top cell. The usable band is
368.64 x (93.2 - 34.56) = 21,617 um2, less 576 um2 for the keep-out. The top's
15,000 cells (about 1,500 um2) and four macros (2,809 um2) fill about 20% of
it, so the top is not limited by area. A 42.0 um macro fits the 58.64 um band.

The band is ordered by data flow from west to east: request input and admission
with the NACK-pending vector, then the retry macros and the decide stage beside
the keep-out, then free routing and release merge, then the release output
registers at the east edge. The descriptor and release buses cross the band on
M5 to M7 around the keep-out.

12.3 Keep-Out
-------------

The chip's thermal and process monitor needs a keep-out of 24 x 24 um, with
placement and M1 to M4 blocked. Its centre lies 35% of the width from the west
edge and 30% of the height from the south edge, fixed in chip coordinates.

* Centre: 0.35 x 368.64 = 129.02 um, 0.30 x 230.4 = 69.12 um.
* Box: x 117.02 to 141.02 um, y 57.12 to 81.12 um, inside the band and below
  ``u_bank1``.
* Margin: the band's top edge must lie at least 12 um above the keep-out's top
  edge. It lies 93.2 - 81.12 = 12.08 um above it.

12.4 Inside a Bank
------------------

The four descriptor macros stand in two columns of two along the bank's west
and east edges, with their pin edges facing the bank's centre (the west column
mirrored). Each column is 2 x 42.0 = 84.0 um tall, and the centre gap is
87.6 - 2 x 16.72 = 54.16 um wide. The free-list macro stands at the north end
of the gap. The pop, push, owned bitmap and place table logic fills the gap
from the south pin edge upward. Macros are placed in R0 or MY only, because a
turn would leave their M4 pins on a horizontal edge. The same macro script
serves both outlines, and the column of 84.0 um also fits the revised bank's
125 um.

12.5 Pins
---------

The pin windows are given in this table (chip coordinates of the base outline,
in um). West and east pins use the horizontal layers M4 and M6, and north and
south pins the vertical layers M3, M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 22 26

   * - Edge
     - Interfaces
     - Pins
     - Window
     - Layers
   * - West
     - ``req0_``, ``req1_``, ``gnt0_``, ``gnt1_``
     - 214
     - y 38.56 to 93.2
     - M4, M6
   * - East
     - ``free0_``, ``free1_``, ``rel0_``, ``rel1_``
     - 128
     - y 38.56 to 93.2
     - M4, M6
   * - North
     - ``retry_``
     - 50
     - x 87.72 to 93.72
     - M3, M5, M7
   * - North
     - ``axi_``
     - 108
     - x 181.32 to 187.32
     - M3, M5, M7
   * - South
     - ``clk``, ``rst_n``, ``scan_``, ``irq``
     - 36
     - x 147.46 to 221.18
     - M3, M5

West and east pins lie between 0.15H + 4 = 38.56 um and the band's top edge,
because they keep their coordinates in the revised outline. The west window of
54.64 um holds 1,138 M4 and 853 M6 tracks, and a pin on every eighth track of
each gives 142 + 106 = 248 places for 214 pins. North pins reach the band only
by running straight south, in the channels between ``u_bank0`` and ``u_bank1``
(retry lane, beside the retry macros) and between ``u_bank1`` and ``u_bank2``
(AXI4-Lite, beside the register block), or over a bank on M7. A 6 um channel
holds 166 M3, 125 M5 and 93 M7 tracks, and a pin on every third track gives
55 + 41 + 31 = 127 places. South pins lie in the middle fifth of the edge
(0.4W to 0.6W), and they may move with the south edge.

The bank's 188 pins lie on its south edge, on M3 and M5, from bank x 51.84 to
86.4 um. The east half of the edge starts at bank x 43.8 um, which in
``u_bank1`` is chip x 137.52 um, 3.5 um west of the keep-out's east edge. The
window therefore starts further east, at chip x 93.72 + 51.84 = 145.56 um in
``u_bank1``, which clears the keep-out by 4.54 um. Its 34.56 um hold 960 M3 and
720 M5 tracks, and every sixth track gives 160 + 120 = 280 places.

12.6 Revised Outline
--------------------

The revised outline gives up the south strip of 0.15H = 34.56 um, and everything
else keeps its chip coordinates. The revised die is 368.64 x 195.84 um, drawn
from its own origin, and the chip places it 34.56 um north of the base origin.
The netlists change only by placement repair.

* Banks: sized for 53% from the base bank's routed cell and tap area. The
  first estimate is 87.6 x 125 = 10,950 um2, which holds
  0.53 x 10,950 = 5,804 um2, 7% above the base estimate of 5,408 um2. The banks
  move north against the north edge, at revised y 70.84 to 195.84 um, and the
  channels stay 6 um wide.
* Band: revised y 0 to 70.84 um, which is wider than the base band's usable
  58.64 um.
* Keep-out: revised y 22.56 to 46.56 um, so it lies 22.56 um from the new south
  edge. The band's top edge clears it by 70.84 - 46.56 = 24.28 um.
* Pins: the west and east windows lie at revised y 4.0 to 58.64 um. The shift of
  34.56 um is 720 M4 pitches, 540 M6 pitches and 128 rows, so the pins stay on
  the revised die's tracks. North pins keep their coordinates, and south and
  bank pins may move.

A project script compares the north, east and west pin coordinates in chip
coordinates with the base and checks that the keep-out is clear of cells and
of M1 to M4 shapes.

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
power of the bank's own sign-off run, which is to be shown in the first full
pass.

14 Scan
=======

Scan flip-flops are swapped in (``SDFHx*``) by the project's scripts after the
floorplan and stitched by location after global placement. Chains do not mix
clock domains. The chains and their ports are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Chain
     - Port bits
     - Contents
   * - bank i, two chains (i = 0 to 3)
     - ``[2i+1:2i]``
     - bank flip-flops, wired straight to the bank's ``scan_in[1:0]`` and
       ``scan_out[1:0]``
   * - top ``axi_clk``
     - ``[8]``
     - every ``axi_clk`` flip-flop
   * - top ``clk``, seven chains
     - ``[15:9]``
     - top ``clk`` flip-flops, at most 1,000 per chain

The seven top ``clk`` chains hold up to 7,000 flip-flops. In the RTL the top's
``scan_out[15:8]`` are tied to 0 and ``scan_in[15:8]`` are unread, and the
bank's two chains likewise. Shift runs at 100 MHz on both clocks with
``scan_en`` at 1, and the clock gates are held open by their test enable. The
chain lengths are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Chain
     - Flip-flops
   * - each bank chain
     - open
   * - top ``axi_clk`` chain
     - open
   * - longest top ``clk`` chain
     - open

.. TODO: figure from RTL

15 Model Checking
=================

The NACK, retry grant and retried request protocol is the block's ordering and
replay rule, so it is model-checked in Murphi before the retry engine RTL is
written. ``make model`` runs both models outside CI with Rumur (C compiled with
``-O2 -mcx16``), and idle fields are undefined to keep the state count down.

* The message model has the sources, the block and the host exchanging
  requests, grants, NACKs, retry grants, frees and release records. A message
  that a state does not expect is an error.
* The pipeline model steps lookup, decide, the retry grant table and the list
  update pipeline cycle by cycle, with all their tables and only the stalls and
  bypasses of sections 4 and 5.

Both are built at the smallest size at which requests collide: two sources,
both lanes, one class at its quota and a retry grant table short enough to
fill. A model that runs past five minutes is cut down, and this section then
says what it leaves out.
They check ownership (no slot held twice), data (a grant carries its request's
sequence number and a retry grant the oldest NACKed one), order (retry grants
in NACK order, grants in request order per lane) and deadlock (every listed
source is admitted once slots return). Every counterexample becomes a directed
test. The models have not been run yet, and their state counts, run times and
findings are added with their results.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - States
     - Run time
     - Result
   * - message
     - open
     - open
     - open
   * - pipeline
     - open
     - open
     - open

.. TODO: figure from RTL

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
     - decide at the band's centre, both ends in flip-flops, flat timing across
       the hierarchy
   * - Lookup reads state that decide writes a cycle later
     - forwarding from the previous decide cycle and from lane 0 to lane 1,
       covered by the pipeline model and directed tests
   * - Pop and push on one head in one cycle
     - bypass through the head registers, a directed test
   * - Descriptor and release buses converge beside the keep-out
     - buses on M5 to M7 around the keep-out, release merge east of it
   * - NACK storms load the retry macro ports
     - write queue with forwarding and early ``req*_ready`` back-pressure
   * - The release credit loop must stay within 7 cycles
     - bank free latency and top stages sized together (section 7)
   * - Routed area above the 5,408 um2 per bank of the first estimate
     - the next allowed height is 288 um (section 12.1), so the outline is
       re-derived from the first full pass
   * - Typical-only SRAM timing
     - 10% derate, figures marked as estimates
