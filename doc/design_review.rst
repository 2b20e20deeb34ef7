========================
Ceyhan-RBM Design Review
========================

1 Review Table
==============

The plan was reviewed before design work by working concrete cases through it
step by step: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Every fault below was shown by a failing case and was fixed in the
Ceyhan-RBM Specification. Rows R1 to R9 come from the review of the first plan
and rows C1 to C6 from the same review of the revised plan. Rows P1 to P4, M1,
M2 and M6 come from the model checking of the retry protocol (Ceyhan-RBM
Specification, section 15), which gives the other model cases. The last column
names the testbench run (``+test=NAME``) or the check that covers the row. The
runs are ``workload``, ``conflict``, ``nack``, ``review``, ``storm``, ``errors``,
``resets``, ``registers``, ``findings``, ``list`` and ``random`` with seeds 1
and 2, and every run asserts the latency bound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lookup read the NACK-pending bit, class count and pool count one cycle
       before they were written, and lane 1 ignored lane 0. Source 37 sent
       numbers 500 and 501 in back-to-back cycles with its class at quota.
       Number 501 found the bit clear and listed the source a second time,
       and 500 was never retried. Two class-1 pairs in back-to-back cycles at
       99 of 100 ended at 103.
     - high
     - The decide stage owns every admission state. Lookup values are
       corrected by the previous decide cycle, and lane 1 by lane 0 in the
       same cycle.
     - pipeline model, ``review`` (one source back to back and on both
       lanes, quota and pool boundaries with back-to-back pairs)
   * - R2
     - Retry grants were issued only when a returning slot lifted the pool
       count. Two frees in one cycle with two listed sources issued one grant,
       and an unflagged source took the other slot. A grant that expired after
       the last outstanding slot had returned left its source flagged for
       ever.
     - high
     - Retry grants are issued by level in every cycle in which the list is
       not empty, a table entry and the retry output are free, and the pool
       count less the reservations exceeds the watermark.
     - message model (liveness), ``nack`` (expiry with no later free, two
       frees with two listed sources, ``retry_ready`` held low)
   * - R3
     - Ordinary admission ignored reservations, and a retried request needed a
       bank above its watermark. With bank watermark 8 and pool watermark 32,
       one ordinary admission left every bank at 8, and the retried request
       waited in steering past the latency bound.
     - high
     - Ordinary admission tests the pool count less the reservations. The pool
       watermark in force is at least four bank watermarks plus the pops in
       flight. A retried request may use any bank whose count covers the pops
       in flight, and a request without a bank is NACKed, never held.
     - ``review`` (reservations exhausted at the smallest watermarks),
       latency bound asserted in every run
   * - R4
     - The retry match was made in lookup, and the expiry could act before
       the match was used. The grant expired, released its reservation and
       listed its source again, and the request was then admitted with the
       released reservation. The count went negative and a listed source was
       unflagged.
     - medium
     - Match and expiry are both resolved in decide, and a matched grant does
       not expire in that cycle.
     - pipeline model, ``nack`` (retried request swept across its expiry
       cycle)
   * - R5
     - With a registered ``ready``, a lane learns of a stall one cycle late.
       Both frees named bank 0 and ``free1`` had to wait while
       ``free1_ready`` was still 1, so the next free overwrote the held one and
       a slot leaked. ``ready`` fell one edge after the reset was sampled, so
       a request entered logic going into reset.
     - medium
     - Each free lane has a two-entry skid buffer. The request lanes need
       none because of C4. The ``ready`` flip-flops are cleared from the
       unregistered reset input.
     - ``errors`` (same-bank free bursts with the release lanes stalled),
       ``resets`` (each reset alone in traffic, first access after it), ready
       at 0 during reset checked in every run
   * - R6
     - The floorplan did not close. In 362 x 226 um with 140 um banks the band
       top lay 6.2 um above the keep-out against the required 12 um, and a
       revised bank of 86 x 119 um could not hold a column of three 42 um
       macros.
     - high
     - Outline 368.64 x 230.4 um with banks of 87.6 x 137.2 um and a margin
       of 12.08 um. Descriptor macros stand in two columns of two with the
       free-list macro at the north of the centre gap, in R0 or MY only. Bank
       pins lie in the east of the south edge, clear of the keep-out.
     - floorplan check of the bank in CI (outline, macro orientation, pin
       sides, layers, scan), trial floorplan of the revised outline, and the
       own channel and keep-out checks on the routed top 4b: plain channels
       of 6.000 um between banks and 1.968 um inside a bank, the keep-out
       clear of cells and of M1 to M4 shapes. In the outline fixed at RTL
       freeze the band's top edge lies 59.82 um above the keep-out
       (Ceyhan-RBM Specification, section 12.3). That margin is derived, not
       measured by a script, and the top's floorplan check is not run in CI.
   * - R7
     - 0.15 x 226 = 33.9 um is not a multiple of the M4 (0.048 um) or M6
       (0.064 um) pitch, so west and east pins kept at their chip coordinates
       fell off the revised die's tracks.
     - medium
     - H is chosen so that 0.15H is a multiple of 8.64 um. H = 230.4 um gives
       34.56 um.
     - pin-coordinate comparison on the revised trial floorplan (500 pins
       kept)
   * - R8
     - The SRAM Liberty gives about 2.4 mW at 850 MHz, below the 3 mW per SRAM
       of the specification, so the IR analysis under-counted SRAM current.
     - medium
     - Sign-off adds 3 mW to each SRAM instance at both levels, which is
       conservative by the Liberty share.
     - ``signoff`` ir check at each level with 3 mW added to each SRAM:
       0.37% against 1.0% in bank 4, 0.95% against 1.5% in top 4b
   * - R9
     - The revised bank was sized from the synthesis estimate, but scan, clock
       tree and repair grow the frozen netlist by 8 to 24%, which gives 55.6 to
       58.7% instead of 53%. The base outline had the same exposure at 45%.
     - medium
     - Utilization is measured on the routed layout, and both outlines are
       sized from the routed cell and tap area of the first full pass.
     - own utilization check on the routed layout: bank 5 fills 44.69% of
       its core against 45% (run record Closure, section 3.3), and revised
       bank 2 fills 52.49% against 53% (run record Revised Outline,
       section 2.3).
   * - C1
     - Class 2 had 10 of a quota of 10 in use, and a source of class 2 was
       NACKed for the quota and listed. A free of another class lifted the
       pool, the retry grant was issued on pool room alone, and the retried
       request was admitted ahead of the quota check as the eleventh slot of
       class 2. A quota of 0 would have blocked the list head for ever.
     - high
     - The list keeps each source's class. The head is issued only when its
       class has room including reservations, and the issue reserves a class
       place. Ordinary admission counts class reservations, and the quota in
       force is at least 1.
     - message model, ``nack`` (listed head at its class quota while the
       pool grows)
   * - C2
     - With 1,024 slots, four per row over the four descriptor macros, a pop's
       write and a free's read met on one macro. A host that freed slots of one
       macro each cycle filled the write buffer, the bank left steering, and
       admissions fell below two per cycle.
     - high
     - 768 slots per bank, three per row over four places, with a 2-bit place
       per slot. A write always finds a place outside the macro being read,
       and there is no write buffer.
     - ``workload`` (2.000 admissions and 2.000 frees per cycle), and
       ``conflict``, in which banks 2 and 3 stand at their watermark and banks
       0 and 1 each take one pop and one free in every cycle (4,000
       admissions and 4,000 frees in 2,000 cycles, no NACK)
   * - C3
     - Lane 0's ordinary request took the only bank with room, and the retried
       request on lane 1 was NACKed with its grant used. Its source stayed
       flagged with no grant outstanding and no place in the list, so every
       later request of that source was NACKed.
     - high
     - Retried requests choose banks first. One that still finds none expires
       in that cycle (reservations released, source back to the list tail and
       still flagged) and is NACKed with reason 4.
     - pipeline model, ``review`` (two retried requests with one bank
       available, when the run reaches that state)
   * - C4
     - In a NACK storm with every source on one retry macro, the list updates
       arrived at two per cycle against one per cycle of macro access. The
       lanes stalled only when the queue was full, so the requests already in
       the pipeline either lost their updates or stalled past the fixed
       latency.
     - high
     - ``req*_ready`` falls while the queue lacks room for the updates of
       every request already accepted. An accepted request never stalls, the
       latency stays at 6 cycles, and the request lanes need no skid buffer.
     - ``storm`` with the latency bound asserted (passes, latency 6 cycles)
   * - C5
     - The top's IR analysis took the banks as abstracts with no current, so
       the drop on the top straps that feed them was under-counted.
     - medium
     - The top sign-off configuration counts each bank with the power of the
       bank's own run, to be shown in the first full pass.
     - ``signoff`` ir check at the top: the top configuration gives no
       power for ``rbm_bank``, so each bank instance counts with the power of
       the bank's own run (30.07 mW in bank 4). Top 4b reads 0.95% against
       1.5%.
   * - C6
     - With ``rel*_ready`` held low, bank results, which have a fixed latency
       and cannot stall, had nowhere to go and release records were lost.
     - high
     - Each lane has a release FIFO of 8 records. A free leaves its skid
       buffer only with a credit counted against that FIFO.
     - ``errors`` (``rel*_ready`` held low), ``random`` seeds 1 and 2
   * - P1
     - A retry grant was issued in the cycle in which an ordinary request was
       admitted, and decide counted neither against the other. With one slot
       above the watermark both took it, and at a class quota the class ended
       one above its quota. Making the issue wait for room for itself and the
       lanes instead starved it under steady traffic.
     - high
     - The issue is tested on the registered counts, and decide counts every
       issue of its own and the previous cycle against the pool and the
       head's class, so the issue wins the last slot.
     - pipeline model, ``findings`` (issue against sustained ordinary
       traffic; issue and an ordinary admission racing for the last class
       place)
   * - P2
     - Source 7's retried request on lane 0 was admitted beside a new request
       of source 7 on lane 1. Lane 1 still saw the pending bit and got NACK
       reason 1, which no list record or grant answers, so the source waited
       for ever.
     - high
     - A retried admission in the previous decide cycle, or on lane 0 of the
       same cycle, clears the pending bit seen by a later request of the
       source.
     - pipeline model, ``findings`` (retried admission on lane 0 and lane 1,
       and back to back)
   * - P3
     - A retried request sent twice back to back found no bank the first
       time, which freed its entry. The second copy used the match made in
       lookup, consumed the freed entry again and drove the reservations
       below zero. An expiry in the lookup cycle had the same effect.
     - high
     - Decide uses a lookup match only if its entry has not been freed since
       and lane 0 has not used it. Otherwise the request is decided as one of
       a flagged source.
     - pipeline model, ``nack`` (retried request swept across its expiry
       cycle), ``findings`` (duplicate retried request back to back; lookup
       in the expiry cycle at timeout 1)
   * - P4
     - One source on both lanes without a bank. Lane 0 was listed with count
       1, and lane 1's reason 1 increment went to the source's old place and
       was lost, so the retry grant carried 1 instead of 2.
     - medium
     - Every count update of a cycle goes where the source's record is at the
       end of that cycle.
     - pipeline model, ``review`` (one source back to back and on both lanes
       at its quota, count 2), ``findings`` (both lanes at the watermark,
       count 2, NACK order within a cycle), ``list`` (one reason 1 NACK per
       lane decided from two cycles before to two cycles after the issue
       cycle and the expiry cycle of the source's grant, each counted once)
   * - M1
     - A source resent its NACKed request on its own timeout and was granted
       while its retry grant was still on the way, and then received a retry
       grant for a sequence number it no longer held.
     - medium
     - Such a retry grant is stale. The source drops it, and the block has
       already freed the entry and returned its reservation.
     - message model, ``findings`` (stale grant after an expiry; request
       answered before its grant is taken)
   * - M2
     - A sender that expects the NACK before the retry grant saw the grant
       first, because the issue followed the decide that listed the source.
     - low
     - The order of a NACK and its retry grant is free, and a grant may be
       taken up to two cycles before the NACK word is sampled.
     - message model, ``findings`` (a free lands around the decide cycle)
   * - M6
     - With the pool watermark in force at the pool size, no ordinary request
       was admitted and no retry grant was ever issued, so every flagged
       source stayed flagged.
     - medium
     - Retry liveness is stated to hold only while the pool watermark in
       force is below 3,072. Larger values are legal, and lowering them
       releases the list in NACK order.
     - message model, ``registers`` (reason 3 with ``BANK_WM`` at 1,000),
       ``findings`` (watermark above the pool stops every grant until it is
       lowered)
