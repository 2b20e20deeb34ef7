==========================
Fourth Release Candidate
==========================

1 Build
=======

Both revisions were rebuilt from an empty build folder by ``make signoff
HANDOFF_UPDATE=1`` in a clean checkout of commit ``0d2de54``, started at
03:08 UTC on 25 December. The levels are named bank 9 and top 9 (base
outline), revised bank 6 and revised top 6. The flow is that of the third
release candidate (run record Third Release Candidate) with one change of
thread counts, and every level starts from the same synthesized netlists.

Until 04:07 the build ran beside the third candidate's last steps (top 8's
sign-off run and own checks, three to eight busy cores), so the banks'
detailed routes took 52 and 53 minutes against 42 and 44 in the third
candidate.

2 Flow Changes
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - ``make signoff`` runs the base top at 8 threads and the revised top
       at 6 (both were 7); the banks keep 8 and 6
     - In the third candidate the revised top's detailed route ended after
       124 minutes and the base top's after 192, so six cores stood idle
       for about an hour on the longer stream, whose stage times came to
       about six hours.
   * - the detailed router writes its markers every fifth iteration
       (``detail_route.tcl``)
     - Top 8's lasting markers stood through its fifth to seventh
       iterations, and a step of ten wrote none of them. The reports change
       nothing in the route.

3 Results So Far
================

The banks repeat bank 8 and revised bank 5: their final netlists are the
same files byte for byte, their sign-off figures equal the recorded ones
(so ``runs/signoff.csv`` did not change), and their hand-off views differ
only in the manifests, whose GDS and SPEF checksums take the date.

Top 9 repeats top 8 through global route (tree setup +24.4 ps and hold
+14.2 ps, 604 scan-link hold buffers, the same global-route database), and
its detailed route met the same marker count at every iteration, 18,727
after the first iteration and none after the eighth (the router counts
from the zeroth), though its wires differ slightly from top 8's. At 8
threads the route took 161 minutes against 192. Its fifth to eighth
iterations, in which the router reworks the last 35 markers with about one
core busy, took 43 minutes against 51.

Revised top 6 routed with no marker in 125 minutes at 6 threads against
revised top 5's 124 at 7. Its wires differ slightly, but its ECO and final
stages read the same figures (setup +24.0 ps, hold +10.0 ps, 47,783 cells,
52.09%), and its Liberty models, abstract, SDC and pin tables equal revised
top 5's.

4 Lasting Markers of the Base Top
=================================

The marker report of top 9's fifth iteration holds 36 markers, and the
route count is the same as top 8's at every iteration, so these are the
markers that stood through top 8's fifth to seventh iterations. They lie
in three places:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Place
     - Markers
     - Kind
   * - west edge, x 0.302 to 0.406 um, y 47.2 to 153.1 um
     - 22
     - M4 spacing, shorts and end-of-line keep-outs between ``VSS`` and
       the wires of west pins (``req*_header``, ``req0_valid``,
       ``gnt*_data``)
   * - mouth of the channel between ``u_bank2`` and ``u_bank3``, x 346.5
       to 352.0 um, y 151.1 to 155.0 um
     - 13
     - M2 to M5 spacing and shorts among logic nets, ``axi_ar*`` and
       ``axi_r*`` wires and the supply
   * - x 183.6 um, y 135.9 um
     - 1
     - an M2 short between two logic nets

The west markers come from the supply grid. The first M5 strap pair
stands at x 0.30 um from the core's west edge, and the grid joins M2 to M5
at every rail, so ``VSS`` has an M4 pad at x 0.308 to 0.400 um and ``VDD``
one at x 0.500 to 0.592 um every 0.54 um along the edge (209 and 210 pads
between y 40 and 160 um in top 9's global-route database). The floorplan
already ends the west M4 pins at x 0.240 um, 62 nm short of the pads, but
each pin's wire must still pass this column within half a micron of its
pin, and where a pin's track meets a pad the router has to leave M4 at
once. Moving the first M5 pair at least 2 um in from the west edge, or
keeping the stacked vias out of the pin band, would clear the column. This was not done in this build, since
the route converges as it stands and any change of the grid moves the
north and south M5 pins and needs another whole build.

5 Sign-off Runs
===============

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Level
     - Verdict
     - Figures
   * - bank 9
     - PASS
     - 29 checks pass, every recorded figure equal to bank 8's (04:16 to
       04:44, ``-j 2``).
   * - revised bank 6
     - PASS
     - 29 checks pass, every recorded figure equal to revised bank 5's
       (04:16 to 04:43).
   * - revised top 6
     - PASS
     - 30 checks pass, every recorded figure equal to revised top 5's:
       setup +24.0 ps, hold +10.0 ps, IR 1.09% (7.62 mV), 154.73 mW, wire
       length 521,437 um (07:20 to 08:13).
   * - top 9
     - PASS
     - 30 checks pass, every recorded figure equal to top 8's: setup
       +24.7 ps, hold +1.0 ps, IR 0.95% (6.66 mV), 154.38 mW, wire length
       500,406 um (07:50 to 08:40).

The own checks of each revision ran beside its top's sign-off run, at
the own checks of ``0d2de54``: 243 results each, every one a pass. Revised
outline: flat timing func slow setup +24.0 ps, fast hold +9.8 ps (07:19 to
07:46). Base outline: flat timing func slow setup +24.7 ps, fast hold
+3.9 ps (07:50 to 08:15).

6 Exit Check and Run Time
=========================

The revised outline's exit check, the last step of ``make signoff``, had
started at 08:40 and was ended by the stop at 08:41. ``make exit-revised``
ran it again on the same folder from 08:54 to 08:56 (2 minutes): 500 west,
east and north pins keep their chip coordinates, edge, layer and size, and
the keep-out of revised top 6 holds no instance and no M1 to M4 shape;
``EXIT_REVISED PASS``.

So every step of ``make signoff`` passed on this build. Its steps took
5 hours 34 minutes in all (5 hours 32 minutes to the end of top 9's
sign-off run, then the 2-minute exit check), in two pieces with the stop
between them: bank stages 65 minutes with the contended first hour, top
stages 216 minutes to its views, sign-off run 50 minutes, exit check 2.
The release bars follow on this build (run record Release 1.0).
