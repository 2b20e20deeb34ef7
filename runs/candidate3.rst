=========================
Third Release Candidate
=========================

1 Build
=======

Both revisions were rebuilt from an empty build folder by ``make signoff
HANDOFF_UPDATE=1``, threads pinned as ``make signoff`` pinned them at
``c3a739b`` (base bank 8, revised bank 6, both tops 7). The levels are named bank 8 and top 8
(base outline), revised bank 5 and revised top 5.

The run started at 21:27 UTC in a clean checkout of commit ``2ac5221``.
Once the banks' views were written (22:24), the order in which the views
read SDC and SPEF was found to put the SDC's port load into every
clock-to-output arc (section 2). The run was stopped at 22:29, the fix was
committed as ``c3a739b``, and ``make signoff HANDOFF_UPDATE=1`` went on at
22:31 in a clean checkout of ``c3a739b`` on the same build folder. The two
commits differ in ``flow/tcl/views.tcl`` alone. A stage runs again when the
content of one of its inputs changes. The bank's synthesis ran again, since
its command names the checkout's folder, and gave the same netlist (section
7), so every later bank stage up to the final stage was kept, the six bank
views were written again, and both tops were built from their synthesis
on. Apart from the lost minutes, the build is
that of ``c3a739b`` from an empty folder.

The run was stopped again at about 02:40, two minutes into top 8's
sign-off run (started at 02:37). Its remaining steps ran from 02:54 in the same checkout and
build folder, by the targets that ``make signoff`` calls for them:
top 8's hand-off views (found up to date), its whole sign-off run beside
the own checks of the base outline, and then the revised outline's exit
check. No stage ran again.

Every level starts from the synthesized netlists of the base outline
(section 7).

2 Flow Changes
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - the top repairs its scan links to a hold margin of 15 ps, its
       functional paths to 20 ps (``common.tcl``, commit ``2ac5221``)
     - Top 7 took 3,370 scan-link hold buffers at the clock tree with the
       20 ps margin on every path, against about 520 in top 6 at 15 ps; it
       had about 50,000 cells against 46,600, and its detailed route took
       about 170 minutes against 115, so one ``make signoff`` no longer
       ended within six hours. Scan links join neighbours on one clock leaf,
       and routing takes little of their hold. Hold repair now sets the
       scan inputs false for hold, repairs to 20 ps, removes the exception
       (the stage stops if a scan input is not timed again) and repairs
       every path to 15 ps.
   * - the routed level's timing views read the SPEF after the SDC
       (``views.tcl``, commit ``c3a739b``)
     - With the SPEF read first, a later change of a port's load did not
       reach the delay calculation. The SDC's 10 fF output load, which
       ``write_timing_model`` sets aside, therefore stayed in every
       clock-to-output arc. On bank 8's routed database at the slow corner,
       ``above_wm``'s path read 10.27 fF at the port with the load set to
       zero, and 376.9 ps against 349.7 ps with the SPEF read after the SDC
       or read again after it; the model's first table value was 380.3 ps
       against 353.1 ps. Bank 8's layout equals bank 7's (section 4), so the
       views that bank 7 got with the SPEF read first and those that the
       same layout now gets differ by this order alone: every one of the
       96 clock-to-output arcs was high by 27.2 to 31.0 ps at the slow
       corner, 17.9 to 22.1 ps at the typical and 12.9 to 18.2 ps at the
       fast corner (revised bank: 27.2 to 29.8, 17.9 to 20.4 and 12.9 to
       16.3 ps), and no setup or hold arc changed. The views of the second
       release candidate, the first to read the SPEF first (commit
       ``e4c50b4``), carried this error, which is why the Liberty arc check
       failed on all its samples there. A top closed on such a view
       reads the banks' outputs late, which hides hold at the top; flat
       timing, which reads the banks' netlists, passed on those builds.

3 Run Times
===========

From the stage logs and files of the build folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Time
   * - both banks, synthesis to views, side by side (8 and 6 threads)
     - 57 minutes (views at 22:24), then views written again at 22:32
   * - banks' sign-off runs beside the tops' builds (``-j 2``)
     - both SIGNOFF PASS by 23:03
   * - both tops, synthesis to global route (7 threads each)
     - 22:33 to 23:06 (base) and 23:08 (revised)
   * - revised top 5, detailed route
     - 124 minutes, no marker
   * - revised top 5, ECO and final stages
     - 8 and 8 minutes; views by 01:35
   * - top 8, detailed route
     - 192 minutes (23:06 to 02:17), no marker
   * - top 8, ECO stage
     - 7 minutes
   * - top 8, final stage, GDS and views
     - 7, 1 and 5 minutes (views by 02:37)
   * - top 8, sign-off run (``-j 6``), beside the own checks
     - 72 minutes (02:55 to 04:07), beside the first hour of the next
       build
   * - exit check of the revised outline
     - about 2 minutes (to 04:10)

The two detailed routes ran side by side at 7 threads each, and took about
44 GB of the machine's 47 GB together during their first passes.

The run was not timed in one piece. On the base stream, which is the
longer one, the stage logs add up to 54 minutes for the bank to its views
and 244 minutes for the top from its synthesis to its views (192 of them in
the detailed route). With revised top 5's sign-off run, 59 minutes alone,
and the exit check's 2 minutes, that makes about 360 minutes, so one
``make signoff`` of this flow would end at the six-hour limit with nothing
to spare. The revised stream
ended about an hour earlier, and while top 8's route went on alone, six of
the machine's cores stood idle. The next build therefore gives the base
top 8 threads and the revised top 6 (commit ``0d2de54``).

4 Results
=========

Setup WNS at the slow corner and hold WNS at the fast corner in ps, on
global-route parasitics up to global route and extracted after routing;
utilization from the stage reports (banks counted as macros at the top).
Bank 8 and revised bank 5 repeat bank 7 and revised bank 4 of the second
release candidate figure for figure (their sign-off figures in section 5
are equal to the last digit), since the bank's flow did not change and its
thread count is pinned.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top 8
     - Revised top 5
   * - clock tree, setup / hold
     - +24.4 / +14.2
     - +32.1 / +14.9
   * - hold buffers at the clock tree (scan links, registers, crossings,
       SRAMs)
     - 604, 939, 62, 11
     - 690, 964, 58, 0
   * - global route, setup / hold
     - +14.3 / +14.9
     - +11.8 / +15.0
   * - global-route overflow
     - 0
     - 0
   * - detailed route, markers
     - 0 (after 36, 35 and 35 in the fifth to seventh iterations)
     - 0
   * - ECO stage, setup / hold
     - +24.7 / +2.4
     - +24.0 / +10.0
   * - ECO stage, worst slew (share of limit) before / after swaps
     - 109.4% / 96.8%
     - 97.5% / 97.5%
   * - final (extracted), setup / hold
     - +24.7 / +2.4
     - +24.0 / +10.0
   * - cells; utilization
     - 47,537; 50.71%
     - 47,783; 52.09%

The scan-link margin took the scan links' hold buffers from 3,370 (top 7)
to 604 (top 8) and from 3,302 (revised top 4) to 690 (revised top 5). Hold
at the tree and at global route now stands at the scan links' 15 ps: the
functional paths were repaired to 20 ps. Revised top 5 routed in 124
minutes, and its final stage reads setup +24.0 ps and hold +10.0 ps
against revised top 4's +8.5 and +5.0 ps.

Top 8's detailed route came down to 53 markers in its fourth iteration,
stayed at 35 to 36 through its fifth to seventh, and ended with none in
its eighth, after 192 minutes (top 7: about 170). Where the lasting markers
lay was not read: the router writes its marker report every tenth
iteration, and none was reached. The route took longer than top 7's
although the top has about 2,500 fewer cells, so the scan-link margin did
not shorten the base top's route; revised top 5's route did shorten.
Top 8's ECO stage read hold +2.4 ps on the routed database against
+14.9 ps at global route, a loss of 12.5 ps, and its flavour swaps took
the worst slew from 109.4% of the limit to 96.8%.

5 Sign-off Runs
===============

Whole runs of ``make signoff`` (``--record``), each level in both modes:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Level
     - Verdict
     - Figures
   * - bank 8
     - PASS
     - 29 checks pass; setup +78.9 ps, hold +3.9 ps, IR 0.37% (2.60 mV),
       power 30.08 mW, port-register skew 12.6 ps, clock skew 55.0 ps.
   * - revised bank 5
     - PASS
     - 29 checks pass; setup +129.6 ps, hold +9.8 ps, IR 0.33% (2.31 mV),
       power 30.10 mW, port-register skew 27.9 ps, clock skew 52.3 ps.
   * - revised top 5
     - PASS
     - 30 checks pass; setup +24.0 ps, hold +10.0 ps, IR 1.09% (7.62 mV),
       power 154.73 mW, port-register skew 37.4 ps, clock skew 117.0 ps,
       utilization 52.09%; 01:35 to 02:34.
   * - top 8
     - PASS
     - 30 checks pass; setup +24.7 ps, hold +1.0 ps (fast corner; +5.3 ps
       typical, +10.6 ps slow), IR 0.95% (6.66 mV), power 154.38 mW,
       port-register skew 25.1 ps, clock skew 71.6 ps, utilization 50.71%.
       Mean clock arrival at the 458 ``clk`` and 83 ``axi_clk`` port
       registers 562.9 and 550.2 ps at the slow corner, 330.5 and 320.4 ps
       at the fast corner.

The records in ``runs/signoff.csv`` of bank 8 and revised bank 5 equal
those of bank 7 and revised bank 4, so the file did not change for them;
revised top 5's and top 8's replace revised top 4's and top 7's.

Every level of both revisions of this build is SIGNOFF PASS. Top 8's hold
is the thinnest figure: +1.0 ps in its sign-off run against +2.4 ps in its
final stage and +14.9 ps at global route. The ECO stage repairs hold to
2 ps, and sign-off reads about 1.4 ps less. The path runs from the input
port ``req1_header[50]`` to ``u_admission/u_input/in_header[114]``.

A trial of the release bars ran on bank 8 (``signoff run
signoff/rbm_bank.toml -D variant=base --release``, its own output folder)
from the build's checkout, whose rebuilt bank views were not yet
committed: SIGNOFF PASS, 30 checks, the record check among them (every
main figure within 2% of ``runs/signoff.csv``). It is not the release,
which needs every level of both revisions to pass in one build first.

6 Own Checks
============

The own checks of each revision ran beside its top's sign-off run, on this
build's final databases: 243 results for each revision, every one a pass
(flat timing, scan shift through every chain, reset simulation,
utilization, SLVT share, channels, port-register skew and insertion,
keep-out, netlist ports, LEF pins and Liberty arcs of both levels).

Flat timing, both netlists with their own extractions, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Top 8 setup / hold
     - Revised top 5 setup / hold
   * - func, slow
     - +24.7 / +21.1
     - +24.0 / +27.5
   * - func, fast
     - +281.8 / +3.9
     - +280.4 / +9.8
   * - shift, slow
     - +5207.5 / +20.1
     - +5240.6 / +32.6
   * - shift, fast
     - +5513.6 / +9.9
     - +5535.3 / +10.4

Top 8's fast-corner hold reads +3.9 ps in flat timing and +1.0 ps in its
sign-off run. Flat timing picks the port budgets' reference register among
the registers of top and banks, and the sign-off run, which times the
banks by their Liberty views, among the top's; that
this explains the difference follows from reasoning and was not measured.

The exit check of the revised outline read top 8 and revised top 5: it
passes, with the 500 west, east and north pins in their chip coordinates
(edge, layer, size, on the revised die's tracks) and the keep-out clear of
cells and of M1 to M4 shapes.

The Liberty arc check, which failed on all 48 samples of the second
candidate, passes on all 48 samples of each revision's views: model and
layout agree to the 0.01 ps printed on every sampled arc (for instance the
revised bank's ``free_slot[2]`` at the slow corner, setup rise +4.39 ps and
hold rise 92.50 ps, model and layout alike).

7 Same Netlists
===============

The synthesized netlists of both revisions, by SHA-256 (the same as those
of every build since bank 5 and top 5)::

    eef6548a89fcc9e3a93c1ee68461602f4c54e87a51668730191fa18227e1871f  rbm_bank/base/1_synth.v
    eef6548a89fcc9e3a93c1ee68461602f4c54e87a51668730191fa18227e1871f  rbm_bank/revised/1_synth.v
    a13c18ab6fde71e19d6af3d3d3d9b61fa015c5f9cf0a062a78a96590fe646901  rbm_top/base/1_synth.v
    a13c18ab6fde71e19d6af3d3d3d9b61fa015c5f9cf0a062a78a96590fe646901  rbm_top/revised/1_synth.v

8 Pictures
==========

``runs/img/top5_revised_final.png`` (revised top 5 routed),
``runs/img/top5_revised_congestion.png`` (its global-route congestion),
``runs/img/top8_final.png`` (top 8 routed) and
``runs/img/top8_congestion.png`` (its global-route congestion), each
written by the flow's image stage of this build. Bank 8's layout is
bank 7's (``runs/img/bank7_final.png``).
