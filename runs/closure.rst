=========
Closure
=========

1 Runs
======

The closure pass starts from the second pass (bank 4 and top 4b, flow of
commit ``a108e74``) and removes each miss at its cause. The outline stays the
one fixed at RTL freeze (top 460.80 x 288.00 um, banks 110.640 x 129.60 um),
whose die areas are now goals of the locked limits. The runs are listed in
this table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Run
     - Flow commit
     - What it built
   * - bank CTS trials
     - ``7ebbce7`` and working copies
     - the clock-tree stage alone on bank 4's placed database, first with
       every HB delay cell freed for hold repair and a 15 ps input hold
       budget, then with HB1xp67 alone
   * - top trial
     - working copy of ``401555a``
     - placement, clock tree and global route of the top from top 4b's
       global placement, on bank 4's views (4 threads), without the scan
       reorder
   * - bank 5
     - ``b619d83``
     - ``make VARIANT=base bank-views`` (8 threads) from synthesis to GDS and
       views, on a new machine with an empty build folder (48 minutes, 34 of
       them in detailed route), then ``make handoff-bank`` and the whole
       ``signoff`` run with ``--record`` (``-j 4``). An earlier start at
       ``58cfe15`` reached detailed routing with the same figures up to
       global route and was lost with its machine.
   * - revised bank 1
     - ``b619d83``
     - ``make VARIANT=revised bank-views`` (6 threads) from the base bank's
       synthesized netlist (58 minutes, 41 in detailed route), then
       ``make handoff-bank VARIANT=revised`` and the whole ``signoff`` run
       with ``-D variant=revised --record`` (``-j 3``)
   * - top 5
     - ``b619d83``
     - ``make VARIANT=base top-final`` (12 threads) on bank 5's views, from
       synthesis
   * - top 5 sign-off
     - ``b619d83`` (configuration of ``451caa3``)
     - the whole ``signoff run signoff/rbm_top.toml --record`` (``-j 9``, 49
       minutes) on top 5 as built, its hand-off views from
       ``make handoff-top``

2 Classes
=========

2.1 Slew at the north inputs
----------------------------

Top 4b failed the slew limit at 39 pins, all behind north ports. The sign-off
extraction of the ``axi_araddr[11]`` port net shows why: one 4,065 ohm
segment of M3 runs the 132 um down the plain channel between ``u_bank2`` and
``u_bank3``, and 25 of the net's 29.7 fF are coupling to the two port wires
beside it at the minimum pitch. Every north port net was alike (4.2 to
5.8 kohm and 19 to 31 fF), so the SDC's BUFx2 outside driver left nine mouth
buffers over 0.32 ns at the slow corner::

    wire11571/A      0.320000    0.446861   -0.126861 (VIOLATED)
    wire11577/A      0.320000    0.444858   -0.124858 (VIOLATED)
    axi_araddr[7]    0.320000    0.327242   -0.007242 (VIOLATED)

The mouth buffers stood at the channel mouth already, but the placer had
left some output port buffers far down the band (``axi_rdata[29]`` 235.6 um
from its pin, 473 ps at the slow corner on the flow's extraction). The fix
has two parts. After timing-driven placement each north port's buffer is
placed four rows under the bank row, below its pin. Before global routing
every north port net gets a rule of three times the layer spacing, which
takes most of the coupling away. A wider wire is not used, because the
layers' width tables allow 0.09 um as the next M3 width.

The stage reports list every north port with its first cell, the distance
from the pin and the worst slew on the net (``reports/<stage>.north_ports``).
This table compares the worst figures.

.. list-table::
   :header-rows: 1

   * - Build
     - Stage
     - Worst distance, pin to first cell (um)
     - Worst slew on a north port net (ps, slow)
   * - top 4b
     - final, flow extraction
     - 244.6
     - 473.4
   * - top trial
     - placement, placement estimate
     - 135.9
     - 305.2
   * - top trial
     - global route, estimate without the rule
     - 139.0
     - 342.5
   * - top 5
     - placement, placement estimate
     - 133.6
     - 305.6
   * - top 5
     - final, flow extraction with the rule
     - 139.7
     - 285.8

The estimates before routing do not see the spacing rule, so only the
extracted figure of a routed top decides this class. In top 5 every north
port's first cell stands at the channel mouth (132.7 to 139.7 um from its pin,
which is the channel's length), and the worst north net reads 285.8 ps
(``retry_data[9]``), with ``axi_araddr[11]`` and ``[7]`` at 217.5 and
233.6 ps. The partial sign-off run of top 5 passed ``electrical`` in both
modes, and its pending row was removed. The six pins that the ECO stage of
top 5 found over the limit (worst 115.4%) were behind four inverters of the
decide stage and one of lookup, and it took their drivers to SLVT.

2.2 Clock-pin slew
------------------

One axi_clk flop of top 4b read 60.9 ps at the typical corner against 60 ps.
Its leaf net ``clknet_3_0_0_axi_clk`` drives nine flops of the AXI4-Lite
write data from a BUFx12 about 60 um away (y 43 to 89 um), because the tree
builder clustered these port registers by count. The leaf pass of the clock
tree stage skipped the net, since one of its loads is a dummy load, a BUFx4
with no output net, which the pass took for an inner tree buffer. Axi_clk
leaves of top 4b spanned up to 120 um.

The leaf pass now counts such dummy loads as loads, and splits each leaf
along its longer side until a group spans at most 25 um, each group with a
BUFx8 at its centre. Without the dummy-load fix the top trial added 158 leaf
buffers. The worst clock-pin slew of each clock is in the stage reports
(``clock_pin_slew_<clock>_ps``, slow corner, all corners loaded), where it
reads on estimated parasitics, and the sign-off figure at the typical corner
comes from the routed top only.

2.3 Hold across the bank boundary
---------------------------------

Flat timing of top 4b with bank 4 missed hold at the fast corner by 4.4 ps
at ``u_bank3/u_free/check_lane_q`` behind the bank input ``free_lane``, where
the top alone on the bank's fast view read +1.6 ps. The bank budgeted its
inputs with a minimum input delay of 0 at its registers' mean clock arrival,
so the 6.0 ps by which the bank's registers take their clock later in the
flat netlist than in its view belonged to neither level. Own port-clock
figures of top 4b at the fast corner give the insertion delays around it:

.. list-table::
   :header-rows: 1

   * - Registers
     - Insertion min / mean / max (ps)
   * - top clk port registers
     - 329.1 / 344.7 / 364.9
   * - u_bank0 port registers (143.6 ps inside the bank)
     - 349.5 / 355.2 / 372.3
   * - u_bank3 port registers
     - 361.5 / 367.2 / 384.3

The bank's constraints now hold every input 10 ps before that mean arrival
(``set_input_delay -min -10``), the measured 6.0 ps and 4 ps beside it, and
the bank's hold repair lengthens its input paths to match. Its views then
ease each input's hold arc by as much, so the top repairs less there. Flat
timing decides the class once top 5 is routed.

2.4 Hold repair at the top
--------------------------

Top 4's clock-tree stage inserted 4,177 hold buffers, every one a BUFx2. The
new report ``hold_classes`` follows each hold buffer to the endpoints it
serves. Top 4's buffers fell into these classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers, top 4
     - Buffers, top 4 rerun with the reorder
   * - scan SI (shift paths)
     - 3,579
     - 446
   * - register D
     - 738
     - 680
   * - clk to axi_clk crossing
     - 62
     - 48
   * - bank inputs, SRAM, output ports
     - 0
     - 0
   * - all (one buffer may serve several classes)
     - 4,177
     - 1,097

The scan links were short paths between flops on different clock leaves:
the stitch at global placement orders flops by location alone, so 4,100 of
6,868 links joined two leaves, whose unshared clock paths (each free leaf
has three or four delay stages, each gated group its own subtree) were 100
to 400 ps long. Their 5% derate, 8 ps of uncertainty and about 5 ps of SI
hold outweigh a QN to SI delay of about 30 ps. Links within one leaf needed
almost nothing (4 of 2,768 under the 15 ps margin). After the tree is built
each chain is now stitched again leaf by leaf in tree order
(``scan_reorder``), keeping its ports, flops and length, the axi_clk chain
alone and no chain end on a synchroniser's first stage.

The rerun of top 4's clock-tree stage with the reorder (top 4's scripts and
placed database) kept setup and hold WNS as they were (+32.5 / +14.6 ps) and
its netlist shifted all 16 chains at gate level. Scan wire between flops
grew from 16.4 to 22.7 mm, HPWL by 1.5%.

In top 5, built with the reorder from synthesis, the clock-tree stage
inserted 1,173 hold buffers: 491 for scan SI, 627 for register D inputs and
55 for the clk to axi_clk crossing, about 2.5% of the top's cells against
8.5% in top 4.

2.5 Bank utilization
--------------------

Bank 4 filled 45.06% of its core against 45%, 8.7 um2 of cells too many.
Its 1,031 hold buffers were BUFx2 (75.2 um2), because the platform bars every
``*xp*`` cell. Hold repair now may use HB1xp67 (0.058 um2, more delay for
its area), and in the bank the scan reorder removes most scan hold paths.

.. list-table::
   :header-rows: 1

   * - Bank, clock-tree stage
     - Hold buffers
     - Cell area (um2)
     - Utilization
   * - bank 4
     - 1,000 BUFx2
     - 2,828.3
     - 45.04%
   * - trial, all HB cells, 15 ps budget
     - 860 (821 HB4xp67)
     - 2,843.2
     - 45.15%
   * - trial, HB1xp67, 15 ps budget
     - 1,104
     - 2,821.4
     - 44.99%
   * - bank 5 (HB1xp67, 10 ps budget, scan reorder)
     - 354 (scan SI 61, register 293)
     - 2,778.2
     - 44.69%
   * - bank 5 routed (own utilization check)
     - 354
     - 2,779.1
     - 44.69%

Freeing every HB cell made the resizer take HB4xp67, larger than a BUFx2,
so only HB1xp67 is freed.

2.6 Netlists
------------

The netlist written from top 4's early placed database joined
``axi_awready``, ``axi_arready``, ``scan_out[10]`` and ``scan_out[12]`` to
the nets behind their port buffers. A repair buffer during timing-driven
placement had moved each port onto a new net and left the port's name on
the old one, and the writer names a port's net after the port. The later
flow buffers the ports before that placement, so the netlists of bank 4 and
top 4b were right (compared port by port), but nothing guarded the fault.
The final stage now gives every port's net the port's name and renames a
net that held it, and stops on two ports sharing a net. The own check
``port_nets`` compares every port's connections in a written netlist with
the database. It passes on bank 4 (188 ports) and top 4b (536 ports) and
fails on the early top and on the bad input ``port_name_left``. The
sign-off equivalence and LVS checks passed on both levels' netlists.

3 Bank 5 and Revised Bank 1
===========================

3.1 Results
-----------

Both banks routed with no global-route overflow and no router marker. Their
figures at each stage are given in this table (slow corner setup WNS and fast
corner hold WNS in ps, flow extraction from the ECO stage on).

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank 5 setup / hold
     - Bank 5 cells, utilization
     - Revised bank 1 setup / hold
     - Revised bank 1 cells, utilization
   * - placement
     - +210.2 / \-
     - 17,114, 43.29%
     - +214.0 / \-
     - 17,056, 50.84%
   * - clock tree
     - +95.7 / +10.1
     - 18,488, 44.69%
     - +96.5 / +10.1
     - 18,428, 52.49%
   * - global route
     - +40.2 / +10.1
     - 18,498, 44.69%
     - +100.9 / +10.1
     - 18,443, 52.50%
   * - ECO (extracted)
     - +59.5 / +5.1
     - 18,498, 44.69%
     - +104.8 / +5.2
     - 18,443, 52.50%
   * - final (extracted)
     - +63.6 / +5.1
     - 18,498, 44.69%
     - +111.8 / +5.2
     - 18,443, 52.50%

The ECO stage of either bank found nothing to repair (no pin over a limit,
worst slew 96.8% of its limit in bank 5, 18,665 wires compared and none
changed). The fast-corner hold of 5.1 ps is counted after the 10 ps input
hold budget of section 2.3, which the bank's own timing carries.

3.2 Sign-off
------------

The whole ``signoff`` run of bank 5 in both modes is SIGNOFF PASS (29 checks
passed, four not applicable), recorded in ``runs/signoff.csv``::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  slack        36 of 36 items passed, 261 s
    PASS  clocks       10 of 10 items passed, 616 s
    PASS  drc          3 of 3 items passed, 878 s
    SIGNOFF PASS rbm_bank-base: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup reads +63.4 ps and hold +5.1 ps, port-register skew 14.2 ps at the slow
corner against 58.8 ps, and the die area 14,338.9 um2 against the goal of
14,339 um2. The run held the committed hand-off text views to the ones just
built (``rebuilt``).

Revised bank 1 passed every check but ``clocks`` (28 passed). Its port
registers spread by 69.0 ps at the slow corner and 61.7 ps at the typical
corner against 58.8 ps, all 32 of them in one owned word::

    fail port_skew/func/SS/clk: 0.06904 ns (at most 0.0588), u_table/g_word[42].owned_q[13]$_DFF_P_/CLK at 0.3887, mean 0.3197; 32 of 1192 port registers over

The clock path of that word and of its neighbour ``g_word[41]`` differ at one
stage, the leaf buffer under the branch buffer ``clkbuf_3_7__f_clk``, which
drives 77.1 fF on 12 loads spread over 43 x 49 um (typical corner)::

     12   77.1   30.9   25.5 1301.8 ^ clkbuf_3_7__f_clk/Y (BUFx12_ASAP7_75t_L)
      4    5.8   18.1   89.3 1391.1 ^ clkbuf_leaf_46_clk/Y (BUFx8_ASAP7_75t_L)
     17   29.3   29.0   27.4 1303.9 ^ clkbuf_3_3__f_clk/Y (BUFx12_ASAP7_75t_L)
      4    5.4   12.4   29.7 1333.6 ^ clkbuf_leaf_51_clk/Y (BUFx8_ASAP7_75t_L)

The leaf buffer stands 24 um from its driver at the far end of that net, in
the densest part of the smaller bank's logic (congestion picture), so its
input edge arrives slowly. The miss stands in ``signoff/pending`` with this
cause. The fix is a bound on the span of the branch nets of the bank's tree,
or a repeater ahead of a far leaf, and it has not been made: it changes the
base bank's tree as well.

3.3 Own Checks
--------------

The layout, port and abstract checks of both banks ran on their final
databases and passed, as given in this table.

.. list-table::
   :header-rows: 1

   * - Check
     - Bank 5
     - Revised bank 1
   * - utilization (limit 45% / 53%)
     - 44.69%
     - 52.50%
   * - SLVT share (limit 32%)
     - 14.02%
     - 14.05%
   * - plain channels (limit 10 um)
     - 1.968 um
     - 1.968 um
   * - scan enable structure
     - 3,137 pins on scan_en, none other
     - 3,137 pins on scan_en, none other
   * - port nets of the final netlist
     - 188 ports, 0 differ
     - 188 ports, 0 differ
   * - abstract pins against the database
     - 190 pins, 236 boxes, 0 differ
     - 190 pins, 230 boxes, 0 differ

Flat timing and the scan shift need the top, and are given with it.

4 Top 5
=======

4.1 Results
-----------

Top 5 routed with no global-route overflow and no router marker. Its
figures at each stage are given in this table (slow corner setup WNS and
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
     - +89.7 (ideal clock)
     - \-
     - 41,944
     - 50.25%
     - 7.4 minutes
   * - clock tree
     - +24.4
     - +14.5
     - 46,186
     - 50.64%
     - 1,173 hold buffers, 6.2 minutes
   * - global route
     - +1.6
     - +15.0
     - 46,442
     - 50.67%
     - overflow 0
   * - detailed route
     - \-
     - \-
     - 46,442
     - 50.67%
     - 0 markers after 12 rounds, 173 minutes
   * - ECO (extracted)
     - +2.9
     - +4.0
     - 46,442
     - 50.67%
     - 5 drivers to SLVT for slew, no wire changed
   * - final (extracted)
     - +2.9
     - \-0.7
     - 46,442
     - 50.67%
     - all corners loaded in one session

The detailed route took 173 minutes against 115 for top 4. Its first round
left 25,753 markers (23,401 in top 4); rounds 6 to 12 worked on 44, then 2,
markers in single tiles, each round on one thread for up to 11 minutes.

The final stage's hold miss of 0.7 ps lies on the scan input of
``u_axi/bus_wdata[2]`` in the axi_clk chain (from ``scan_in[8]``, func
mode). The final database read back in a session of its own with the SPEF
that the stage wrote gives +3.95 ps on the same path with the slow and fast
corners loaded, and +2.27 ps with the fast corner alone, so loading several
corners is not what makes the stage's figure 3 to 5 ps worse; the stage reads
it in the session that extracted the parasitics, and the cause of the
difference was not found. Flat timing and sign-off read +0.9 and +0.4 ps
(section 4.2).

4.2 Sign-off and Own Checks
---------------------------

The whole sign-off run of top 5 (``signoff run signoff/rbm_top.toml -j 9
--record``, 49 minutes, figures in ``runs/signoff.csv``) ended::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 678 s
    PASS  ir           2 of 2 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 2012 s
            note: the deck ran on 273 of the die's 1363 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 2107 s
    PASS  slack        36 of 36 items passed, 2111 s
    PASS  clocks       16 of 16 items passed, 2554 s
    PASS  routing      6 of 6 items passed, 2905 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=1.3271e+05 ... power_mw=154.29 period_ns=1.176
             setup_slack_ns=0.00292 hold_slack_ns=0.000435 ...
    SIGNOFF PASS rbm_top-base: 30 passed; not applicable: frozen, antenna, faults, record

With bank 5's whole run (SIGNOFF PASS, section 3.2), both levels of the base
outline are signed off in both modes on one build. Setup reads +2.9 ps and
hold +0.4 ps. No pin is over the slew limit (worst 319.2 ps of 320 ps at the
slow corner, on a decide-stage inverter, from the partial run before it). The
worst clock pin reads 26.75 ps at the typical corner against 60 ps
(``u_reset/banks_ready``), where top 4b read 60.9 ps, and port-register skew
is 28.8 ps for clk and 16.2 ps for axi_clk at the slow corner, so the
clock-pin class of section 2.2 is closed on this build. The DRC check ran
its deck on a sample of 273 windows of 1,363, as sign-off draws them; the
other windows were not run. The committed hand-off views of top 5 equal the
rebuilt ones (``rebuilt``).

A partial run before it (``--only slack,electrical,clocks``) had failed
``electrical`` and ``clocks`` only on their pending rows, which held nothing
any more, and the rows were removed.

Flat timing of top 5 with bank 5 passed in both modes at both corners,
including the bank inputs that missed in top 4b::

    PASS  flat_timing/rbm_top-base/func-slow/setup     WNS 2.9 ps, TNS 0.0 ps, worst through a bank pin 245.8 ps
    PASS  flat_timing/rbm_top-base/func-fast/hold      WNS 0.9 ps, TNS 0.0 ps, worst through a bank pin 6.3 ps
    PASS  flat_timing/rbm_top-base/shift-fast/hold     WNS 0.9 ps, TNS 0.0 ps, worst through a bank pin 17.1 ps

The bank pins now hold 6.3 ps of hold where top 4b missed by 4.4 ps, so the
boundary class of section 2.3 is closed on this build. The port-register
clocks passed at both corners (bank offsets 3.1 to 20.7 ps against the
58.8 ps window). The
other own checks on top 5 and bank 5 passed: scan shift through all 16
chains of the final top netlist (8 bank chains of 1,518, the axi_clk chain
of 85, seven clk chains of 970 or 971) and both bank chains, the reset
simulation, utilization, SLVT share (18.95% at the top), channels (6.000 um
between banks), keep-out, scan enable, port nets of both netlists (536 and
188 ports, none differ) and the abstract pins and 72 timing-model arcs of
the top's views (``make own-checks`` parts, 3 threads). These own checks ran
on the same build before the sign-off run, which changed nothing in it.

After the sign-off run, a revised top build started from this work tree
brought the base bank's stages up to clock tree up to date with the changed
flow scripts (6 threads) before it was stopped: ``build/rbm_bank/base``
now holds new databases up to ``4_cts`` beside bank 5's routed and final
ones, which the runs above read and which were not touched. A rebuild of the
base outline starts from synthesis.

5 Unchecked and Open
====================

- Sign-off's DRC of top 5 ran on 273 of 1,363 windows (its own sample);
  the rest of the die was not run through the deck.
- The revised bank misses port-register skew (section 3.2), and the revised
  top reached global route only (revised top 1, 8 threads, on revised
  bank 1's views: overflow 1 on M2 after repair, setup +0.5 ps, utilization
  52.03% with the banks as macros). Its stages were run at 8 threads where
  the committed default is 12, so they are not a reference for a rebuild.
  Both are followed up in the run record Revised Outline (revised bank 2
  signed off, revised top 2 routed).
- The top's detailed route took 173 minutes, most of its last hour on one
  thread for a few markers in single tiles, so one revision of the whole
  flow with its sign-off takes about 5.5 hours on this machine, and the two
  revisions side by side would not fit the six hours that the release run
  allows without a faster route.
- The final stage of top 5 reads hold 0.7 ps short on one scan input,
  where the same database read back reads +2.27 to +3.95 ps and flat timing
  and sign-off read +0.9 and +0.4 ps; the cause of the stage's figure was
  not found (section 4.1). The ECO stage read +4.0 ps and made no hold
  swap, so the top's hold margin rests on 0.4 ps.
- The stage reports' clock-pin slews are slow-corner figures on estimated
  parasitics and read far above sign-off's typical-corner figure on
  extraction.
