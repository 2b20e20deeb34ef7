====================================
First Synthesis and SLOTS_PER_BANK
====================================

1 Counts
========

The first synthesis of both levels used OpenROAD-flow-scripts with the slang
front end, ``CORNER = WC``, LVT, RVT and SLVT libraries and hierarchy kept
(``make bank-synth top-synth``). The counts below are read from
``build/<level>/base/reports/1_synth.rpt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Clock gates
     - SRAMs
     - SLVT share
     - Plan estimate
   * - ``rbm_bank`` (one copy)
     - 17,202
     - 3,036
     - 101
     - 5
     - 21.5%
     - 19,000
   * - ``rbm_top`` (own cells)
     - 38,644
     - 6,533
     - 123
     - 4
     - 27.8%
     - 15,000

The block holds 4 x 17,202 + 38,644 = 107,452 synthesized cells against the
plan's 91,000. The bank is smaller than planned because it holds 768 slots and
has no descriptor write buffer. The top is larger because the NACK-pending
vector (1,024 flip-flops with two read ports and forwarding), the retry-grant
table, the 12-entry retry-table write queue and the decide stage's forwarding
take about 22,000 cells, against the plan's estimate for the whole top.

2 Choice of SLOTS_PER_BANK
==========================

``SLOTS_PER_BANK`` is 768. It is fixed by the descriptor placement rule, under
which each of the 256 rows of the four descriptor macros holds three slots in
four places, so that a pop's descriptor write always finds a place outside the
macro being read by a free in the same cycle. A larger setting would need a
fifth descriptor macro per bank, which the specification does not allow. The
count was not raised or cut to reach the planned total, and no logic was added
to reach a size.

3 What Follows
==============

The top's own count (38,644) is above the planned 30,000 named in the top's
limits, and within the 1.5 times that the size check allows (45,000). The size
check itself runs in the first full pass, which is not yet done.
