==================================
Ceyhan-RBM Interface Specification
==================================

1 Design
========

Ceyhan-RBM reserves receive buffer slots for one port of an 800 Gb/s NIC. It is
seen through two request lanes and two grant lanes on the west edge, two free
lanes and two release lanes on the east edge, a retry lane and an AXI4-Lite
register slave on the north edge, and the clock, reset, scan and interrupt pins
on the south edge. The pool holds 3,072 slots in four banks of
``SLOTS_PER_BANK`` = 768 slots. This document gives everything that can be
observed at the ports and registers. The structure behind it is given in the
Ceyhan-RBM Specification.

2 Ports
=======

2.1 Conventions
---------------

Each output comes straight from a flip-flop, and ``req*_valid`` and
``req*_header`` go straight into flip-flops, with no logic between pin and
flip-flop except the tools' buffers. Every other input first passes through the
logic of its handshake or reset: ``free*_valid`` and ``free*_slot`` (skid
buffer push and multiplexer), ``rel*_ready``, ``retry_ready``, the AXI4-Lite
valids, readies, addresses, data and strobes, ``rst_n`` and ``axi_aresetn``.
``clk``, ``axi_clk`` and the scan ports are outside these rules. The budget of
a port is the external share of the period, applied as input delay and output
delay to every signal of the interface, with a minimum of 0 ps. Core ports are
timed against ``clk`` (1,176 ps) and AXI ports against ``axi_clk`` (2,352 ps).
Every input is driven by a ``BUFx2_ASAP7_75t_R``, and every output drives 10
fF. The module header lists the ports in the order of the tables below, and
there are no other ports.

2.2 Clock and Reset
-------------------

The core clock and reset enter on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - south
     - clock, 1,176 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - 590 ps, active low, synchronous to ``clk``

2.3 Request Lanes
-----------------

The request lanes come from the receive pipeline on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - west
     - 530 ps
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - west
     - 530 ps
   * - ``req0_header``, ``req1_header``
     - in
     - 64
     - west
     - 530 ps

2.4 Grant Lanes
---------------

The grant lanes return to the receive pipeline on the west edge and have no
``ready``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``gnt0_valid``, ``gnt1_valid``
     - out
     - 1
     - west
     - 590 ps
   * - ``gnt0_data``, ``gnt1_data``
     - out
     - 40
     - west
     - 590 ps

2.5 Free Lanes
--------------

The free lanes come from the host completion engine on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``free0_valid``, ``free1_valid``
     - in
     - 1
     - east
     - 650 ps
   * - ``free0_ready``, ``free1_ready``
     - out
     - 1
     - east
     - 650 ps
   * - ``free0_slot``, ``free1_slot``
     - in
     - 12
     - east
     - 650 ps

2.6 Release Lanes
-----------------

The release lanes return to the host completion engine on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``rel0_valid``, ``rel1_valid``
     - out
     - 1
     - east
     - 470 ps
   * - ``rel0_ready``, ``rel1_ready``
     - in
     - 1
     - east
     - 470 ps
   * - ``rel0_record``, ``rel1_record``
     - out
     - 48
     - east
     - 470 ps

2.7 Retry Lane
--------------

The retry lane leaves on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``retry_valid``
     - out
     - 1
     - north
     - 530 ps
   * - ``retry_ready``
     - in
     - 1
     - north
     - 530 ps
   * - ``retry_data``
     - out
     - 48
     - north
     - 530 ps

2.8 AXI4-Lite
-------------

The AXI4-Lite slave is on the north edge with its own clock and reset. It has
no ``AWPROT`` or ``ARPROT``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``axi_clk``
     - in
     - 1
     - north
     - clock, 2,352 ps, divided by 2 from ``clk``
   * - ``axi_aresetn``
     - in
     - 1
     - north
     - 1,180 ps, active low, synchronous to ``axi_clk``
   * - ``axi_awvalid``
     - in
     - 1
     - north
     - 1,180 ps
   * - ``axi_awready``
     - out
     - 1
     - north
     - 1,180 ps
   * - ``axi_awaddr``
     - in
     - 12
     - north
     - 1,180 ps
   * - ``axi_wvalid``
     - in
     - 1
     - north
     - 1,180 ps
   * - ``axi_wready``
     - out
     - 1
     - north
     - 1,180 ps
   * - ``axi_wdata``
     - in
     - 32
     - north
     - 1,180 ps
   * - ``axi_wstrb``
     - in
     - 4
     - north
     - 1,180 ps
   * - ``axi_bvalid``
     - out
     - 1
     - north
     - 1,180 ps
   * - ``axi_bready``
     - in
     - 1
     - north
     - 1,180 ps
   * - ``axi_bresp``
     - out
     - 2
     - north
     - 1,180 ps
   * - ``axi_arvalid``
     - in
     - 1
     - north
     - 1,180 ps
   * - ``axi_arready``
     - out
     - 1
     - north
     - 1,180 ps
   * - ``axi_araddr``
     - in
     - 12
     - north
     - 1,180 ps
   * - ``axi_rvalid``
     - out
     - 1
     - north
     - 1,180 ps
   * - ``axi_rready``
     - in
     - 1
     - north
     - 1,180 ps
   * - ``axi_rdata``
     - out
     - 32
     - north
     - 1,180 ps
   * - ``axi_rresp``
     - out
     - 2
     - north
     - 1,180 ps

2.9 Scan and Interrupt
----------------------

Scan and the interrupt are on the south edge. In ``func`` mode ``scan_en`` is
held at 0 and the scan ports carry no data.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``scan_en``
     - in
     - 1
     - south
     - 4.0 ns in ``shift``
   * - ``scan_in``
     - in
     - 16
     - south
     - 4.0 ns in ``shift``
   * - ``scan_out``
     - out
     - 16
     - south
     - 4.0 ns in ``shift``
   * - ``irq``
     - out
     - 1
     - south
     - 590 ps

``scan_in[2i+1:2i]`` and ``scan_out[2i+1:2i]`` are the two chains of bank i
(i = 0 to 3), bit 8 is the top's ``axi_clk`` chain, and bits 15 to 9 are the
top's seven ``clk`` chains. Shift runs with both clocks at 10 ns and
``scan_en`` at 1.

3 Field Layouts
===============

Bit 0 is the least significant bit of every field.

3.1 Request Header
------------------

The 64-bit request header on ``req*_header`` has these fields.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Field
     - Bits
     - Width
     - Use
   * - source
     - 9:0
     - 10
     - NACK-pending bit, retry match, release record
   * - sequence number
     - 35:10
     - 26
     - retry match, grant, release record
   * - traffic class
     - 38:36
     - 3
     - quota and in-use count
   * - length
     - 52:39
     - 14
     - stored with the descriptor only
   * - receive queue
     - 63:53
     - 11
     - stored with the descriptor only

3.2 Grant Word
--------------

The 40-bit grant word on ``gnt*_data`` has these fields.

.. list-table::
   :header-rows: 1
   :widths: 25 15 10 50

   * - Field
     - Bits
     - Width
     - Meaning
   * - status
     - 1:0
     - 2
     - 2'b01 granted, 2'b10 NACKed (2'b00 and 2'b11 are never sent)
   * - slot
     - 13:2
     - 12
     - the global slot index when granted, {9'b0, reason} when NACKed
   * - sequence number
     - 39:14
     - 26
     - the request's own sequence number

3.3 NACK Reasons
----------------

A NACK carries one of four reasons in bits 2:0 of the slot field
(``gnt*_data[4:2]``), and each reason has its own counter. Reasons 0, 5, 6 and
7 are never sent.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Reason
     - Name
     - Cause (section 5.2)
   * - 1
     - source flagged
     - NACK pending and the request is not the source's retried request
   * - 2
     - class quota
     - class in use plus class reservations has reached the quota
   * - 3
     - pool watermark
     - pool count less reservations does not exceed the pool watermark
   * - 4
     - no eligible bank
     - no bank with room was left for the request

3.4 Slot Index
--------------

A global slot index has 12 bits. Bits 11:10 name the bank and bits 9:0 the
local slot s, which exists for s = 0 to 767. A local index of 768 to 1,023
(``s[9:8]`` = 3) names no slot, in any bank, and a free of one is a bad slot.

3.5 Release Record
------------------

The 48-bit release record on ``rel*_record`` has these fields.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Field
     - Bits
     - Width
     - Source
   * - slot
     - 11:0
     - 12
     - the freed global slot index
   * - source
     - 21:12
     - 10
     - the descriptor (the granted request's header)
   * - sequence number
     - 47:22
     - 26
     - the descriptor

3.6 Retry Grant
---------------

The 48-bit retry grant on ``retry_data`` has these fields.

.. list-table::
   :header-rows: 1
   :widths: 35 20 15 30

   * - Field
     - Bits
     - Width
     - Note
   * - source
     - 9:0
     - 10
     -
   * - oldest NACKed sequence number
     - 35:10
     - 26
     - the sequence number to resend
   * - NACK count
     - 47:36
     - 12
     - saturates at 4,095

4 Handshakes and Latency
========================

4.1 Valid and Ready
-------------------

A transfer happens at a rising edge of ``clk`` at which ``valid`` and ``ready``
are both 1. Every ``ready`` and every output ``valid`` comes from a flip-flop. A
sender may raise ``valid`` at any time and must hold ``valid`` and its data
until the transfer. The block holds ``rel*_valid``, ``rel*_record``,
``retry_valid`` and ``retry_data`` until they are taken. A request or free is
accepted when it transfers.

4.2 Requests and Grants
-----------------------

Every accepted request receives exactly one grant word, granted or NACKed, on
the grant lane of the request lane that carried it, in request order on that
lane. A request accepted at edge n drives ``gnt*_valid`` to 1 in the cycle after
edge n + 5, so the receiver samples its grant at edge n + 6. The latency is the
same for granted and NACKed requests, and grants cannot be stalled. The
testbench asserts the latency bound of the Ceyhan-RBM Specification, section
2.4, for every request.

The block never stalls a request after accepting it. ``req0_ready`` and
``req1_ready`` always have the same value. They are 0 during a core reset and
the free list rebuild that follows it (section 8.1), and they may also fall for
back-pressure from the retry list updates, mostly in NACK storms (Ceyhan-RBM
Specification, section 5.2). The testbench must not assume that ``req*_ready``
is 1, except under the workload of section 4.5.

4.3 Frees and Release Records
-----------------------------

Each free lane has a two-entry skid buffer. Its registered ``free*_ready``
falls at the edge at which the buffer's second entry fills and rises at the
edge at which it empties. A free leaves the buffer only with a credit of its
lane, and a lane has one credit per place of its release store (8). When both
lanes' next frees name one bank, ``free0`` goes first and ``free1`` goes in the
next cycle with priority in that cycle, so under a run of frees to one bank the
lanes alternate and neither waits twice.

A legal free (a slot that is owned) makes exactly one release record on the
release lane of the free lane that carried it, in free order on that lane. A
double free (a slot that is not owned) or a bad slot (section 3.4) is dropped.
It makes no release record, its counter increments and its interrupt status
bit is set.

A legal free accepted at edge n that leaves its skid buffer at once and finds
its lane's store empty drives ``rel*_valid`` to 1 from edge n + 8, so its
record transfers at edge n + 9 at the earliest. A free that waits in the skid
buffer (a bank shared with the other lane, or no credit) or behind stored
records is later by that wait. With ``rel*_ready`` held at 0, a lane takes 11
legal frees whose records the host has not taken (8 in the store, 1 in the
output register and 2 in the skid buffer) before ``free*_ready`` falls. Dropped
frees return their credit and are not counted in the 11.

4.4 Retry Grants
----------------

The retry lane is valid/ready. A retry grant is raised when the conditions of
section 5.3 hold and stays until the host takes it. Retry grants have no fixed
latency and leave at most one per 3 cycles, so the testbench checks their order
and content rather than their cycle.

The order of a NACK on ``gnt*`` and the retry grant that answers it is free,
and a source must accept either order. A source accepts a retry grant for a sequence number that it has
outstanding and may resend at once. A stale retry grant (section 5.4) is
dropped by its source.

4.5 Sustained Rate
------------------

The block sustains two admissions and two frees per cycle while the two frees
of each cycle name different banks, ``rel*_ready`` and ``retry_ready`` are held
at 1 and no NACK storm is under way. Under that workload ``req*_ready`` and
``free*_ready`` stay at 1. The workload run reports
``FIGURE admissions_per_cycle``, ``FIGURE frees_per_cycle`` and
``FIGURE grant_latency_max_cycles``.

4.6 AXI4-Lite Transactions
--------------------------

The slave holds at most one write and one read. ``AW`` and ``W`` may arrive in
either order or together, and ``axi_awready``, ``axi_wready`` and
``axi_arready`` stay 0 while their channel holds an access, and are 1 from the
``axi_clk`` edge of its response handshake (``axi_awready`` and ``axi_arready``
only while the core domain is up). ``B`` is sent after the register is written
and ``R`` after it is read, with no fixed latency. When a write and a read are
both waiting, the write is made first, so the read returns the written value.
The response is OKAY (2'b00) except for an access cut by a core reset, which
gets SLVERR (2'b10, section 8.1). Addresses are byte addresses of 32-bit words.
``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, ``axi_wdata[31:16]`` and
``axi_wstrb[3:2]`` are ignored, because no writable register field lies above
bit 15.

5 Admission and Retry
=====================

5.1 Values in Force
-------------------

The admission rules use these values in force, which the block derives from
the registers of section 6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Rule
   * - bank watermark
     - ``bank_wm = min(max(BANK_WM, 8), 1021)``
   * - pool watermark
     - ``pool_wm = max(POOL_WM, 4 * bank_wm + 8)``
   * - class quota
     - ``quota[c] = max(QUOTA[c], 1)``
   * - retry timeout
     - ``T = max(RETRY_TIMEOUT, 1)``

At the reset values the pool watermark in force is max(64, 4 x 16 + 8) = 72.
``pool_free`` is the pool count (register ``POOL_FREE``), ``in_use[c]`` the
slots held by class c (``IN_USE[c]``), ``reserved_total`` the slots reserved for
retry grants (``RESERVED``) and ``reserved_class[c]`` the share of class c.

5.2 Decision Order
------------------

The two requests of a cycle are decided as if in sequence, lane 0 first, and
each sees every decision of the cycles before. A request is a retried request
when its source and sequence number equal an outstanding retry grant that has
not been used or freed. Each request is decided by the first rule that
applies.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Condition
     - Outcome
   * - 1
     - retried request, a bank with ``avail`` left
     - admitted: the grant's reservation and class reservation consumed,
       ``in_use`` of the grant's class + 1, source unflagged, grant freed
   * - 2
     - retried request, no bank left
     - NACK reason 4, the grant expires with the count unchanged
       (section 5.4)
   * - 3
     - source flagged
     - NACK reason 1, source's NACK count + 1 (saturating)
   * - 4
     - ``in_use[c] + reserved_class[c] >= quota[c]``
     - NACK reason 2
   * - 5
     - ``pool_free - reserved_total <= pool_wm``
     - NACK reason 3
   * - 6
     - no bank above its watermark left
     - NACK reason 4
   * - 7
     - otherwise
     - admitted, ``in_use[c]`` + 1

Every admission decrements ``pool_free``. A NACK of reason 2, 3 or 4 of an
unflagged source flags it and appends it to the NACK-order list with its
sequence number, its class and a count of 1. A retry grant issued in the cycle
of a decision, or in the cycle before, counts against the pool and its class
as if already reserved, so when a retry grant and an ordinary request compete
for the last slot above the watermark or quota, the retry grant wins. Retried
requests choose banks before ordinary ones, and two requests of one cycle never
get the same bank. A request accepted at edge n is steered on each bank's free
count as it stood after edge n. A legal free is back in its bank's count from
edge l + 4, where l is the edge at which it leaves its skid buffer (n + 1 for a
free accepted at edge n that leaves at once). Which bank and which slot serve a
grant is otherwise free.

A legal free counts in ``pool_free`` and ``in_use[c]`` for requests accepted
from edge C on, where C is the edge that captures its bank result: n + 7 for a
free accepted at edge n that leaves its skid buffer at once, and later by any
wait (section 4.3). A grant that expires at edge E releases its reservation and
class place for requests accepted from edge E - 1 on.

A retried request is charged to the class of its retry grant, which is the
class of the request that listed the source, whatever class its header carries.
The release record has no class field, so the class charged is seen only in
``IN_USE[c]``.

5.3 NACK-Order List and Retry Grants
------------------------------------

Flagged sources are kept in the NACK-order list in the order of their first
NACK, each at most once. The appends of one cycle are ordered expiry first,
then lane 0, then lane 1, and the re-listing of a retried request without a
bank is its lane's append. In every cycle in which all these conditions hold,
the list head leaves as a retry grant:

* the list is not empty,
* fewer than 16 retry grants are outstanding,
* the retry output holds no grant,
* ``pool_free - reserved_total > pool_wm``, and
* the head's class has room, ``in_use[c] + reserved_class[c] < quota[c]``.

The issue reserves one slot and one place of the head's class. The retry grant
carries the source, its oldest NACKed sequence number and its NACK count as it
stood at the start of the issue cycle. A reason 1 NACK decided in the issue
cycle is not in it, so the count may be one lower than the NACK words that the
source receives up to two cycles after ``retry_valid`` rises. A retry grant
whose ``retry_valid`` rises after edge X is issued on the pool and class room
that a request accepted at edge X - 3 sees. It counts against the pool and its
class for requests accepted from edge X - 3 on, and its count includes the
reason 1 NACKs of requests accepted up to edge X - 4. Only the head is
issued. A head whose class has no room holds back every later source, of any
class, until its own class frees a slot.

Retry grants are issued only while the pool watermark in force is below the
pool size of 3,072, that is while ``POOL_WM`` is at most 3,071 and ``BANK_WM``
at most 765. Larger values are legal. Every ordinary request is then NACKed,
with reason 1 or 2 where steps 3 and 4 apply and reason 3 otherwise. No retry
grant is issued, and lowering the value releases the list in NACK order.

5.4 Retried Requests and Expiry
-------------------------------

A retry grant becomes outstanding when it is issued and stays so until its
retried request is admitted or it expires. A retried request accepted at edge X
- 1 or later matches it, whether or not the host has taken it, where
``retry_valid`` rises after edge X (section 5.3). The timer of a grant taken at
edge t runs from that edge, and the grant expires at edge t + T + 1, or later
when other grants expire close to it, by at most 5 cycles for each other grant
that expires, or is matched while due, from edge t + T - 3 until its own
expiry. Grants that fall due together expire in any order. A grant also expires
when its retried request finds no bank (step 2). On expiry the reservation and
the class place are released, and the source stays flagged and returns to the
list tail with its oldest sequence number and its count. NACKs of reason 1
received while the grant was outstanding are included in that count, and the
reason 4 NACK of step 2 is not.

Matching and expiry are resolved in the same stage, and a grant that is matched
in its expiry cycle does not expire. A retried request accepted at edge n is
matched if n + 2 <= t + T + 1. One accepted later is matched only while the
expiry is delayed, and it otherwise finds its source flagged and is NACKed with
reason 1. A second copy of a retried request finds the grant used and is
decided as an ordinary request if the first was admitted, or as a request of a
flagged source otherwise.

A grant whose retried request is admitted before the host takes it stays in
the retry output and leaves later. It then names a sequence number that its
source has neither outstanding nor NACKed, and such a grant is stale. The
source drops a stale grant, and the block starts no timer for it, because its
reservation has already been returned.

5.5 Invariants
--------------

These relations hold at every ``clk`` edge once the free list rebuild has
ended, and the testbench may check them through the registers when traffic is
idle.

* ``POOL_FREE`` + the sum of ``IN_USE[0]`` to ``IN_USE[7]`` = the pool size.
* Accepted requests = ``CNT_GRANT`` + ``CNT_RETRY_ADMIT`` + the four
  ``CNT_NACK_*`` counters, once their grants have left.
* Accepted frees = ``CNT_FREE`` + ``CNT_DOUBLE_FREE`` + ``CNT_BAD_SLOT``, and
  ``CNT_RELEASE`` = ``CNT_FREE``, once the release lanes are empty.
* ``RESERVED`` equals the retry grants outstanding (``STATUS`` bits 15:8).
* ``in_use[c] + reserved_class[c]`` does not exceed ``quota[c]`` unless the
  quota is written below it.

Near the pool watermark, whether an ordinary request is admitted depends on the
edge at which a retry grant is issued, which section 5.3 gives.

6 Registers
===========

6.1 Register Map
----------------

The registers are 32-bit words at 12-bit byte addresses. Bits above a field's
width read 0 and are ignored on write. A read of any other address returns 0,
a write to it is ignored, and both get OKAY. A write to a read-only register is
ignored. ``axi_wstrb[1:0]`` is honoured per byte for RW and RW1C registers, and
a write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` acts only with ``axi_wstrb[0]`` set.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x5242_4D01
     - block identity
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 free list rebuilt in all banks, bits 15:8 retry grants
       outstanding, bits 27:16 NACK-order list length
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - interrupt status (section 7)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - interrupt enable, same bits
   * - 0x010
     - ``POOL_WM``
     - RW
     - 64
     - pool watermark, 12 bits
   * - 0x014
     - ``BANK_WM``
     - RW
     - 16
     - bank watermark, 10 bits
   * - 0x018
     - ``RETRY_TIMEOUT``
     - RW
     - 1024
     - retry grant expiry in core cycles after ``retry_data`` is taken,
       16 bits
   * - 0x01C
     - ``POOL_FREE``
     - RO
     - 0
     - free slots, 12 bits, the pool size once the rebuild has ended
   * - 0x020 + 4c
     - ``QUOTA[c]``, c = 0 to 7
     - RW
     - 3072
     - class quota, 12 bits
   * - 0x040 + 4c
     - ``IN_USE[c]``, c = 0 to 7
     - RO
     - 0
     - slots held by class c, 12 bits
   * - 0x060
     - ``RESERVED``
     - RO
     - 0
     - bits 4:0 slots reserved for retry grants
   * - 0x080 to 0x0B4
     - counters
     - RO
     - 0
     - section 6.2

A read of ``POOL_WM``, ``BANK_WM``, ``RETRY_TIMEOUT`` or ``QUOTA[c]`` returns the
value written, not the value in force (section 5.1).

6.2 Counters
------------

The counters are 32 bits wide, wrap, are read-only and are cleared by a core
reset only. Each counts every event below, including several in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Address
     - Name
     - Event
   * - 0x080
     - ``CNT_GRANT``
     - ordinary request admitted
   * - 0x084
     - ``CNT_RETRY_ADMIT``
     - retried request admitted
   * - 0x088
     - ``CNT_NACK_FLAGGED``
     - NACK reason 1
   * - 0x08C
     - ``CNT_NACK_QUOTA``
     - NACK reason 2
   * - 0x090
     - ``CNT_NACK_POOL``
     - NACK reason 3
   * - 0x094
     - ``CNT_NACK_BANK``
     - NACK reason 4, retried requests without a bank included
   * - 0x098
     - ``CNT_RETRY_ISSUED``
     - retry grant issued
   * - 0x09C
     - ``CNT_RETRY_EXPIRED``
     - retry grant expired, by its timer or without a bank
   * - 0x0A0
     - ``CNT_FREE``
     - legal free
   * - 0x0A4
     - ``CNT_DOUBLE_FREE``
     - free of a slot that is not owned
   * - 0x0A8
     - ``CNT_BAD_SLOT``
     - free of a bad slot (section 3.4)
   * - 0x0AC
     - ``CNT_RELEASE``
     - release record taken by the host
   * - 0x0B0
     - ``CNT_ECC_CORRECTED``
     - single-bit error corrected in a free-list word, all banks
   * - 0x0B4
     - ``CNT_ECC_UNCORRECTABLE``
     - uncorrectable error detected in a free-list word, all banks

``CNT_RETRY_EXPIRED`` counts one expiry per cycle. When several fall in one
cycle, each expiry still waiting is counted one cycle later than the one before
it (section 6.3), and at most three wait: an expiry beyond them is not counted. A
free-list word is checked when it is filled back into a bank's head, so an
error in a word that stays in the macro is not counted until the word is read.
After an uncorrectable error the bank may repeat or lose a slot, or grant a
local slot of 768 or more (whose free is then a bad slot), until the next core
reset.

6.3 Register Timing
-------------------

The configuration and counters live in the ``clk`` domain. The value in force
of a write is registered one cycle after the ``clk`` edge that writes the
register, before ``axi_bvalid`` rises. A request accepted after ``axi_bvalid``
of a write to a quota or watermark has been seen is decided with the new value,
and a request accepted earlier may see either value. A timer that is already
running keeps the ``RETRY_TIMEOUT`` value it was started with.

A read returns the value held at the ``axi_clk`` edge that raises
``axi_rvalid``. The host's takes of release records and the ECC pulses reach
their counters one cycle after the event. The other events are in their
registers from the edges in this table, and an access whose ``axi_rvalid``
rises at a later edge includes the event. Edge n accepts a request, C captures
a free's bank result (section 5.2), ``retry_valid`` rises after edge X
(section 5.3), and E is an expiry edge.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Event
     - Register
     - Edge
   * - request accepted at n
     - ``POOL_FREE``, ``IN_USE`` and, for a retried admission, ``RESERVED``
     - n + 2
   * - request accepted at n
     - its decision counter, ``STATUS`` bits 27:16
     - n + 3
   * - free result captured at C
     - its counter, ``POOL_FREE``, ``IN_USE``, ``IRQ_STATUS`` bit 0 or 1
     - C + 1
   * - retry grant
     - ``RESERVED`` and ``STATUS`` bits 15:8
     - X - 1
   * - retry grant
     - ``STATUS`` bits 27:16
     - X
   * - retry grant
     - ``CNT_RETRY_ISSUED``
     - X + 1
   * - expiry at E
     - ``RESERVED`` and ``STATUS`` bits 15:8
     - E
   * - expiry at E
     - ``CNT_RETRY_EXPIRED`` (one expiry, none waiting; section 6.2),
       ``IRQ_STATUS`` bit 2, ``STATUS`` bits 27:16
     - E + 1

7 Interrupts
============

``irq`` is the registered OR of ``IRQ_STATUS & IRQ_ENABLE`` and is synchronous
to ``clk``. A status bit is set by its event and cleared by writing 1 to it. An
event in the cycle of a clearing write leaves the bit set. The sources are
given in this table.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Bit
     - Source
     - Counter
   * - 0
     - double free
     - ``CNT_DOUBLE_FREE``
   * - 1
     - bad slot
     - ``CNT_BAD_SLOT``
   * - 2
     - retry grant expired
     - ``CNT_RETRY_EXPIRED``
   * - 3
     - uncorrectable free-list word
     - ``CNT_ECC_UNCORRECTABLE``

A corrected single-bit error is counted and raises no interrupt.

8 Resets
========

8.1 Core Reset
--------------

Edge e is the first ``clk`` edge that samples ``rst_n`` low, and edge r the
first that samples it high again. Edges are counted in ``clk`` cycles, and
every other ``clk`` edge is an ``axi_clk`` edge. ``rst_n`` must be low for at
least two ``clk`` cycles. A core reset alone behaves as follows.

* ``req*_ready`` and ``free*_ready`` are 0 from edge e. A request or free can
  still transfer at edge e, and it is lost with the rest of the traffic in
  flight.
* ``gnt*_valid``, ``rel*_valid``, ``retry_valid`` and ``irq`` are 0 from edge
  e + 1. An output that was valid in the cycle after edge e may still be
  sampled or taken at edge e + 1. No grant, release record or retry grant
  leaves afterwards for traffic accepted before the reset.
* Every slot returns to the free lists. The NACK-pending flags, the NACK-order
  list, the outstanding retry grants, the reservations, the counters, the
  configuration registers, ``IRQ_STATUS`` and ``IRQ_ENABLE`` return to their
  reset values.
* ``axi_awready`` and ``axi_arready`` are 0 from the first ``axi_clk`` edge
  after edge e until the first ``axi_clk`` edge at or after edge r + 2, at
  which they rise, so an address can transfer again at the ``axi_clk`` edge
  after that. An address may
  still transfer at the first ``axi_clk`` edge after e.
* An access whose ``axi_bvalid`` or ``axi_rvalid`` rises at edge e, or at
  edge e + 1 when that is an ``axi_clk`` edge, was made by the register block
  before the reset reached it and completes with OKAY. Its read data is the
  value held at that edge (section 6.3), and its write is overwritten by the
  reset value.
* Any other access whose address is held (from the edge that accepts its
  address up to and including the edge that raises its response) at an
  ``axi_clk`` edge from e + 1 to r + 1 completes with SLVERR, with read data
  0, and has no effect. A response already on ``B`` or ``R`` keeps its value.
  Whatever the response, every register holds its reset value after the reset.
* ``STATUS`` bit 0 is 1 from edge r + 200 and ``POOL_FREE`` holds the pool size
  from edge r + 201. ``req*_ready`` and ``free*_ready`` are 1 together from edge
  r + 202, so the first request or free can transfer at edge r + 203.

8.2 AXI Reset
-------------

Edge b is the first ``axi_clk`` edge that samples ``axi_aresetn`` low, and edge
c the first that samples it high again. ``axi_aresetn`` must be low for at
least one ``axi_clk`` cycle. An AXI reset alone behaves as follows.

* ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
  ``axi_rvalid`` are 0 from edge b. An address or data transfer at edge b is
  lost with the other open accesses, and a response handshake at edge b
  completes. No later response is given for an access accepted up to edge b.
* The ready outputs are 1 from edge c (``axi_awready`` and ``axi_arready``
  only while the core domain is out of reset).
* A write that had been passed to the core domain before edge b takes effect,
  and one that had not is lost. The testbench cannot tell the two apart, so
  the outcome of a write whose data was accepted before edge b is free.
* The core domain and the register file keep their state, and request, grant,
  free, release and retry traffic continues unchanged.

8.3 First Access After a Reset
------------------------------

A request or free offered in the first cycle in which ``req*_ready`` or
``free*_ready`` is 1 after a core reset transfers at the end of that cycle and
is handled normally. An AXI access offered in the first ``axi_clk`` cycle after
edge c, or after the core reset of section 8.1, transfers when its ``ready``
rises and completes with OKAY. An AXI access during the free list rebuild is
handled normally. When both resets are asserted together, each domain behaves
as described for its own reset.

9 Requests That Meet
====================

9.1 Request Lanes
-----------------

The outcome where requests meet on one source, class, retry grant or the pool
is given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two requests of one source in one cycle
     - decided in sequence, lane 0 first. If lane 0 is NACKed with reason 2,
       3 or 4, the source is flagged and lane 1 is NACKed with reason 1, and
       the source's retry grant later carries a count of 2. If lane 0 is
       admitted, lane 1 is decided with lane 0's admission counted.
   * - Two requests of one source in back-to-back cycles
     - the second is decided with every decision of the first counted. A
       source NACKed in the first cycle is flagged for the second, and it is
       listed once with a count of 2.
   * - Requests of one class or the pool at the limit, in one cycle or in
       back-to-back cycles
     - each admission counts against the quota and the pool for every later
       request, so ``in_use[c]`` never passes ``quota[c]``. At 99 of a quota of
       100, two pairs of class-1 requests from four unflagged sources in
       back-to-back cycles give one admission and three NACKs with reason 2.
   * - Two unflagged sources NACKed in one cycle
     - lane 0's source is listed first and receives its retry grant first
   * - A retry grant issued in the cycle of an ordinary request, with one slot
       (or one class place) left
     - the retry grant takes it, and the ordinary request is NACKed with
       reason 3 (or 2)
   * - A retried request and another request of the same source, in one cycle
       or in back-to-back cycles
     - lane 0 (or the earlier cycle) first. A non-matching request first is
       NACKed with reason 1. A retried request first that is admitted
       unflags the source, and the other is then an ordinary request, which
       is never NACKed with reason 1.
   * - The same retried request twice, on both lanes or back to back, with a
       matching retry grant
     - the first is the retried request. The second finds the grant used. It
       is an ordinary request if the first was admitted, and it is NACKed
       with reason 1 otherwise.
   * - A retried request whose header class differs from its retry grant's
     - charged to the retry grant's class (section 5.2)
   * - A retried request without a bank
     - NACK reason 4, the grant expires, and the next retry grant carries the
       same sequence number and count
   * - A retried request in its grant's expiry cycle
     - matched, and admitted if a bank is left (section 5.4). The grant does
       not expire in that cycle.
   * - A retried request after its grant expired
     - NACK reason 1, count + 1, and the source waits for its next retry
       grant
   * - A retried request that matches before its grant is taken, or a resend
       on the source's own timeout that matches
     - admitted. The grant taken later is stale and is dropped by the source.
   * - A retried request whose sequence number differs from the grant
     - NACK reason 1, count + 1
   * - A retry grant and the NACK that it answers
     - order free
   * - A list head whose class is at quota, with later sources whose classes
       have room
     - no retry grant leaves until the head's class has room, and the head's
       grant leaves first
   * - Slots return while ``retry_ready`` is 0, or two in one cycle
     - no retry grant is lost. Issue resumes from the list head as soon as the
       conditions of section 5.3 hold.
   * - Pool watermark in force at 3,072 or more
     - every ordinary request is NACKed and no retry grant leaves until the
       value is lowered (section 5.3 gives the reasons)

9.2 Free Lanes
--------------

The outcome where frees meet on one bank or one slot is given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Both frees of a cycle name one bank
     - ``free0`` goes to the bank first and ``free1`` one cycle later, with
       priority in that cycle. Both release records leave, each on its own
       lane, and no free is lost.
   * - Both frees of a cycle name one slot
     - ``free0`` is legal if the slot is owned, and ``free1`` follows one cycle
       later and is dropped as a double free.
   * - A free and a pop of one slot in one cycle
     - a slot is pushed onto the free list only after its free has been checked
       and its owned bit cleared. A pop can take it through the head bypass
       only in the cycle of that push, and the pop then owns it again.
       Ownership is never shared.
   * - A free of a slot whose grant has not left
     - legal if it reaches the bank at least one cycle after the slot's pop
       cycle (which sets the owned bit), and dropped as a double free
       otherwise. A host cannot know the slot before its grant, and the
       testbench never does this.
   * - A double free
     - dropped, no release record, ``CNT_DOUBLE_FREE`` + 1, ``IRQ_STATUS`` bit
       0 set
   * - A slot index beyond ``SLOTS_PER_BANK``
     - dropped as a bad slot, no release record, ``CNT_BAD_SLOT`` + 1,
       ``IRQ_STATUS`` bit 1 set
   * - ``rel*_ready`` held at 0
     - records wait in the lane's store and output register, and
       ``free*_ready`` of that lane falls after the 11 legal frees of
       section 4.3. No record is lost.

9.3 Registers
-------------

The outcome where the AXI side meets the core on one register is given in this
table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An AXI write to a quota or watermark in the cycle a request reads it
     - order free for requests accepted before ``axi_bvalid`` of the write is
       seen. Requests accepted later use the new value.
   * - A counter read while the counter increments
     - the count held at the ``axi_clk`` edge that raises ``axi_rvalid``
       (section 6.3)
   * - A write of 1 to an ``IRQ_STATUS`` bit in the cycle of its event
     - the bit stays set
   * - A read and a write of one register
     - when both wait together, write first, and the read returns the new
       value. A read passed to the core domain before the write arrived
       returns the old value.
   * - A write to ``RETRY_TIMEOUT`` while timers run
     - running timers keep their value, and grants taken later use the new one
   * - A core reset during an AXI transaction
     - section 8.1
   * - An AXI reset during core traffic
     - section 8.2
