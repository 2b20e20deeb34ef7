=============
Release 1.0
=============

1 Build
=======

Release 1.0 is the build of the fourth release candidate (run record Fourth
Release Candidate): ``make signoff HANDOFF_UPDATE=1`` of commit ``0d2de54``
in a clean checkout with an empty build folder, threads pinned (base bank 8,
revised bank 6, base top 8, revised top 6). Its levels are bank 9, top 9,
revised bank 6 and revised top 6, each SIGNOFF PASS in that run, and its
own checks and the revised outline's exit check pass. Its steps took
5 hours 34 minutes, in two pieces: a stop ended the 2-minute exit check,
which then ran again on the same folder.

The release bars ran on that build by ``make signoff RELEASE=1`` at commit
``f0f5a2d``, in the same checkout and build folder, from 08:58 UTC on
25 December. Between ``0d2de54`` and ``f0f5a2d`` only documents, run
records, the committed hand-off views and manifests, the pending list's
text and the own checks (the flat timing check's parasitics item and its
new bad input) changed. No RTL, constraint, flow or sign-off configuration
file changed, so every one of the 164 stage commands of the run found its
stamp (``up to date``) and none ran again. The committed hand-off views are
those that the build wrote, so each ``rebuilt`` check held them to it.

2 Release Bars
==============

Each level ran ``signoff run ... --release``, whose ``record`` check compares
the run's main figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Level
     - Verdict
     - Figures
   * - bank 9
     - PASS
     - 30 checks pass, ``record`` 19 of 19 (every figure equal to the
       recorded one); setup +78.9 ps, hold +3.9 ps, 30.08 mW (08:59 to
       09:32, ``-j 2``).
   * - revised bank 6
     - PASS
     - 30 checks pass, ``record`` 19 of 19; setup +129.6 ps, hold
       +9.8 ps (08:59 to 09:30).
   * - revised top 6
     - PASS
     - 31 checks pass, ``record`` 20 of 20; setup +24.0 ps, hold +10.0 ps,
       IR 1.09% (7.62 mV), 154.73 mW (09:30 to 10:42, ``-j 6``).
   * - top 9
     - PASS
     - 31 checks pass, ``record`` 20 of 20; setup +24.7 ps, hold +1.0 ps at
       the fast corner (+5.3 ps typical, +10.6 ps slow, each from the input
       ``req1_header[50]``), IR 0.95% (6.66 mV), 154.38 mW; port registers
       clocked at a mean of 562.9 ps (``clk``, 458 registers, skew 25.1 ps)
       and 550.2 ps (``axi_clk``, 83) at the slow corner, 330.5 and
       320.4 ps at the fast (09:32 to 10:59, ``-j 6``).

The lines of the base bank's ``record`` check read, for example::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rbm_bank-base: 30 passed; not applicable: frozen, antenna, levels, faults

``faults`` is not applicable at any level, since no ``[[fault]]`` is listed.

The tops' runs took 72 and 87 minutes against 53 and 50 with ``--record``,
since the two ran side by side with each other and with the own checks.
The ``drc`` check, the last to end, ended 5,237 s into the base top's run
against 3,004 s in its recorded run, on the same 273 of the die's 1,363
windows.

3 Own Checks and Exit Check
===========================

The own checks ran beside each top's run at ``f0f5a2d``, whose flat timing
check no longer passes over a name that it cannot resolve. Each revision
gave 243 results, every one a pass:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - Base outline
     - Revised outline
   * - flat timing, func, slow, setup
     - +24.7 ps
     - +24.0 ps
   * - flat timing, func, fast, hold
     - +3.9 ps
     - +9.8 ps
   * - loaded nets without parasitics
     - 0 (every mode and corner)
     - 0 (every mode and corner)
   * - run
     - 09:32 to 10:09
     - 09:30 to 10:08

The exit check then read both routed tops (11:00 to 11:02) and passed:
500 west, east and north pins keep their chip coordinates, edge, layer and
size, and the keep-out of revised top 6 holds no instance and no M1 to M4
shape::

    PASS: 500 west, east and north pins keep their chip coordinates, edge, layer, size, on the revised die's tracks, and the keep-out keeps its chip coordinates
    EXIT_REVISED PASS

``make signoff RELEASE=1`` ended at 11:02 with every step passed, 2 hours
4 minutes after it began.

4 Open
======

The release build's ``make signoff`` did not end in one piece: a stop
ended its last step, the exit check, a minute after it began, and the
check passed when run again (run record Fourth Release Candidate,
section 6). Its steps took 5 hours 34 minutes against the six-hour limit.
No ``make signoff RELEASE=1`` has run from an empty build folder in one
piece.

The base top's detailed route spends about 43 minutes with one core busy
on its last 35 markers, most of them at the west edge under the first M5
strap pair (run record Fourth Release Candidate, section 4). Clearing them
needs a change of the supply grid and another whole build, and was not
made for this release.

Top 9's hold margin, +1.0 ps at the fast corner from ``req1_header[50]``,
is the thinnest of the release. Top mutant 6 survives, with its argument in
the pending list. The ECO stage repairs by cell flavour swaps only.
