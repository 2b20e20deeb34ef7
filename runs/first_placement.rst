=====================================
First Placement of Both Levels (base)
=====================================

1 Run
=====

The run took both levels of the base outline through detailed placement with
``make VARIANT=base bank-place bank-views top-place``, 8 threads, on the RTL of
commit ``c145a0f`` (the top was placed again on that commit; the bank RTL is
unchanged since ``04f5577``). Timing is at the slow corner with ideal clocks,
scan flip-flops, clock gates, 35 ps uncertainty and 5% derates. The bank's
views for the top were written from its placed database, one corner a session.

2 Bank
======

The bank meets the period with 197 ps to spare. The worst paths are the
``above_wm`` and ``avail`` flags to their ports (+197 ps), the push into the
owned-bitmap words (+211 ps) and ``pop_valid`` into the free-list head
entries (+223 ps)::

   Startpoint: pop_valid (input port clocked by clk)
   Endpoint: u_list/entry_q[50]$_DFF_P_
   ...
                                   182.88   slack (MET)

Utilization is 50.85% of the core against the specification's 45%. The
outline is the plan's first estimate, sized from 5,400 um2 of cells and
macros, while the placed bank holds 2,475 um2 of cells and 3,511 um2 of
macros. At 45% the bank would need about 87.6 x 152 um, which moves the band
and, by the 8.64 um rule for 0.15H, the die height to 288 um. The outline is
therefore sized again from the routed area of the first full pass, as the plan
requires, and the miss stands in ``signoff/pending``.

3 Top
=====

The top misses the period by 545 ps. Every failing endpoint lies in
``u_admission``. The worst path starts at the registered class of the
NACK-order list head, runs through the retry issue decision, the lane 0 and
lane 1 decisions and the list-tail count update, and ends in
``u_control/tail_count_q``, 41 cells deep::

   Startpoint: u_admission/u_decide/front_class_qq[0]$_DFF_P_
   Endpoint: u_admission/u_control/tail_count_q[4]$_DFF_P_
   ...
                                  -545.37   slack (VIOLATED)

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

The last figure is worse than the one before it because the model findings
on count forwarding (a NACK-count update must reach the record wherever it
stands at the end of the cycle) added the tail-count path.

4 Not Run
=========

Clock tree, routing, hold, parasitic extraction, IR drop and the DRC deck
were not run. The bank's views carry no clock-tree latency, so the top's
figures across the bank boundary are estimates.
