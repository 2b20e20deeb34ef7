==================
Revised Outline
==================

1 Runs
======

The revised outline (specification, section 12.6: die 460.80 x 244.80 um,
banks 110.640 x 110.16 um, placed 43.20 um north of the base origin) is
built from the synthesized netlists of the base outline, as the base is.
These runs follow revised bank 1 and revised top 1 (``runs/closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Run
     - Flow commit
     - What it built
   * - revised bank 2
     - ``81b5d95``
     - ``make VARIANT=revised THREADS=6 bank-views`` from the base bank's
       synthesized netlist to GDS and views (about 50 minutes, 34 of them in
       detailed route), then ``make handoff-bank`` and the whole
       ``signoff run signoff/rbm_bank.toml -D variant=revised --record``
       (``-j 5``, 11 minutes)
   * - revised top 2
     - ``81b5d95``
     - ``make VARIANT=revised THREADS=6 TOP_THREADS=10 -o top-synth
       handoff-views`` on revised bank 2's views, from the copy of the base
       top's synthesized netlist (see below)

``-o top-synth`` keeps make from bringing the base top's synthesis up to
date. That target depends on the base bank's views, and since the flow
scripts changed after bank 5 (the two changes below), make would otherwise
rebuild the base bank first. The base top's ``1_synth.v`` reads none of the
changed scripts, and the revised top's copy of it is the one its stamp
records. A first start without the option rebuilt the base bank's stages up
to the clock tree before it was stopped (``runs/closure.rst``, section 4.2).

Two flow changes separate these runs from revised bank 1 and revised top 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause and effect
   * - far SRAM clock buffer, revised bank only (``cts.tcl``)
     - In revised bank 1, the branch net of ``clkbuf_3_7__f_clk`` carried
       two SRAM clock pins of 25 fF each, one of them (``u_desc2``) 73.8 um
       from its driver, and was routed 62.7 um on M3 and 21.9 um on M2. Its
       near loads read 175 to 225 ps of slew at the slow corner, and the
       leaf buffer ``clkbuf_leaf_46_clk`` took 52.5 ps of wire delay and
       clocked the 32 port registers of ``u_table/g_word[42].owned_q`` 69.0
       ps after the port registers' mean, against 58.8 ps. An SRAM clock pin
       over 40 um from its driver now gets a BUFx12 halfway there. The base
       bank has the same far pin (69.3 um) but no port register behind that
       branch (14.2 ps of skew), and keeps its signed-off tree: the rule is
       off there and at the top, which leaves their databases as they were.
   * - top global-route derating (``common.tcl``)
     - The detailed router's first iteration on top 5 left 25,753 markers,
       16,761 of them on M2 (9,087 end-of-line keep-outs at pin access),
       while M5 and M7 carried 6% of the wire; its first three iterations
       took 77 of its 173 minutes. The top's global route now derates M2 by
       0.6, M3 by 0.45, M4 by 0.3 and M5 to M7 by 0.15 (a flat 0.25 before).
       On top 5's tree, global routing alone took M2's demand from 250,330
       to 152,960 and M5's from 63,909 to 115,659, with 2.9% more wire and
       no overflow either way. The bank keeps a flat 0.25.

2 Revised Bank 2
================

2.1 Results
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS, fast (ps)
     - Cells
     - Utilization
     - Note
   * - placement
     - +214.0 (ideal clock)
     - \-
     - 17,056
     - 50.84%
     -
   * - clock tree
     - +97.8
     - +10.1
     - 18,400
     - 52.48%
     - 1 SRAM clock buffer, 299 hold buffers (62 scan, 232 register, 5 SRAM)
   * - global route
     - +109.6
     - +10.1
     - 18,410
     - 52.49%
     - overflow 0
   * - detailed route
     - +123.3
     - \-
     - 18,410
     - 52.49%
     - 0 markers, 34 minutes
   * - ECO (extracted)
     - +120.5
     - +8.6
     - 18,410
     - 52.49%
     - no cell touched
   * - final (extracted)
     - +117.9
     - +9.5
     - 18,410
     - 52.49%
     -

2.2 Port-Register Skew
----------------------

Sign-off's port-register skew of the revised bank, before and after the
far SRAM clock buffer (worst port register against the mean of the 1,192
port registers, func mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Revised bank 1
     - Revised bank 2
     - Limit
   * - slow
     - 69.0 ps (``g_word[42].owned_q``)
     - 30.8 ps (``g_word[42].owned_q[13]``)
     - 58.8 ps
   * - typical
     - 61.7 ps
     - 28.0 ps (``g_word[44].owned_q[7]``)
     - 58.8 ps
   * - fast
     - not in revised bank 1's record
     - 26.1 ps (``g_word[44].owned_q[7]``)
     - 58.8 ps

The sign-off log's lines::

    port_skew/func/SS/clk 0.030847 ns (at most 0.0588), u_table/g_word[42].owned_q[13]$_DFF_P_/CLK at 0.3475, mean 0.3167; 0 of 1192 port registers over
    port_skew/func/TT/clk 0.027963 ns (at most 0.0588), u_table/g_word[44].owned_q[7]$_DFF_P_/CLK at 0.2516, mean 0.2237; 0 of 1192 port registers over
    slew/func/TT 19.202 ps (at most 60), u_free/push_low[10]$_DFF_P_/CLK; 0 of 3036 pins over

2.3 Sign-off and Own Checks
---------------------------

The whole run ended::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  slack        36 of 36 items passed, 100 s
    PASS  clocks       10 of 10 items passed, 385 s
    PASS  ir           2 of 2 items passed, 518 s
    PASS  drc          3 of 3 items passed, 620 s
    figures: ... die_area_um2=12188 ... power_mw=30.096 period_ns=1.176
             setup_slack_ns=0.11805 hold_slack_ns=0.009474 ...
    SIGNOFF PASS rbm_bank-revised: 29 passed; not applicable: frozen, antenna, levels, faults, record

The bank's own checks on the same build (the parts of ``make own-checks
VARIANT=revised`` that need no top, 2 threads; one of the five channel
lines and one of the three scan-enable lines shown, all passed)::

    PASS  utilization/rbm_bank-revised/utilization     52.49% (cells 2711.2 + taps 47.4 + macros 3511.2 = 6269.8 um2 over 11945.6 um2), limit 53%
    PASS  slvt_share/rbm_bank-revised/slvt             14.08% (SLVT 2592, LVT 6200, RVT 9618 of 18410 cells), limit 32%
    PASS  channels/rbm_bank-revised/u_desc1/u_mem-u_desc0/u_mem plain channel 1.968 um wide, limit 10 um, x 0.540 to 17.260, y 65.616 to 67.584 um
    PASS  scan_enable/rbm_bank-revised/enable_pins     3137 of 3137 SE and scan_en pins on scan_en
    PASS  port_nets/rbm_bank-revised/ports             188 ports of 6_final.v compared with 6_final.odb, 0 differ
    PASS  scan_shift/rbm_bank-revised/chain-0          1518 flip-flops, pattern returned upright
    PASS  scan_shift/rbm_bank-revised/chain-1          1518 flip-flops, pattern returned upright

The ten worst setup and hold endpoints are in
``runs/paths/bank2_revised.txt``, the pictures in
``runs/img/bank2_revised_final.png`` and
``runs/img/bank2_revised_congestion.png``.

3 Revised Top 2
===============

3.1 Results
-----------

Revised top 2 was built at 10 threads on revised bank 2's views, from
floorplan to views in 131 minutes (top 5: about 3.5 hours at 12 threads).
Its figures at each stage are given in this table (slow corner setup WNS and
fast corner hold WNS in ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (fast)
     - Cells
     - Utilization
     - Note
   * - placement
     - +118.5 (ideal clock)
     - \-
     - 41,910
     - 51.51%
     - 9.3 minutes
   * - clock tree
     - +37.5
     - +15.0
     - 46,379
     - 52.00%
     - 1,271 hold buffers (scan 550, register 670, crossing 51)
   * - global route
     - +9.1
     - +15.0
     - 46,610
     - 52.02%
     - overflow 0 (revised top 1: 1 on M2)
   * - detailed route
     - +34.9
     - \-
     - 46,610
     - 52.02%
     - 0 markers after 12 iterations, 78 minutes
   * - ECO (extracted)
     - +20.0
     - +2.2
     - 46,610
     - 52.02%
     - 6 drivers to SLVT for slew, 66 hold swaps, no wire changed; 4
       slew pins left
   * - final (extracted)
     - +20.0
     - +3.5
     - 46,610
     - 52.02%
     -

Utilization is that of the top's stage reports, with the banks counted as
macros; the own check counts the top's cells over the area outside the
banks (15.37%).

3.2 Detailed Route
------------------

The top's global-route derating (section 1) is the one change of the top's
flow since top 5. The detailed router's iterations against top 5's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Top 5 (12 threads)
     - Revised top 2 (10 threads)
   * - 0
     - 25,753 markers, 24.1 min
     - 17,908 markers, 17.8 min
   * - 1
     - 5,704, 33.6 min
     - 3,176, 27.5 min
   * - 2
     - 4,991, 19.4 min
     - 2,601, 14.8 min
   * - 3
     - 450, 16.7 min
     - 119, 8.8 min
   * - 4
     - 187, 12.7 min
     - 51, 3.7 min
   * - later
     - 57, 44, 44, 2, 2, 2, 0 in 63 min
     - 33, 30, 30, 2, then 0 in about 5 min
   * - total
     - 173 min
     - 78 min

M2 held 11,094 of the first iteration's markers (16,761 in top 5). The
revised outline is 43.20 um shorter, so the two runs differ in more than the
derating, and their thread counts differ: the comparison shows the order of
the gain, not its exact size. The base top has not been routed with the
derating.

3.3 Slew Left After the ECO Stage
---------------------------------

Four pins stay over the 320 ps slew limit at the slow corner in the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew (ps)
     - Cause
   * - ``place2388/A``
     - 361.6
     - an OA21x2 in ``u_admission/u_return`` drives 165.3 um of wire
   * - ``place2616/Y``
     - 333.2
     - a BUFx2 placement buffer on the decide stage's ``pop_header[243]``
       drives 230.0 um
   * - ``u_merge/place3860/A``
     - 331.8
     - ``u_bank1``'s ``result_desc[86]`` output drives 158.7 um
   * - ``place2617/Y``
     - 329.4
     - a BUFx2 on ``pop_header[244]`` drives 227.6 um

Repair at global route passed them with its 20% slew margin on estimated
parasitics. The ECO stage swapped six drivers to SLVT (worst pin from
122.6% to 113.0% of the limit), and a larger footprint would need its
new-wire path, which stays off (``runs/eco_stage.rst``). The flow's
electrical repair at the top now also bounds each wire to 160 um (commit
``5029f17``); on revised top 2's placed database that finds 59 long wires.
That bound has not been through a routed build.

3.4 Hold at the Bank Inputs
---------------------------

Flat timing of revised top 2 with revised bank 2 misses hold at the fast
corner on the header inputs of ``u_bank1``::

    FAIL  flat_timing/rbm_top-revised/func-fast/hold   WNS -4.1 ps, TNS -30.1 ps, worst through a bank pin -4.1 ps
    FAIL  flat_timing/rbm_top-revised/shift-fast/hold  WNS -0.2 ps, TNS -0.2 ps, worst through a bank pin -0.2 ps

The worst path runs from ``u_admission/u_decide/g_pop_header[1].header_q[19]``
to ``u_bank1/u_store/header_q[19]``. The figures along it:

.. list-table::
   :header-rows: 1

   * - Reading
     - Slack at ``u_bank1/pop_header[19]`` (ps)
   * - top on the bank's views, global route
     - +15.2
   * - top on the bank's views, routed and extracted, before the ECO swaps
     - \-3.2
   * - the same after the ECO stage's 66 swaps to RVT
     - +3.5
   * - flat, both netlists with their SPEF
     - \-4.1

The ECO stage aims at 9.2 ps on bank inputs (2 ps plus the 7.2 ps by which
flat timing of top 4 read worse than the top on bank 4's views). Its swaps
stopped at RVT, the slowest flavour it uses, with +3.5 ps on the view, and
the flat figure lies 7.6 ps below that, close to the 7.2 ps measured in
top 4. The routed and extracted top lost about 18 ps of hold on these paths
against global route, more than in top 5, whose bank pins held +6.3 ps in
flat timing.

The port-register clocks pass in both corners, but show the bank side late:
at the fast corner the banks' port registers take their clock at 378.9 to
389.9 ps (mean of each bank) against 341.8 to 354.4 ps for the top registers
that face them, 31 to 47 ps later (top 5: 3 to 21 ps). At the clock tree the
bank clock pins were set on their target within 0.7 ps on estimated
parasitics, so the extraction moved the top's own tree earlier against the
bank branch. A late capture clock at the bank is what the hold at its inputs
pays for.

Not made: hold buffers on the routed top (the ECO stage's new-wire path
stays off), or a rebuild with the bank branch set on extracted figures or a
larger hold margin on bank inputs before routing. The miss is listed in
``signoff/pending`` under the own check's name.

3.5 Sign-off, Exit Check and Own Checks
---------------------------------------

The whole sign-off run of revised top 2 (``signoff run signoff/rbm_top.toml
-D variant=revised -j 10 --record``, 48 minutes, figures in
``runs/signoff.csv``) ended::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lvs          ...
    PASS  drc          3 of 3 items passed, 2041 s
    FAIL  electrical   ... (open under signoff/pending)
            fail slew/func/SS: 4 pins over; worst place2388/A 0.3616 ns (at most 0.32), place2616/Y 0.3332 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; ...
    PASS  slack        36 of 36 items passed, 2113 s
    PASS  clocks       16 of 16 items passed, 2703 s
    PASS  ir           2 of 2 items passed, 3424 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... die_area_um2=1.128e+05 ... power_mw=154.54 period_ns=1.176
             setup_slack_ns=0.019966 hold_slack_ns=0.002668 ...
    SIGNOFF OPEN rbm_top-revised (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, faults, record

Setup reads +20.0 ps and hold +2.7 ps (``req0_valid`` to
``u_admission/u_input/pin_valid[0]`` at the fast corner). IR drop is 1.09%
on VDD (7.62 mV at ``u_bank2``) against 1.5%, the worst clock pin 25.7 ps at
the typical corner, and port-register skew 30.8 ps for clk and 36.7 ps for
axi_clk at the slow corner. Sign-off's DRC ran on its own sample of windows.
The only open check is the slew of section 3.3. The levels check passed on
revised bank 2's whole run (section 2.3).

The exit check of the revised outline (``make exit-revised``) on the routed
base top 5 and revised top 2::

    PASS: 500 west, east and north pins keep their chip coordinates, edge, layer, size, on the revised die's tracks, and the keep-out keeps its chip coordinates
    PASS  keepout/rbm_top-revised/cells                no instance inside, box x 149.280 to 173.280, y 31.200 to 55.200 um
    PASS  keepout/rbm_top-revised/M1                   no shape inside
    EXIT_REVISED PASS

``make own-checks VARIANT=revised`` (4 threads) on the same build: 241 items
passed and 2 failed, the flat-timing hold items of section 3.4. Among those
that passed: flat setup (+20.0 ps at the slow corner in func) and slow-corner hold,
port-register clocks at both corners (section 3.4), utilization (bank
52.49%), SLVT share (bank 14.08%, top 18.87%), channels (6.000 um between
banks), keep-out, scan enable, port nets of both netlists (188 and 536
ports, none differ), scan shift through all 16 chains of the final top
netlist (eight bank chains of 1,518, the axi_clk chain of 85, seven clk
chains of 970 or 971) and both bank chains, the reset simulation, and the
abstract pins and 144 timing-model arcs of both levels' views.

The ten worst setup and hold endpoints are in ``runs/paths/top2_revised.txt``,
the pictures in ``runs/img/top2_revised_final.png`` and
``runs/img/top2_revised_congestion.png``.

4 Unchecked and Open
====================

- Revised top 2 is not signed off: four pins over the slew limit
  (section 3.3), and flat timing misses hold at the fast corner by 4.1 ps
  at ``u_bank1``'s header inputs (section 3.4). Both are in
  ``signoff/pending``. Their fixes (the wire bound in the top's electrical
  repair, committed; hold buffers on the routed top, or the bank branch set
  on extracted figures) need a rebuild or the ECO stage's new-wire path.
- Revised top 2 ran at 10 threads and revised bank 2 at 6, where
  ``make signoff`` pins the tops at 7: neither top build repeats exactly in
  that run.
- The base top has not been routed with the global-route derating, and the
  flow at the head of the repository, with the wire bound, has built
  neither top.
- ``make signoff`` for both revisions side by side has only been dry-run
  (``make -n``); release 1.0 has not been made.
- The revised top's build used ``make -o top-synth`` (section 1).
