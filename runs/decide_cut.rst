==================================
Decide-Stage Cut of the Top (base)
==================================

1 Cause
=======

At first placement the top missed the period by 505 ps, and every failing
endpoint lay in ``u_admission``. The worst path ran from the registered class
of the list front through the retry issue, both lane decisions and the
NACK-count forwarding into ``u_control/tail_count_q``, 41 cells deep
(``first_placement``). The decide cycle resolved the retry issue, both lanes
and every list and count update of the cycle in one clock.

2 Change
========

The request path keeps its six cycles. Three changes take work out of the
decide cycle:

* The list and count updates of a decide cycle are registered and made in an
  update stage one cycle later (cycle 3), where each count goes to the place
  of its source's record at the end of that cycle. Decide registers only each
  lane's outcome, source, sequence number, class and match.
* The retry issue of a cycle is a flip-flop loaded at the end of the cycle
  before, from the room as it will stand at the start of its own cycle, so the
  lanes see the issue straight from a register.
* Lookup compares each request's class with the class that the list front
  will have in decide, and the bank select of both lanes comes from the bank
  flags alone, with lane 0's admission steering one shared header mux.

The specification (Request Path, sections 4 and 5) and the Murphi cycle model
were brought to the new cycle behaviour. The cycle model passes with 411,416
states in 137 s, and each of its planted rule faults is still caught. The
bench passes all eleven runs at both levels with a grant latency of 6 cycles.

3 Results
=========

Placement of the top (``make VARIANT=base top-place``, 4 threads, slow corner,
ideal clock, bank views from the placed bank) on successive versions of the
change gave these figures. The trials added the three changes of section 2
step by step, and the record of which trial held which step was not kept.

.. list-table::
   :header-rows: 1

   * - RTL version
     - WNS (ps)
     - TNS (ps)
   * - before the change
     - -505.3
     - -539,815
   * - trial 1
     - -285.1
     - -10,096
   * - trial 2
     - -103.7
     - -2,350
   * - trial 3
     - +16.4
     - 0
   * - trial 4
     - -32.0
     - -70.6
   * - trial 5
     - +24.2
     - 0
   * - trial 6 (committed)
     - +44.4
     - 0

The worst endpoint of the committed version is in the ``axi_clk`` group
(+201.7 ps to ``u_axi/axi_rdata[7]``), and the worst ``clk`` path has 44.4 ps
of slack. Top synthesis gives 40,742 cells, 6,876 flip-flops and 125 clock
gates (38,644, 6,533 and 123 before), within the 45,000 that the size check
allows.

The mutant draw at the top with the sharpened bench catches 28 of 30 over all
modules (93.3%) and every one of 20 in control logic, and coverage reaches
99.2% of lines and 98.2% of branches at the top and 100% at the bank. The
two survivors are bit 2 of the registered retried-request class of the update
stage stuck at 0, and one bit of the ready threshold sum of the input stage.

4 Not Run
=========

The intermediate versions were placed in a separate work tree and were not
kept. Their figures are from the placement reports of those runs.
