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
