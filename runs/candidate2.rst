==========================
Second Release Candidate
==========================

1 Build
=======

Both revisions were rebuilt from an empty build folder by one ``make
signoff HANDOFF_UPDATE=1`` in a clean checkout of commit ``f471967``, with
the threads pinned as ``make signoff`` pins them: the base bank at 8, the
revised bank at 6 and both tops at 7. The build started at 15:33 UTC. The
levels it built are named bank 7 and top 7 (base outline) and revised
bank 4 and revised top 4. Every level starts from the synthesized netlists
of the base outline: the revised ``1_synth.v`` of each level is a copy of
the base one, with the same SHA-256 (section 6).

Five flow changes separate this build from the release candidate build of
commit ``009c130`` (run record Release Candidate Build):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - bank slew margin of 30% in electrical repair, was 20%
       (``common.tcl``, commit ``f16ac8e``)
     - Bank 6 left 11 pins of ``u_table/net617`` at up to 324.8 ps against
       320 ps: global route had estimated the net at 251.6 ps, inside the
       20% margin, and extraction read 29% more.
   * - each stage reads its SDC again once parasitics are loaded or
       estimated (``common.tcl``, ``cts.tcl``, ``global_route.tcl``,
       ``eco.tcl``, ``views.tcl``, commit ``e4c50b4``)
     - A port budget counts from the register whose clock arrival stands
       nearest the registers' mean (the sign-off SDC helper's
       ``at_mean_arrival``), chosen under the parasitics present when the
       SDC is read. The ECO stage read its SDC before its SPEF and the final
       stage after it, so they chose different reference registers: on
       revised top 3's final database the hold of ``req0_header[2]`` to
       ``u_admission/u_input/in_header[2]`` reads +0.1 ps with the SDC read
       first and -4.5 ps, as the final stage and sign-off read it, with the
       SDC read after the SPEF. This is the difference between the ECO
       stage's read-back and the final stage that earlier records left
       unexplained. At global route the choice moved that path by 1.6 ps.
       A second read replaces every port delay (the written SDC keeps 486
       input delays, each on the new reference).
   * - top hold margin 20 ps, was 15; top setup margin 10 ps, was none
       (``common.tcl``, commit ``e4c50b4``)
     - Top 6 held +15.0 ps at the fast corner on global-route parasitics and
       +2.0 ps routed; revised top 3 met setup by 0.1 ps at global route and
       missed it by 2.3 ps routed.
   * - top slew margin of 30%, was 20% (``common.tcl``, commit ``e4c50b4``)
     - Top 6's worst pin read 113.6% of its limit once routed, and the ECO
       stage's flavour swaps left ``u_merge/place3838/A`` at 321.3 ps.
   * - top hold repair holds the port registers 10 ps more than the rest
       (``common.tcl``, commit ``f471967``)
     - On revised top 3, ``req0_header[2]`` to ``in_header[2]`` held
       +15.4 ps on global-route parasitics with the reference chosen there,
       and -4.5 ps routed: global route put the wire from the input buffer
       ``input95`` to the register at 19.1 fF and 36.1 ps, extraction at
       10.8 fF and 15.3 ps, and the register's clock leaf runs 49 ps after
       the reference register's. A hold uncertainty of 18 ps (the SDC's
       8 ps and 10 ps more) on the clock pins of the 132 registers that an
       input port reaches through buffers alone applies during hold repair
       only, as the banks' clock pins already had.

2 Run Times
===========

From the stage logs (build started 15:33 UTC):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Time
   * - both banks, synthesis to views, side by side (8 and 6 threads)
     - 53 minutes (views of both at 16:26)
   * - banks' sign-off runs beside the tops' builds (``-j 2``)
     - both SIGNOFF PASS by 17:00
   * - top 7, floorplan to detailed route (7 threads)
     - route started 17:00 and ended with no marker at about 19:50: about
       170 minutes, against 115 for top 6
   * - revised top 4, floorplan to views (7 threads)
     - routed with no marker at about 19:20, views at about 19:50

Top 7's detailed route took about 55 minutes more than top 6's. Its first
pass left about the same markers (19,424 against 19,585), but the later
passes took longer and more of them: the top now has about 50,000 cells
against 46,600, since the higher hold margin gave the scan links about
3,300 hold buffers at the clock tree, against about 520 in top 6 (section
3). With that, one ``make signoff`` of both revisions no longer ends within
the six hours that a release allows.

3 Results
=========

Setup WNS at the slow corner and hold WNS at the fast corner in ps, on
global-route parasitics up to global route and extracted after routing;
utilization from the stage reports (banks counted as macros at the top).

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank 7
     - Revised bank 4
     - Top 7
     - Revised top 4
   * - clock tree, setup / hold
     - +96.0 / +10.0
     - +97.8 / +10.1
     - +24.5 / +19.7
     - +30.9 / +19.7
   * - hold buffers at the clock tree (scan links, registers, crossings)
     - 60, 373, 0
     - 64, 310, 0
     - 3,370, 968, 68
     - 3,302, 1,017, 59
   * - global route, setup / hold
     - +62.5 / +10.2
     - +110.2 / +10.2
     - +12.8 / +20.0
     - +15.7 / +19.9
   * - global-route overflow
     - 0
     - 0
     - 5
     - 0
   * - detailed route, markers
     - 0
     - 0
     - 0
     - 0
   * - ECO stage, worst slew (share of limit) before / after swaps
     - 76.6% / 76.6%
     - 76.4% / 76.4%
     - 95.3% / 95.3%
     - 101.6% / 98.5%
   * - final (extracted), setup / hold
     - +78.9 / +3.9
     - +129.3 / +9.8
     - +11.2 / +5.3
     - +8.5 / +5.0
   * - cells; utilization
     - 18,624; 44.61%
     - 18,563; 52.39%
     - 49,999; 50.82%
     - 50,261; 52.23%

The 30% slew margin closed the bank's slew: no bank pin is over 77% of its
limit once routed (bank 6: 101.5%). Revised top 4's ECO stage read setup
+8.5 ps and hold +4.8 ps on the routed database, and its final stage
+8.5 ps and +5.0 ps: with the port budgets referenced after the parasitics
are read, the two stages agree (revised top 3: +0.1 against -4.5 ps).

The routed tops lost hold from global route as before: revised top 4 held
+19.9 ps at global route and +5.0 ps routed. The port registers' extra
10 ps kept their input paths positive.

The project's flat timing check reads the top's SDC on both netlists, so
its port-budget reference is chosen among the banks' registers too. That
is a reason why it read revised top 3's input hold at +5.1 ps where the
top-level run read -4.5 ps; this follows from how the reference is chosen
and was not measured separately.

The hold margin of 20 ps applies to the scan links as well as to the
functional paths, and the scan links took most of the new hold buffers.
A scan link is timed in shift mode at 10 ns, where hold is all that it
risks, so a margin of its own for scan links would give back most of these
cells; that is not done in this build.

4 Sign-off Runs
===============

Whole runs of ``make signoff`` (``--record``), each level in both modes:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Level
     - Verdict
     - Figures
   * - bank 7
     - PASS
     - 29 checks pass; setup +78.9 ps, hold +3.9 ps, IR 0.37% (2.60 mV),
       power 30.08 mW, port-register skew 12.6 ps, clock skew 55.0 ps.
   * - revised bank 4
     - PASS
     - 29 checks pass; setup +129.6 ps, hold +9.8 ps, IR 0.33% (2.31 mV),
       power 30.11 mW, port-register skew 27.9 ps, clock skew 52.3 ps.
   * - revised top 4
     - PASS
     - 30 checks pass; setup +8.5 ps, hold +4.5 ps, power 154.85 mW.

The own checks of the revised build ran beside revised top 4's run. Flat
timing passes in both modes at both corners (setup +8.5 ps, fast-corner
hold +7.4 ps); the Liberty arc check fails on all 48 of its samples (8 a
corner at each level), the model's clock-to-output above the layout's by
13 to 22 ps at the fast corner for the top. This build is the first whose
views read the SDC after the SPEF, while the check reads it before; the
cause has not been examined.

5 Tops and Open Runs
====================

Top 7 (base outline) routed with no marker. Its ECO stage read setup
+11.2 ps and hold +4.6 ps on the routed database, with nine setup swaps and
its worst slew at 95.3% of the limit (top 6: 113.6% before the swaps); its
final stage read +11.2 ps and +5.3 ps. Its views were built at about 20:15.

The session that ran this build ended before top 7's sign-off run and own
checks had finished, and before the revised outline's exit check on the
two routed tops; ``make signoff`` resumes them from the stages that
are done. Revised top 4's sign-off run and own checks are in section 4 and
section 6 where they finished.

6 Same Netlists
===============

The synthesized netlists of both revisions, by SHA-256 (the same as those of
every build since bank 5 and top 5)::

    eef6548a89fcc9e3a93c1ee68461602f4c54e87a51668730191fa18227e1871f  rbm_bank/base/1_synth.v
    eef6548a89fcc9e3a93c1ee68461602f4c54e87a51668730191fa18227e1871f  rbm_bank/revised/1_synth.v
    a13c18ab6fde71e19d6af3d3d3d9b61fa015c5f9cf0a062a78a96590fe646901  rbm_top/base/1_synth.v
    a13c18ab6fde71e19d6af3d3d3d9b61fa015c5f9cf0a062a78a96590fe646901  rbm_top/revised/1_synth.v

7 Pictures
==========

``runs/img/top4_revised_final.png`` (revised top 4 routed),
``runs/img/top4_revised_congestion.png`` (its global-route congestion) and
``runs/img/bank7_final.png`` (bank 7 routed), ``runs/img/top7_final.png``
(top 7 routed), each written by the flow's
image stage of this build.
