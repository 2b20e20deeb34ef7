=============================
Core Reset and Abstract Fix
=============================

1 Cause and Fix
===============

A register write whose address was held across a two-cycle core reset was
answered SLVERR and still made. With edge e on an ``axi_clk`` edge, the AXI
side issued the write at e + 2 (edge r), because ``abort_write_q`` takes
``core_up`` low only at that same edge. The register block makes any request
while its reset input is high, and that input is high from r while
``core_up`` stays low until r + 1, so the write was made at e + 3. At e + 4
the AXI side answered SLVERR from ``abort_write_q``. Reads took the same
path and returned 0 with SLVERR after being made. The rule broken is the
core-reset rule of the Ceyhan-RBM Interface Specification, section 8.1: an
access held from e + 1 to r + 1 completes with SLVERR and has no effect.

Both issue terms of ``rbm_axi_slave`` now also need ``core_up``, so the
edge that first sees ``core_up`` low issues nothing, sets the abort flag,
and the next ``axi_clk`` edge answers SLVERR without a core access. An
access that is issued finds the register block out of reset, is made and
is answered OKAY, or finds it in reset and is answered SLVERR by the block's
error, so an access is made exactly when it is answered OKAY. The change
adds one term to each issue AND in the ``axi_clk`` domain, on a path from
the ``core_up`` register that already drives the ready and abort
registers.

The top's abstract obstructed the whole die on every layer from the
implant layers to M7, since ``write_abstract_lef -bloat_occupied_layers``
writes one rectangle per occupied layer. The monitor keep-out box (x 149.28
to 173.28 um, y 74.40 to 98.40 um in chip coordinates) was thus closed to
the chip on M1 to M4, although the routed tops keep it clear. The views
stage now takes the box out of the obstructions of the implant layers, M1
to M4 and the vias between them (``flow/tcl/abstract.tcl``), leaving four
rectangles around it on each such layer. M5 to M7 stay obstructed over the
whole die.

The comment on ``retry_ready`` in ``rbm_retry_control`` called it the one
input used before a flip-flop, which the free, release, AXI4-Lite and reset
inputs also are; it was corrected with the RTL change.

2 Tests
=======

The ``resets`` bench test ends with a sweep of accesses held across short
core resets (354 cases): writes of each writable register kind
(``QUOTA[1]`` = 0x2, ``POOL_WM`` = 3000, ``BANK_WM`` = 700,
``RETRY_TIMEOUT`` = 3, ``IRQ_ENABLE`` = 0xF) with W at every edge from
e - 4 to e + 6 (both ``axi_clk`` phases of e), AW with W or 2 or 16 cycles
before it, under resets of two and three cycles, and 24 reads from e - 8 to
e + 3. Each answer is held to the core-reset rule from the edges seen at
the ports, each register must read its reset value after the reset unless
its address was taken after it, and every SLVERR read must return 0.

The bad input ``tests/cases/bench/issue_during_core_reset.sed`` removes
``core_up`` from both issue terms, as the RTL stood before the fix. The bench
fails it on 15 writes, all with a two-cycle reset, W at e and e on an
``axi_clk`` edge, for example::

    write of 0x2 to QUOTA[1], AW at e-2, W at e+0, B at e+4, 2-cycle reset,
    e on an axi_clk edge: reads 0x2 after the reset, not its reset value 0xc00
    CASE issue_during_core_reset PASS: +test=resets fails on the faulty RTL and reports "after the reset, not its reset value"

The ``resets`` run grew from 0.6 s to 6.5 s (93,216 simulated cycles).

The keep-out check now also reads the top's built abstract and the
committed one in ``handoff/``, and fails where any rectangle of the implant
layers or M1 to M4 reaches into the box. Its bad input
``tests/cases/own/keepout_abstract.lef`` carries the whole-die obstruction
of the old abstract.

3 Build
=======

Both revisions were built again by the four steps of ``make signoff
HANDOFF_UPDATE=1`` in a clean checkout with an empty build folder, threads
pinned (base bank 8, revised bank 6, base top 8, revised top 6), from
17:43 UTC on 25 December. Steps 1 and 2 (bank synthesis, both banks to
their views, the base top's synthesis) ran at commit ``d7fcd12`` from
17:43 to 18:51. The checkout then moved to ``f3df91a``, which adds the bench
sweep, the keep-out check's abstract items and their bad inputs and the
integration notes, none of which steps 1 and 2 read, and steps 3 and 4
(each level's sign-off run beside its top's flow, the own checks) and the
exit check ran there from 18:51. The commands were those of the
``signoff`` target's recipe, run as two commands so that the bench of the
sign-off runs held the new sweep. The levels are named bank 10, top 10,
revised bank 7 and revised top 7.

The banks repeat bank 9 and revised bank 6: their RTL, constraints and
flow did not change, every figure of their sign-off runs equals the
recorded one, and their text views equal the committed ones (only the
manifests' GDS and SPEF checksums, which take the date, changed).

Top 10 and revised top 7 start from the new top netlist, so their
placement and routes differ from top 9's and revised top 6's. Their flow
figures, stage by stage, against the release build's:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage, figure
     - Top 10
     - Top 9
     - Revised top 7
     - Revised top 6
   * - tree, setup / hold (ps)
     - +20.3 / +14.8
     - +24.4 / +14.2
     - +17.4 / +14.4
     - +32.1 / +14.9
   * - global route, setup / hold (ps)
     - +13.2 / +15.1
     - +14.3 / +14.9
     - -34.5 / +15.0
     - +11.8 / +15.0
   * - global route, overflow
     - 6
     - 0
     - 1
     - 0
   * - detailed route, markers and minutes
     - 0 in 158
     - 0 in 161
     - 0 in 132
     - 0 in 125
   * - final, setup / hold (ps)
     - +13.4 / +3.0
     - +24.7 / +2.4
     - +2.1 / +3.9
     - +24.0 / +10.0
   * - cells, utilization
     - 47,878, 50.75%
     - 47,537, 50.71%
     - 47,807, 52.10%
     - 47,783, 52.09%

Both global routes ended with overflow on M4 (6 and 1), which the releases
before did not, and the detailed router cleared both to no marker, so the
route was not held back. Revised top 7's global route left one endpoint at
-34.5 ps: the lookup's NACK-pending read of lane 0
(``u_lookup/look_pending[0]``), whose path from ``in_header[2]`` runs
through an ``OR4x1`` driving nine loads at 198 ps slew. After the detailed
route the same path met timing, and the ECO stage found nothing to repair
on either top (setup +13.4 and +2.1 ps, hold +2.4 and +3.9 ps before its
swaps, no flavour swap made). Revised top 7's +2.1 ps is the thinnest
setup margin of this build.

4 Sign-off Runs
===============

Each level ran ``signoff run ... --record`` (``-j 2`` for the banks, ``-j 6``
for the tops), beside the other revision's steps.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Level
     - Verdict
     - Figures
   * - bank 10
     - PASS
     - 29 checks pass, every recorded figure equal to bank 9's: setup
       +78.9 ps, hold +3.9 ps, IR 0.37% (2.60 mV), 30.08 mW.
   * - revised bank 7
     - PASS
     - 29 checks pass, every recorded figure equal to revised bank 6's:
       setup +129.6 ps, hold +9.8 ps, IR 0.33% (2.31 mV), 30.10 mW.
   * - revised top 7
     - SIGNOFF PASS
     - 30 checks pass: setup +2.1 ps (``u_admission/u_input/in_header[4]$_DFF_P_/QN to u_admission/u_lookup/look_pending[0]$_DFF_P_/D``), hold +3.9 ps at the fast corner (+11.4 typical, +17.2 slow), IR 1.09% (7.62 mV), 154.72 mW, wire length 516,343 um; port registers clocked at a mean of 582.2 ps (``clk``, 460 registers, skew 36.6 ps) at the slow corner; mutants 96.7% and 100%, coverage 99.6% lines and 99.0% branches.
   * - top 10
     - SIGNOFF FAIL
     - 29 checks pass and ``clocks`` fails (port skew 88.1 ps at the slow corner against 58.8 ps, one register, named above): setup +13.4 ps (``u_admission/u_input/in_header[68]$_DFF_P_/QN to u_admission/u_lookup/look_pending[1]$_DFF_P_/D``), hold +2.6 ps at the fast corner (+13.6 typical, +31.9 slow; ``free0_valid to u_free0/free_ready$_SDFF_PN0_/D``), IR 0.95% (6.66 mV), 154.24 mW, wire length 506,099 um; port registers clocked at a mean of 566.5 ps (``clk``, 462 registers, skew 88.1 ps) and 530.3 ps (``axi_clk``, 83) at the slow corner, 334.6 and 308.5 ps at the fast; mutants 96.7% and 100%, coverage 99.6% lines and 99.0% branches.

Top 10 fails one item of the ``clocks`` check, and every other check of
it passes::

    FAIL  clocks       13 of 16 items passed, 1948 s
    port_skew/func/SS/clk 0.088102 ns (at most 0.0588), u_admission/u_decide/g_pop_header[3].header_q[52]$_DFF_P_/CLK at 0.6546, mean 0.5665; 1 of 462 port registers over
    SIGNOFF FAIL rbm_top-base (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

The register drives bit 52 of ``u_bank3``'s pop header. The pop-header
registers take a late clock on purpose, balanced to the bank's clock pin
for the single-cycle pop crossing (the flow's final report has
``g_pop_header[3].header_q[30]`` at the top's largest ``clk`` latency,
703.4 ps). The sign-off counts 462 port registers on top 10 against 458 on
top 9, so this register is now also taken as a port register and held to
the port registers' mean. Why it is counted, and which port it reaches,
was not read in this session, and no ECO was made: the failure was found
at 23:15, and an ECO with a new sign-off run (about 50 minutes) did not fit
before the end of the session's working time. Revised top 7 passes the same
item (skew 36.6 ps over 460 registers).

5 Own Checks and Exit Check
===========================

The own checks ran beside each top's sign-off run at ``f3df91a`` and gave
253 results for each revision, every one a pass: the 243 of Release 1.0
and the keep-out check's ten new abstract items (the implant layers and M1
to M4, in the built and in the committed abstract).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - Base outline
     - Revised outline
   * - flat timing, func, slow, setup
     - +13.4 ps
     - +2.1 ps
   * - flat timing, func, fast, hold
     - +3.9 ps
     - +3.9 ps
   * - SLVT share, bank / top
     - 13.92% / 17.87%
     - 13.97% / 17.77%
   * - scan shift
     - all 16 top chains, both bank chains (1,518 flip-flops each)
     - the same
   * - keep-out, abstract items
     - box open on every layer read, 839 shapes
     - box open on every layer read, 839 shapes

The keep-out check's new bad input was run once on revised top 7's
database (``scripts/test_own.sh tests/cases/own/keepout_abstract.lef``)::

    CASE keepout_abstract PASS: keepout failed on abstract/M1 as it must
        FAIL  keepout/rbm_top-revised/abstract/M1          1 shapes over the box, first M1 0 0 460.8 288

The exit check then read both routed tops (23:14 to 23:16) and passed::

    PASS: 500 west, east and north pins keep their chip coordinates, edge, layer, size, on the revised die's tracks, and the keep-out keeps its chip coordinates
    KEEPOUT PASS
    EXIT_REVISED PASS

The steps took 5 hours 33 minutes in all (17:43 to 23:16): bank stages
68 minutes, top stages to the views 209 minutes (base) and 190
(revised), the base top's sign-off run 54 minutes. The base stream's
``signoff-base`` target failed because top 10's sign-off run did.

8 Open
======

Top 10's port skew item fails (section 4), so the base outline is not
signed off in this build, and the base views wait for an ECO of that
register's clock and a new sign-off run. The release
bars have not run. The other open items are listed in the README.

6 Hand-off Views
================

The views of both revisions were rebuilt and copied over the committed
ones (``HANDOFF_UPDATE=1``). The banks' text views are unchanged. The
tops' netlists, timing models, SDC, pin tables and abstracts changed with
the new layouts, and each top's abstract now carries four rectangles
around the keep-out box on each of the six implant layers and M1 to M4,
as the views stage reports::

    keep-out box 149.28 31.199999999999996 173.28 55.199999999999996 taken out of 10 obstructions

(revised outline; the base outline's box is y 74.40 to 98.40 um). The
abstract was read back by OpenROAD, which found the four M2 obstructions
around the box and none over it.

7 Interface Timing Figures
==========================

The port timing added to the interface specification was checked against
the RTL. Part of it was also measured in probe runs of the bench with
monitors bound into the design, which are not part of the project: one
request, one free and sixteen retry grants taken so that all fall due at
one edge, with and without random traffic, with ``retry_ready`` held or
free (23 runs of the burst, 18 of them with traffic, and three of single
events). The measured edges agree with the table of the specification:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Measured
   * - request accepted at edge 240
     - ``POOL_FREE`` and ``IN_USE`` at 242, grant counter at 243
   * - free accepted at edge 270 (left its skid buffer at once)
     - bank count back at 275, ``POOL_FREE``, ``IN_USE`` and
       ``CNT_FREE`` at 278
   * - retry grant, ``retry_valid`` rising after edge 357
     - ``RESERVED`` at 356, list length at 357, ``CNT_RETRY_ISSUED`` at 358
   * - expiry at edge 1936
     - ``RESERVED`` at 1936, ``IRQ_STATUS`` bit 2, list length and
       ``CNT_RETRY_EXPIRED`` at 1937
   * - sixteen grants due at one edge
     - expiries at most 5 cycles apart, the last 42 to 49 cycles late, at
       most 3.3 cycles for each other grant

The expiry bound of 5 cycles for each other grant comes from the RTL: an
expiry whose record joins the list behind its tail holds the next expiry
for its update cycle and its link write, so expiries are 3 cycles apart,
and the link write yields to at most one write-back and one head fetch. The
retry issue, match and count edges (X - 3, X - 1, X - 4), the release of an
expiry for requests from E - 1 and the steering on bank counts after edge n
were read from the RTL and the specification's stage tables, not measured.

In two of the 18 probe runs with traffic, the bench's reference model
reported an error during the expiry burst: it lets a grant expire at most
16 cycles late (``EXPIRY_LATE``), fewer than the design's bound allows for
more than three grants due together. The bench itself was not changed.
