=====================================
First Placement of Both Levels (base)
=====================================

1 Run
=====

The run took both levels of the base outline through detailed placement with
``make VARIANT=base top-place`` (which builds the bank and its views first), 8
threads, on the RTL of commit ``7352df8`` with the bank pin window of the
commit that adds this record. Timing is at the slow corner with ideal clocks,
scan flip-flops, clock gates, 35 ps uncertainty and 5% derates. The bank's
views for the top were written from its placed database, one corner a session.

2 Bank
======

The bank meets the period with 191 ps to spare. The worst paths are
``pop_valid`` into the free-list head entries (+191 ps) and the ``above_wm``
flag to its port (+196 ps)::

   Startpoint: pop_valid (input port clocked by clk)
   Endpoint: u_list/entry_q[0]$_DFF_P_
   ...
                                   190.58   slack (MET)

The bank's pin window on the south edge starts 4.7 um east of the middle, so
that the pins of ``u_bank1`` clear the keep-out below it. A first placement
had the window start 1 um east of the middle, which put the westmost pins of
``u_bank1`` 2.5 um inside the keep-out's x range. Moving it cost 7 ps of
slack on the bank (197.4 to 190.6 ps).

Utilization is 50.80% of the core against the specification's 45%. The
outline is the plan's first estimate, sized from 5,400 um2 of cells and
macros, while the placed bank holds 2,475 um2 of cells and 3,511 um2 of
macros. At 45% the bank would need about 87.6 x 152 um, which moves the band
and, by the 8.64 um rule for 0.15H, the die height to 288 um. The outline is
therefore sized again from the routed area of the first full pass, as the plan
requires, and the miss stands in ``signoff/pending``.

3 Top
=====

The top misses the period by 505 ps. Every failing endpoint lies in
``u_admission``. The worst path starts at the registered class of the
NACK-order list head, runs through the retry issue decision, the lane 0 and
lane 1 decisions and the list-tail count update, and ends in
``u_control/tail_count_q``, 41 cells deep::

   Startpoint: u_admission/u_decide/front_class_qq[0]$_DFF_P_
   Endpoint: u_admission/u_control/tail_count_q[6]$_DFF_P_
   ...
                                  -505.29   slack (VIOLATED)

The cause is in the RTL: the decide cycle resolves the retry issue, both
lanes and the NACK-count forwarding of the list in one clock. The next change
is a pipeline cut in the decide stage, which registers the list and queue
updates of a cycle and forwards them into the next decide cycle, so that the
count update leaves the admission chain. That change, and a placement to
confirm it, are not yet made.

The table below shows the top's placed timing on successive versions of the
admission RTL during this run.

.. list-table::
   :header-rows: 1

   * - RTL version
     - WNS (ps)
     - Worst endpoint
   * - first complete version
     - -1,184
     - ``u_queue/used``
   * - lookup match registered
     - -909
     - ``u_queue/used``
   * - issue room measured a cycle ahead
     - -604
     - ``u_queue/used``
   * - queue forwarding split
     - -477
     - ``u_queue/used``
   * - commit ``c145a0f``
     - -545
     - ``u_control/tail_count_q``
   * - same RTL, bank pins moved east
     - -505
     - ``u_control/tail_count_q``

The figure for ``c145a0f`` is worse than the one before it because the model findings
on count forwarding (a NACK-count update must reach the record wherever it
stands at the end of the cycle) added the tail-count path.

The placed top passes the floorplan check (outline, macros, 536 pins on their
edges, keep-out clear with its placement and M1 to M4 blockages, nothing above
M7, 6,534 flip-flops on chains of at most 922, the 85 ``axi_clk`` flip-flops on
chain 8 alone)::

   CHECK keepout                PASS  box 117.024 57.120 141.024 81.120 um
   CHECK scan_chains            PASS  6534 flops on chains ... 8:85 9:921 ...
   FLOORPLAN PASS

4 Not Run
=========

Clock tree, routing, hold, parasitic extraction, IR drop and the DRC deck
were not run. The bank's views carry no clock-tree latency, so the top's
figures across the bank boundary are estimates.
