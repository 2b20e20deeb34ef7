==================
Second Full Pass
==================

1 Runs
======

The second pass takes both levels of the base outline to GDS again, with the
fixes that the first full pass in the outline at RTL freeze called for. The
bank is one row taller (110.640 x 129.60 um), as derived again from bank 3
(specification, section 12.7). Every run started from an empty stage folder
except for synthesis, from the frozen RTL of commit ``0be946b``. The runs are
listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Run
     - Flow commit
     - What it built
   * - bank 4
     - ``ee755ff``, ECO, final and views ``69d6184``
     - ``make VARIANT=base bank-views`` (8 threads) to GDS and views, then
       the whole ``signoff`` run with ``--record``
   * - top 4
     - ``69d6184``
     - ``make VARIANT=base top-final`` (12 threads) on the views of bank 4
   * - top 4 sign-off
     - ``779d5ec``
     - the whole ``signoff`` run of top 4 with ``--record`` (``-j 10``)
   * - top 4b
     - ``a108e74``
     - ``make -o bank-views VARIANT=base top-final`` (12 threads): top 4 again
       from its ECO stage, whose script now repairs setup, hold and clock-pin
       slew by cell flavour swaps; then the whole ``signoff`` run with
       ``--record`` (``-j 14``)
   * - CTS trial
     - ``ee755ff``
     - the clock-tree stage alone on the placed top 3, on bank 3's views, to
       try the bank clock branch before the top run

The commits between ``ee755ff`` and ``69d6184`` change the top's hold margin
and thread count, the ECO stage and documents only. The bank's stage stamps were carried over
to the later commit, because no bank stage reads the top's margin, and the
bank's ECO stage ran with the ECO script of ``69d6184``. The ECO script of
``a108e74`` was run once on the routed bank 4 as well, in a scratch folder: it
found no pin over a limit, no setup or hold path under its target and no
clock pin over 58 ps, and made no swap, so bank 4's ECO database stands for it
(``make -o bank-views`` kept the bank's stamps for top 4b).

2 Changes
=========

Each miss of the first pass is given in this table with its cause and the
change made for this pass.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Miss in the first pass
     - Cause
     - Change
   * - Bank utilization 45.03% against 45%
     - the outline was derived from bank 2, 9.6 um2 smaller than bank 3
     - outline derived again from bank 3: banks of 129.60 um (base) and
       110.16 um (revised)
   * - Slew: 10 bank pins and 123 top pins over 0.32 ns
     - electrical repair ran before timing repair, on estimates, with no
       margin; at the top's global route 34 pins were left over the limit
     - ``repair_design -slew_margin 20 -cap_margin 20``, and a second
       electrical pass after timing repair in the clock-tree and global-route
       stages; the ECO stage swaps the drivers of any pin still over the limit
       to SLVT, which keeps every wire
   * - Top IR drop 10.35% against 1.5%
     - the top's supply pins were only the ends of its M7 straps at the north
       and south edges, so the bank row drew its current along up to 66 um of
       M7
     - the M7 straps are the top's supply pins (``-pins M7``), as the
       integration guide, section 8, gives them: the chip grid feeds them from
       above along their length
   * - 18 M4.S.2 markers at the west pins
     - the M4 pins, 0.288 um long, ended 14 nm short of the M4 landings of
       the via stacks under the first M5 strap at x 0.302 um
     - M4 pins are ten widths (0.240 um) long, 62 nm clear of those landings
   * - axi_clk leaf slew 102 ps against 60 ps at 48 flops
     - the tree builder hung 15 flops on a branch buffer 60 um away
     - every leaf net with a load over 30 um from its driver gets a BUFx8 at
       the loads' centre (11 nets at the top, 1 in the bank)
   * - Bank port registers 64 to 79 ps after the top registers (own check);
       hold -18.7 ps at the bank inputs
     - the bank clock branch alone reached the bank pins 64 ps after their
       target, so the banks captured late
     - the rest of the clk tree takes stages at its root until every bank pin
       is early (three BUFx4 stages, 95 ps), and one stage ahead of each bank
       buffer brings the pins within 6 ps of the target
   * - Top detailed route 147 minutes, 23,471 markers after the first round
     - the top logic packed under the bank row and around the decide stage
       (80 to 100% of global-route capacity there)
     - one free site each side of every top cell at placement

3 Bank
======

3.1 Results
-----------

Bank 4 routed with no global-route overflow and no router marker. Its
figures at each stage are given in this table (slow corner setup, fast
corner hold, both in ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (fast)
     - Cells
     - Utilization
     - Note
   * - placement
     - +210.2 (ideal clock)
     - \-
     - 17,114
     - 43.29%
     - 1,913 taps
   * - clock tree
     - +95.9
     - +10.0
     - 19,120
     - 45.04%
     - 229 delay buffers, 1 leaf buffer
   * - global route
     - +42.6
     - +10.1
     - 19,155
     - 45.06%
     - overflow 0
   * - detailed route
     - \-
     - \-
     - 19,155
     - 45.06%
     - 0 markers, 66 minutes
   * - ECO (extracted)
     - +54.1
     - +4.4
     - 19,155
     - 45.06%
     - no pin over a limit, worst slew 99.3% of its limit, no swap
   * - final (extracted)
     - +60.4
     - +4.4
     - 19,155
     - 45.06%
     - SLVT 13.54%

The whole ``signoff`` run of bank 4 passed::

   SIGNOFF PASS rbm_bank-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack was 59.9 ps and hold slack 4.4 ps (fast corner), power 30.07 mW
from the workload run, and static IR drop 0.37% (2.6 mV) against 1.0%. drc
ran on 36 of the die's 156 windows, as the command draws them. The figures
went to ``runs/signoff.csv``.

3.2 Own Checks
--------------

The bank's layout checks ran on the final database. SLVT share (13.54%),
channels, and scan-enable wiring pass. Utilization fails::

   FAIL  utilization/rbm_bank-base/utilization        45.06% (cells 2775.2 + taps 55.8 + macros 3511.2 = 6342.2 um2 over 14074.5 um2), limit 45%

The taller outline holds bank 3's area at 44.93%, but bank 4 took 18.2 um2
more, most of it at the clock tree (198 more cells than bank 3 there, with the
slew margin). One more row, a bank of 129.87 um, would hold bank 4 at 44.97%.
The plain channel inside a column is 1.968 um, not the 2.0 um that the macro
script asks for, because each macro's y is rounded down to the M4 pitch
separately (specification, section 12.4).


4 Top
=====

4.1 Clock Tree
--------------

The leaf-net pass added 11 buffers at the top and 1 in the bank. The clk
tree's gated and free flops meet at 547.8 ps (1,089 delay buffers), about as
in top 3. The bank branch alone reached the bank pins 63.0 ps late, so three
BUFx4 stages went in at the clk root, ahead of every load but the branch,
which brought the pins 32.7 ps early. One stage ahead of each bank buffer then
set them 5.7 to 6.5 ps ahead of the 365.4 ps target::

   cts: bank pins 63.0 ps late, 3 stages at the clk root, then -32.7 ps
   cts: u_bank0 clock pin 359.7 ps against 365.4 ps, 1 stages
   cts: u_bank3 clock pin 358.9 ps against 365.4 ps, 1 stages
   cts: axi_clk 458.4 ps against clk 647.5 ps, 7 root stages

The clk flops now stand at about 648 ps of insertion, 100 ps more than in
top 3, and axi_clk takes seven root stages to meet them.

4.2 Results
-----------

The top's figures at each stage are given in this table (slow corner setup,
fast corner hold, both in ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (fast)
     - Cells
     - Utilization
     - Note
   * - placement
     - +90.3 (ideal clock)
     - \-
     - 41,926
     - 50.25%
     - top 3: +41.8; placer overflow estimate 9.93
   * - clock tree
     - +32.5
     - +14.6
     - 48,987
     - 50.80%
     - 4,177 hold buffers (top 3: 3,178)
   * - global route
     - +6.4
     - +15.0
     - 49,412
     - 50.83%
     - overflow 0, no pin over a slew or capacitance limit
   * - detailed route
     - \-
     - \-
     - 49,412
     - 50.83%
     - 0 markers after 8 rounds (23,401 after the first), 115 minutes
   * - ECO (extracted)
     - -4.3
     - -4.7
     - 49,412
     - 50.83%
     - 52 pins over a limit, 11 drivers to SLVT, 39 left
   * - final (extracted)
     - -4.3
     - -4.0
     - 49,412
     - 50.83%
     - 39 pins over a limit, SLVT 17.81%

Utilization counts the banks as macros. The padding of one site around each
top cell did not change the detailed router's first round (23,401 markers,
against 23,471 in top 3), and the markers of that round are not yet located.
At twelve threads the route took 115 minutes, against 147 at eight.

Against top 3, hold at the fast corner improved from -18.7 ps (TNS
-500.1 ps) to -4.0 ps (TNS -5.8 ps), and the pins over the slew limit fell
from 123 to 39. Setup went from +13.8 ps to -4.3 ps, on three endpoints in the
decide stage (``u_admission/u_decide/g_pop_header[3].header_q[49]``, -4.3 ps),
whose paths now see the 100 ps longer clk insertion. The ECO stage lists its
misses::

   eco: before repair 52 electrical violators, worst slew 139.6% of its limit, setup -4.3 ps, hold -4.7 ps
   eco: hold miss left for the next build: u_admission/u_input/in_header[14]$_DFF_P_/D -4.7 ps
   eco: hold miss left for the next build: u_bank3/free_lane -4.0 ps
   eco: setup miss left for the next build: u_admission/u_decide/g_pop_header[3].header_q[49]$_DFF_P_/D -4.3 ps

Of the 39 pins left over the slew limit, two are the input ports
``axi_araddr[11]`` and ``axi_araddr[7]``, and the rest are gate inputs in
``u_regs`` and ``u_merge`` and wire buffers of the resizer on the same nets.
These ports stand in the plain channel between ``u_bank2`` and ``u_bank3``,
about 130 um north of the band, and the SDC's BUFx2 driver reaches the first
cell only through that wire. Their drivers have no SLVT flavour to take, so
the ECO stage leaves them.

.. image:: img/top4_final.png
   :width: 100%

The congestion picture after global route shows the same two hot areas as
top 3, under ``u_bank1`` and ``u_bank2`` and around the decide stage west of
the keep-out.

.. image:: img/top4_congestion.png
   :width: 100%

4.3 Sign-off of Top 4
---------------------

The whole ``signoff`` run of top 4 (commit ``779d5ec``, ``--record``) ended::

   SIGNOFF FAIL rbm_top-base (not signed off): 24 passed; failed: ir, drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

IR drop and DRC failed only because their pending rows of top 3 had nothing
left to hold: static drop is 0.95% on VDD and 0.94% on VSS (6.66 mV, at
``u_bank2``) against 1.5%, with the M7 straps as supply pins (10.35% in top
3), and the deck found no marker in 258 rules on 273 of the die's 1,363
windows (18 M4.S.2 markers in top 3). LVS, power (153.9 mW) and routing
pass. Slack read -4.3 ps of setup (3 endpoints) and -4.0 ps of hold (2
endpoints), as the flow's extraction did; 39 pins were over the slew limit at
the slow corner, and 2 axi_clk clock pins over 60 ps at the typical corner
(61.9 ps, against 102.4 ps at 48 pins in top 3). The rows of IR drop, DRC and
slack were then taken out of ``signoff/pending``.

The scan shift of the top's 16 chains through both netlists of top 4 and
bank 4 passed (``scripts/own/scan_shift.sh rbm_top``, 15 minutes): chains 0 to
7 of 1,518 flip-flops through the banks, chain 8 of 85 on axi_clk, and chains
9 to 15 of 970 or 971.

4.4 Top 4b: ECO by Cell Flavour Swaps
-------------------------------------

The ECO stage of commit ``a108e74`` repairs on the extraction of the routed
database by swapping cells between the L, R and SL flavours, which share
footprint, pins and metal, so no wire changes. Cells of setup paths under
2 ps go one flavour faster while their pins keep 15 ps of hold; cells of hold
paths under 2 ps (9.2 ps at bank inputs, the offset that flat timing showed)
go one flavour slower while their pins keep 40 ps of setup; the driver of a
clock net whose flip-flop pins are over 58 ps at the typical corner takes SL;
a round that leaves the other check worse is undone. Top 4 was run again
from its ECO stage with it (top 4b)::

   eco: before repair 52 electrical violators, worst slew 139.6% of its limit, setup -4.3 ps, hold -4.7 ps
   eco: clock slew clkbuf_3_0_0_axi_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   eco: hold miss left for the next build: u_admission/u_input/in_header[14]$_DFF_P_/D -1.4 ps

It made 11 slew, 1 clock, 42 setup and 17 hold swaps (15 of them the
``u_router`` registers that launch the bank free inputs, to RVT). SLVT share
went from 17.81% to 17.87%. The final extraction read setup +17.3 ps and hold
+1.6 ps. Its whole ``signoff`` run (``--record``, ``-j 14``, 87 minutes)
ended::

   SIGNOFF OPEN rbm_top-base (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is 17.3 ps and hold slack 1.6 ps, IR drop 0.95% and DRC clean as
in top 4. Open are the 39 pins over the slew limit on the ``axi_araddr[11]``
and ``axi_araddr[7]`` nets, whose 132 um of wire from the north-edge pins down
the channel between ``u_bank2`` and ``u_bank3`` no swap can shorten, and one
clock pin at 60.9 ps (``u_axi/bus_wdata[11]``) on the wire-bound leaf net of
``clkbuf_3_0_0_axi_clk``. Both need cells on new wires at the next build.

The own checks on top 4b with bank 4: flat timing passes setup (+17.3 ps) and
misses hold at the fast corner by 4.4 ps (``u_bank3/u_free/check_lane_q``,
against -11.2 ps in top 4); port clocks and every layout check pass except the
bank's utilization. The layout is that of top 4, since no shape changed. The
scan shift was run on top 4 and not again on top 4b, whose swaps keep every
cell name and connection.



5 Revised Outline Trial
=======================

``make trial-revised`` (3 threads, commit ``6e8be10``) placed the revised
bank (110.640 x 110.16 um) and drew the revised top to its power grid, on the
bank's placement views. All 500 west, east and north pins keep their chip
coordinates, edge and layer on the revised die's tracks, and the keep-out
stays at x 149.28 to 173.28 um and y 74.40 to 98.40 um in chip coordinates::

   PASS: 500 west, east and north pins keep their chip coordinates, edge and layer, on the revised die's tracks

The revised bank fills 50.84% of its core at detailed placement (17,056
cells, 1,625 taps). Base bank 4 rose from 43.29% at placement to 45.06%
routed. The same growth in area would put the revised bank near 52.9%
against 53%, but the revised bank has not been routed.

.. image:: img/rbm_top_revised_floorplan.png
   :width: 100%

6 Unchecked and Open
====================

* Top 4b is SIGNOFF OPEN: 39 pins over the slew limit on the ``axi_araddr[11]``
  and ``axi_araddr[7]`` nets and one axi_clk clock pin at 60.9 ps, both on
  wires that only new cells can split. They stand in ``signoff/pending``.
* Flat timing of top 4b with bank 4 misses hold at the fast corner by 4.4 ps
  behind the bank input ``free_lane`` of ``u_bank3``, where the top alone reads
  +1.6 ps on the bank's timing view; the launching register is already RVT.
* The ECO stage makes no repair that needs a new wire: a buffer, a stronger
  cell or a hold delay cell. On a routed database read back in, the detailed
  router swept the whole die and marked untouched nets.
* The detailed router's 23,401 first-round markers at the top are not yet
  located, and the placement padding did not reduce them.
* The bank fills 45.06% of its core, and its plain channel inside a column is
  1.968 um where the macro script asks for 2.0 um.
* The revised outline was placed, not routed.
