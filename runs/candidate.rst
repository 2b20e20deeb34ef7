========================
Release Candidate Build
========================

1 Build
=======

Both revisions were rebuilt from an empty build folder by one ``make
signoff HANDOFF_UPDATE=1`` in a clean checkout of commit ``009c130``, with
the threads pinned as ``make signoff`` pins them: the base bank at 8, the
revised bank at 6 and both tops at 7. The levels it built are named bank 6
and top 6 (base outline) and revised bank 3 and revised top 3. It was meant
as the release build; it does not close (section 3), so release 1.0 is not
made from it. Every level
starts from the synthesized netlists of the base outline: the revised
``1_synth.v`` of each level is a copy of the base one, with the same
SHA-256 (section 6).

``HANDOFF_UPDATE=1`` copies each level's built text views over the committed
ones before that level's sign-off run, so these runs hold the views of this
build; a later ``make signoff`` without it holds a fresh build to them.

Four flow changes separate this build from top 5, bank 5, revised bank 2
and revised top 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - top global-route derating (``common.tcl``, commit ``81b5d95``)
     - Revised top 2 used it; the base top had not been routed with it
       (``runs/revised.rst``, section 1).
   * - top wire bound of 160 um in electrical repair (``common.tcl``,
       commit ``5029f17``)
     - Revised top 2 left four pins at 329 to 362 ps against the 320 ps
       slew limit, each a single driver on 159 to 230 um of wire
       (``runs/revised.rst``, section 3.3).
   * - bank inputs held 20 ps before the registers' mean arrival, was 10
       (``rbm_bank.sdc``, commit ``6b4eb52``)
     - Flat timing of revised top 2 read hold 7.6 ps below the top on the
       bank's views at ``u_bank1``'s inputs. The bank's own hold repair
       carries that margin for every input that the top does not repair.
   * - top hold repair holds the banks' inputs 15 ps more than the rest
       (``common.tcl``, commit ``03c78dc``)
     - Revised top 2 held +15.2 ps at ``u_bank1/pop_header[19]`` on the
       bank's views at global route and -3.2 ps once routed and extracted.
       A hold uncertainty of 23 ps (the SDC's 8 ps and 15 ps more) on the
       banks' clock pins during hold repair alone lifts the repair target
       there; on revised top 2's global route it took that pin from +15.2
       to +0.2 ps, as it should. Reports and sign-off read the SDC alone.

Three faults of ``make signoff`` itself were found on the first starts of
this build and fixed before the build that this record describes
(commits ``48352fb`` and ``009c130``): the revised top skipped its own
synthesis stage (``-o top-synth``), so a clean build had no revised
``1_synth.v``; ``--record`` and ``--release`` together are refused by
``signoff``, so a release now follows a recorded run; and both revisions'
streams wrote the same temporary port-stub file of the base top's
synthesis side by side. The stages that those starts had finished (both
banks to their views, the base top's synthesis and the tops' global
placement) were kept, since their inputs were the same; a stage is redone
only when its inputs' content changes.

2 Run Times
===========

The stage logs give these times (the build started at 05:44 UTC; the
stages that the first starts had finished were reused, section 1).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Time
   * - both banks, synthesis to views, side by side (8 and 6 threads)
     - 57 minutes to the base bank's views, 63 to the revised bank's
   * - base top, floorplan to views (7 threads)
     - about 3 hours, 117 minutes of it in detailed route
   * - revised top, floorplan to views (7 threads)
     - about 2.5 hours, 98 minutes of it in detailed route
   * - banks' sign-off runs beside the tops' builds (``-j 2``)
     - 35 to 45 minutes
   * - tops' sign-off runs beside the own checks (``-j 6``, 2 threads)
     - about 60 minutes (base top run from 09:45 to 10:48)

So one ``make signoff`` of both revisions takes about 5.5 hours from an
empty build folder on this machine, within the six hours that a release
allows, with no time left for a second top run.

3 Results
=========

Setup WNS at the slow corner and hold WNS at the fast corner in ps, on
global-route parasitics up to global route and extracted after routing.
Utilization is that of the stage reports (banks counted as macros at the
top).

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank 6
     - Revised bank 3
     - Top 6
     - Revised top 3
   * - placement (ideal clock), setup
     - +210.2
     - +214.0
     - +86.7
     - +114.9
   * - clock tree, setup / hold
     - +95.7 / +10.1
     - +97.8 / +10.1
     - +23.0 / +14.8
     - +42.4 / +14.7
   * - hold buffers at the clock tree
     - 438
     - 379
     - 1,128
     - 1,150
   * - global route, setup / hold
     - +41.0 / +10.0
     - +110.1 / +10.1
     - +0.3 / +15.0
     - +0.1 / +15.0
   * - global-route overflow
     - 0
     - 0
     - 3 (2 on M2, 1 on M4)
     - 0
   * - detailed route, setup; markers
     - +88.1; 0
     - +123.3; 0
     - +23.4; 0
     - +32.0; 0
   * - ECO stage, setup / hold
     - +65.0 / +7.0
     - +131.1 / +9.8
     - +11.5 / +2.2
     - \-2.3 / +0.1
   * - final (extracted), setup / hold
     - +72.8 / +7.0
     - +128.9 / +9.8
     - +11.5 / +2.0
     - \-2.3 / \-4.5
   * - cells; utilization
     - 18,580; 44.73%
     - 18,488; 52.52%
     - 46,631; 50.69%
     - 46,684; 52.06%

What each level left open:

* Bank 6: 11 pins over the 320 ps slew limit (worst 324.8 ps at the slow
  corner in sign-off, 326.4 ps in the flow's extraction), all loads of
  ``u_table/net617``: one BUFx10 drives 48 A2 pins over 53 x 19 um. The
  driver's own output slew is 56 ps, so the slew is the wire's. Global route
  estimated 251.6 ps at the worst pin, inside the repair's 20% margin
  (267 ps); extraction read 29% more. The ECO stage's SLVT swap of the
  driver took the worst pin from 103.5% to 102.0% of the limit. On bank 6's
  global-route database a 30% margin buffers that net (154 ps there) with
  26 buffers on 15 nets, and 36 on revised bank 3: the flow at the head now
  keeps 30% in the bank, and no routed build has used it.
* Top 6: one pin over the slew limit in the flow's extraction,
  ``u_merge/place3838/A`` at 321.3 ps. Flat timing passes setup (+11.5 ps)
  and hold (+7.1 ps, bank pins +7.3 ps) at both corners in both modes.
* Revised top 3: setup -2.3 ps at the slow corner on
  ``u_admission/u_input/in_header[2]``, where the ECO stage's setup swaps
  took hold from -4.8 to -9.1 ps and were undone, and the final stage reads
  hold -4.5 ps at the fast corner on the top's input paths (``input95``
  and others), against +0.1 ps after the ECO stage's five hold swaps on the
  same database read back. Flat timing passes hold at both corners in both
  modes (+5.1 ps, bank pins +9.3 ps) and misses setup by 2.3 ps.

The two hold changes closed the hold across the bank boundary in both
revisions: flat fast-corner hold at the bank pins is +7.3 ps in the base
outline and +9.3 ps in the revised one, where revised top 2 read -4.1 ps.
The wire bound and the derating left the base top with one slew pin
(top 5: none) and revised top 3 with none (revised top 2: four). Both tops
routed to no marker.

4 Sign-off Runs
===============

Whole runs of ``make signoff`` (``--record``), each level in both modes:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Level
     - Verdict
     - Figures and misses
   * - bank 6
     - OPEN
     - 28 checks pass; setup +73.1 ps, hold +7.0 ps, IR 0.38%, power
       30.08 mW, port-register skew 13.0 ps; ``electrical`` open on 11 slew
       pins (pending row). This verdict is from a second run of the same
       build, made after the pending row was added; the first run failed on
       the same pins.
   * - revised bank 3
     - PASS
     - 29 checks pass; setup +129.1 ps, hold +9.8 ps, IR 0.33%, port-register
       skew 30.4 ps.
   * - top 6
     - FAIL
     - 28 checks pass (setup +11.5 ps, hold +2.0 ps, DRC, LVS, clocks,
       routing); ``electrical`` fails on ``u_merge/place3838/A`` at 321.3 ps;
       ``levels`` fails because the bank's report folder had been emptied
       by the second bank run, which was stopped for memory while both
       tops routed and run again later; with no bank report the run counted
       the banks at no power or drop (34.1 mW, IR 0.36%). A later
       ``--only levels,power`` run read 154.4 mW and left ``levels`` open.
   * - revised top 3
     - FAIL
     - 28 checks pass (DRC, LVS, clocks, IR 1.09%, power 154.4 mW);
       ``slack`` misses setup by 2.3 ps and hold by 4.5 ps (section 3), and
       ``electrical`` fails only on the stale pending row of revised top 2's
       slew pins, which is now removed.

5 Own Checks and Exit Check
===========================

``make own-checks`` of each revision ran beside its top's sign-off run, on
the same build.

Base build: 243 checks pass, none fails (flat timing in both modes at both
corners, port clocks, scan shift of every chain of both levels, reset
simulation, utilization, SLVT share, channels, keep-out, scan enable, port
nets, LEF pins and Liberty arcs of each corner). Revised build: 242 pass,
and flat setup at the slow corner fails by 2.3 ps (pending row). The exit
check passes: the west, east and north pins of the two routed tops agree in
chip coordinates, and the revised keep-out holds no cell and no M1 to M4
shape.

6 Same Netlists
===============

The synthesized netlists of both revisions, by SHA-256 (the same as those of
bank 5, top 5, revised bank 2 and revised top 2)::

    eef6548a89fcc9e3a93c1ee68461602f4c54e87a51668730191fa18227e1871f  rbm_bank/base/1_synth.v
    eef6548a89fcc9e3a93c1ee68461602f4c54e87a51668730191fa18227e1871f  rbm_bank/revised/1_synth.v
    a13c18ab6fde71e19d6af3d3d3d9b61fa015c5f9cf0a062a78a96590fe646901  rbm_top/base/1_synth.v
    a13c18ab6fde71e19d6af3d3d3d9b61fa015c5f9cf0a062a78a96590fe646901  rbm_top/revised/1_synth.v

