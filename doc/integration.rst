============================
Ceyhan-RBM Integration Notes
============================

1 Block
=======

Ceyhan-RBM is the receive buffer reservation engine of one 800 Gb/s NIC port,
and the NIC carries two copies, one per port. It is delivered as one hard
block, ``rbm_top``, which contains four instances of the hardened bank
partition ``rbm_bank`` (``u_bank0`` to ``u_bank3``) and 24 ``fakeram_256x64``
SRAM macros, four at the top and five in each bank. The pool holds 3,072 slots.
The ports, registers and behaviour at the pins are given in the Ceyhan-RBM
Interface Specification, and the structure, floorplan and clocking in the
Ceyhan-RBM Specification.

The block is delivered in two outline revisions from the same RTL, the base
outline and the revised outline. Their netlists differ only by placement
repair. Both revisions are delivered until the chip floorplan that gives the
southern neighbour its room is approved. The bank partition is delivered with
its views as well, because the top's netlist instantiates it as a cell.

2 Placement
===========

Each revision is drawn from its own origin at its south-west corner. The chip
places the base die at the chip origin and the revised die 43.20 um further
north, so that a chip y coordinate is the revised die's y plus 43.20 um. The
two placements are given in this table (chip coordinates in um).

.. list-table::
   :header-rows: 1
   :widths: 20 24 18 38

   * - Revision
     - Die
     - Origin
     - Bank row (chip y)
   * - base
     - 460.80 x 288.00
     - (0, 0)
     - 158.22 to 287.82, banks 110.640 x 129.60
   * - revised
     - 460.80 x 244.80
     - (0, 43.20)
     - 177.66 to 287.82, banks 110.640 x 110.16

The four banks stand in one row against the north edge, ``u_bank0`` at the
west, with plain channels of 6 um between them. They keep their x positions in
both revisions, as given in this table (chip coordinates in um).

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Instance
     - x
     - Channel to its east
   * - ``u_bank0``
     - 0.096 to 110.736
     - 110.736 to 116.736
   * - ``u_bank1``
     - 116.736 to 227.376
     - 227.376 to 233.376
   * - ``u_bank2``
     - 233.376 to 344.016
     - 344.016 to 350.016
   * - ``u_bank3``
     - 350.016 to 460.656
     -

The top logic and its four SRAMs fill the band south of the bank row. In the
base outline no top cell stands in the south strip below chip y 43.20 um. The
monitor keep-out is the box x 149.28 to 173.28 um, y 74.40 to 98.40 um in chip
coordinates in both revisions (section 9).

3 Pins
======

Each interface has one edge. The positions below follow from the pin
placement rules of the floorplan stage: the pins of an edge group are split
evenly between its layers, each layer's pins are spread evenly over the
tracks of their window that clear the supply straps by 0.15 um, and no layer
takes more than half of those tracks. The full pin order of each revision is
the hand-off file ``rbm_top_pins.tsv`` (section 11), which lists each pin with
its edge, order, layer, centre in the die's frame and in chip coordinates,
and box size. The block has 536 signal pins.

The west edge (chip x = 0) faces the receive pipeline. Its pins are listed
from south to north in the order ``req0_``, ``gnt0_``, ``req1_``, ``gnt1_``
and keep their chip coordinates in both revisions, as given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Interfaces
     - Layer
     - Pins
     - Span (chip y, um)
   * - ``req0_``, ``gnt0_``, ``req1_``, ``gnt1_``
     - M4
     - 107
     - 47.244 to 157.212
   * - ``req0_``, ``gnt0_``, ``req1_``, ``gnt1_``
     - M6
     - 107
     - 47.248 to 157.200

The east edge (chip x = 460.80) faces the host completion engine. Its pins are
listed from south to north in the order ``free0_``, ``rel0_``, ``free1_``,
``rel1_`` and keep their chip coordinates in both revisions, as given in this
table.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Interfaces
     - Layer
     - Pins
     - Span (chip y, um)
   * - ``free0_``, ``rel0_``, ``free1_``, ``rel1_``
     - M4
     - 64
     - 47.244 to 157.212
   * - ``free0_``, ``rel0_``, ``free1_``, ``rel1_``
     - M6
     - 64
     - 47.248 to 157.200

The north edge (chip y = 288.00) holds the retry lane and the AXI4-Lite slave
in three windows, each 0.5 um inside a channel between banks. North routes
reach the band straight down these channels, and no north pin stands over a
bank. The pins keep their chip coordinates in both revisions, as given in this
table. ``axi_clk`` is the westmost M3 pin of the write-side window.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Interfaces
     - Layer
     - Pins
     - Span (chip x, um)
   * - ``axi_clk``, ``axi_aresetn``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - M3
     - 29
     - 111.249 to 116.217
   * - ``axi_clk``, ``axi_aresetn``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - M5
     - 29
     - 111.276 to 116.220
   * - ``retry_``
     - M5
     - 25
     - 227.916 to 232.332
   * - ``retry_``
     - M7
     - 25
     - 229.200 to 232.848
   * - ``axi_ar*``, ``axi_r*``
     - M3
     - 25
     - 344.529 to 349.497
   * - ``axi_ar*``, ``axi_r*``
     - M5
     - 25
     - 344.556 to 349.500

The south edge holds the clock, reset, scan and interrupt pins, all on M5. It
lies at chip y 0 in the base outline and at chip y 43.20 um in the revised
one, and its pins keep their x positions, as given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Interfaces
     - Layer
     - Pins
     - Span (chip x, um)
   * - ``scan_in[15:0]``, ``scan_en``, ``irq``, ``scan_out[15:0]``
     - M5
     - 34
     - 23.052 to 138.204
   * - ``clk``, ``rst_n``
     - M5
     - 2
     - 276.492 (``clk``) and 290.268 (``rst_n``)

The scan and interrupt pins stand west of the keep-out, and ``clk`` and
``rst_n`` east of the top SRAMs near the middle of the band, from where the
clock root and the reset reach both side edges.

4 Clocks
========

The block has two clock pins. ``clk`` (850 MHz, 1,176 ps) enters on the south
edge and clocks all core logic, all 24 SRAMs and the four banks. ``axi_clk``
(425 MHz, 2,352 ps) enters on the north edge and clocks only the AXI4-Lite
handshake and holding registers. The chip's clock controller must divide
``axi_clk`` by two from ``clk``, so that each rising edge of ``axi_clk``
coincides with a rising edge of ``clk`` at the block pins. Either of the two
phases is allowed, because the two domains exchange only levels under a
four-phase handshake. Paths between the domains are timed as synchronous
paths and pass through no synchronizer, so ``axi_clk`` must not be taken from
another source.

The skew that the constraints allow between the two clock pins is derived as
follows.

* Latency. The constraints declare ``axi_clk`` on its pin as a clock
  generated from the ``clk`` pin by division by two, and neither clock has a
  source latency. No path leads from the ``clk`` pin to the ``axi_clk`` pin
  inside the block, so the tools take the source latency of ``axi_clk`` as
  zero, and its rising edges are timed as coinciding with those of ``clk`` at
  the pins.
* Uncertainty. Paths between the domains are timed as single-cycle paths of
  1,176 ps with the same uncertainty as paths inside ``clk``, 35 ps for setup
  and 8 ps for hold. This is the specification's margin for the clock itself,
  and the block's timing spends it, so it holds no share for the chip.
* Port budgets. The budgets of the ``clk`` ports are counted from the mean
  arrival of ``clk`` at the block's registers, and those of the ``axi_clk``
  ports from that of ``axi_clk`` (section 6), so neither holds a share of the
  skew between the two pins.

The boundary skew allowed by the constraints is therefore 0 ps. A skew left by
the chip in either direction reduces the setup margin of the crossing paths in
one direction and their hold margin in the other. No slack of the crossing
paths alone has been reported, so the margin that a given skew would leave is
not known. Inside the block the ``axi_clk`` tree is balanced to ``clk`` at the
crossing registers. In top 4 it took seven root stages to meet the ``clk``
registers, which stand at about 648 ps of insertion delay (run record Second
Full Pass, section 4.1). In top 11's sign-off run the mean clock arrival at
the port registers is 566.4 ps for ``clk`` (462 registers) and 530.0 ps for
``axi_clk`` (83) at the slow corner, and 334.1 and 308.3 ps at the fast
corner. The sign-off's port skew, the furthest port register from its mean,
is 43.4 ps in top 11 and 37.9 ps in revised top 8 (limit 58.8 ps). Registers that reach no port are not held to that
mean: the pop-header registers of ``u_bank3``, behind their clock gate's own
subtree, take their clock 73.8 to 105.0 ps after it in top 11 (run record
Scan Chain Ends, section 3).

In ``shift`` mode the constraints generate ``axi_clk`` from ``clk`` by division
by one, so the chip must drive both pins with the same 100 MHz (10 ns) clock,
rising edges aligned. The clock gates inside the block are held open while
``scan_en`` is 1.

5 Resets
========

``rst_n`` (south) is active low and synchronous to ``clk``, and ``axi_aresetn``
(north) is active low and synchronous to ``axi_clk``. ``rst_n`` must be low for
at least two ``clk`` cycles and ``axi_aresetn`` for at least one ``axi_clk``
cycle. Each may be asserted alone at any time, in traffic. When both are
asserted together, each domain behaves as for its own reset. After scan shift
the block must be reset in both domains before functional use.

A core reset alone returns every slot to the free lists and clears the
admission and retry state, the counters and the configuration registers. The
AXI handshake logic stays out of reset. Edge e is the first ``clk`` edge
that samples ``rst_n`` low and edge r the first that samples it high again.
The events at the ports are given in this table, from the Ceyhan-RBM Interface
Specification, section 8.1, which is the defining text.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Event
   * - e
     - ``req*_ready`` and ``free*_ready`` fall, and a transfer at e is lost
       with the traffic in flight
   * - e + 1
     - ``gnt*_valid``, ``rel*_valid``, ``retry_valid`` and ``irq`` are 0
   * - first ``axi_clk`` edge after e
     - ``axi_awready`` and ``axi_arready`` fall
   * - first ``axi_clk`` edge at or after r + 2
     - ``axi_awready`` and ``axi_arready`` rise
   * - r + 200
     - ``STATUS`` bit 0 is 1
   * - r + 201
     - ``POOL_FREE`` holds the pool size, 3,072
   * - r + 202
     - ``req*_ready`` and ``free*_ready`` rise together, so the first request
       or free transfers at r + 203

An AXI4-Lite response that rises at edge e, or at the first ``axi_clk`` edge
after it when that is edge e + 1, answers an access that the register block
made before the reset reached it, and it is OKAY. Its read data is the value
held at that edge, and its write is overwritten by the reset value. Any other
access whose address is held at an ``axi_clk`` edge from e + 1 to r + 1 is
answered with SLVERR and read data 0, and it has no effect.

An AXI reset alone (edge b samples ``axi_aresetn`` low, edge c high) returns the
AXI handshake logic to idle. ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid`` and ``axi_rvalid`` are 0 from edge b and the ready outputs are 1
from edge c. ``axi_awready`` and ``axi_arready`` rise only while the core domain
is out of reset. Request, grant, free, release and retry traffic continues
unchanged (Interface Specification, section 8.2).

The first access after each reset is handled normally (Interface
Specification, section 8.3). A request or free offered in the first cycle in
which its ``ready`` is 1 after a core reset transfers at the end of that cycle.
An AXI4-Lite access offered in the first ``axi_clk`` cycle after edge c, or
after a core reset, transfers when its ``ready`` rises and completes with
OKAY. An AXI4-Lite access during the free list rebuild is also handled
normally.

6 Port Budgets
==============

Every output comes straight from a flip-flop. ``req*_valid`` and
``req*_header`` go straight into flip-flops, and the other inputs first pass
through the logic of their handshake or reset (Interface Specification,
section 2.1). ``clk``, ``axi_clk`` and the scan ports are outside these rules.
A budget is the share of the period outside the block,
applied as the maximum input or output delay to each signal of the
interface, with a minimum delay of 0 ps. It is counted from the mean arrival
of the port's clock at the block's registers, so the chip's registers on the
other side must take their clock at about the same time. Each input is driven
by a ``BUFx2_ASAP7_75t_R`` and each port carries 10 fF. The ``func`` budgets
are given in this table (Interface Specification, section 2).

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 17 17

   * - Ports
     - Edge
     - Clock
     - Inputs (ps)
     - Outputs (ps)
   * - ``req*_valid``, ``req*_header``, ``req*_ready``
     - west
     - ``clk``
     - 530
     - 530
   * - ``gnt*_valid``, ``gnt*_data``
     - west
     - ``clk``
     -
     - 590
   * - ``free*_valid``, ``free*_slot``, ``free*_ready``
     - east
     - ``clk``
     - 650
     - 650
   * - ``rel*_ready``, ``rel*_valid``, ``rel*_record``
     - east
     - ``clk``
     - 470
     - 470
   * - ``retry_ready``, ``retry_valid``, ``retry_data``
     - north
     - ``clk``
     - 530
     - 530
   * - ``axi_aresetn`` and all ``axi_`` signals
     - north
     - ``axi_clk``
     - 1,180
     - 1,180
   * - ``rst_n``, ``irq``
     - south
     - ``clk``
     - 590
     - 590
   * - ``scan_en``, ``scan_in``, ``scan_out`` except bit 8
     - south
     - ``clk``
     - 590
     - 590
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - ``axi_clk``
     - 590
     - 590

In ``func`` mode ``scan_en`` is held at 0, and the ``clk`` chains' scan ports
are given two cycles (section 7). In ``shift`` mode each port has 4.0 ns each
way at the 10 ns period. The budgets of the bank's ports, which the top
meets inside the block, are given in the Ceyhan-RBM Specification, section 6.8.

7 Scan
======

The block has full scan with 16 chains on the south edge, ``scan_in[15:0]``
and ``scan_out[15:0]``, and one ``scan_en``. Chains do not mix clock domains.
The chains are given in this table, with their lengths in top 4 and bank 4
(run record Second Full Pass, section 4.3).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Port bits
     - Chain
     - Flip-flops
   * - ``[2i+1:2i]``, i = 0 to 3
     - the two chains of ``u_bank``\ i
     - 1,518 each
   * - ``[8]``
     - top ``axi_clk`` flip-flops
     - 85
   * - ``[15:9]``
     - top ``clk`` flip-flops
     - 970 or 971 each

Shift runs at 100 MHz on both clocks with ``scan_en`` at 1 (section 4). A shift
simulation through all 16 chains on the netlists of top 4 and bank 4 passed.
The later flow stitches the chains again leaf by leaf after the clock tree
is built and keeps their ports, flip-flops and lengths. Its rerun on top 4
shifted all 16 chains at gate level (run record Closure, section 2.4). On
the final netlists of both revisions of the delivered build, the shift
simulation passes through all 16 chains of the top and both chains of the
bank, each bank chain 1,518 flip-flops long (run record Core Reset and
Abstract Fix, section 5).

In ``func`` mode ``scan_en`` must be held at 0, and the scan flip-flops then
load their functional inputs, so the scan ports carry no data. The ASAP7 scan
flip-flop keeps its setup and hold checks on the scan input, so the
constraints give the paths from and to the ``clk`` chains' scan ports two
cycles in ``func`` mode (Ceyhan-RBM Specification, section 14). The first and
last flip-flops of each chain are therefore port registers, and the flow
gives each chain end to a flip-flop clocked within 20 ps of its clock's mean
flip-flop arrival at the slow corner, as the tree stage measures it.

8 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the
top's M7 straps, which run north to south across the whole die in pairs at a
pitch of 10.8 um (0.544 um wide, 0.352 um apart). The chip's grid feeds them
from above along their length. The block routes nothing above M7, and the
banks nothing above M6. The top's M7 straps land on the M6 supply pins of each
bank.

The static IR drop budget is 2.5% per rail, counted from the block's M7 supply
pins. The drops of the two levels add, so the budget is shared as given in
this table. The chip's own drop to the block's pins is outside this budget.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Counted from
     - Limit
   * - bank
     - its M6 supply pins
     - 1.0%
   * - top
     - its M7 supply pins to each top cell and bank pin
     - 1.5%

Sign-off counts each SRAM at its Liberty power plus 3 mW, which is at least
the 3 mW per macro at full rate that the budget assumes. At the top, each bank
instance is counted with the power of the bank's own sign-off run, which is
that of ``u_bank0`` in the top's workload run (30.07 mW for bank 4, run record
Second Full Pass, section 3.1). In the base outline bank 4 dropped 0.37%
(2.6 mV), and top 4 dropped 0.95% on ``VDD`` and 0.94% on ``VSS`` (6.66 mV,
at ``u_bank2``), in their sign-off runs (same record, sections 3.1 and 4.3).
The power check of top 4 read 153.9 mW. These figures rest on the typical-only
SRAM model and are estimates. In the base outline's closing runs, top 5
dropped 0.95% on ``VDD`` (6.66 mV at ``u_bank2``) and read 154.3 mW (run
record Closure, section 4.2). In the revised outline, revised bank 2's run
read 30.10 mW, and revised top 2 dropped 1.09% on ``VDD`` and 1.08% on
``VSS`` (7.62 mV at ``u_bank2``) and read 154.5 mW (run record Revised
Outline, section 3.5). In the delivered build, whose views are the
committed ones, bank 10 dropped 0.37% (2.60 mV) and read 30.08 mW, revised
bank 7 0.33% (2.31 mV) and 30.10 mW, top 10 dropped 0.95% (6.66 mV) and 154.24 mW,
and revised top 7 dropped 1.09% (7.62 mV) and 154.72 mW (run record Core Reset and
Abstract Fix, section 4).

9 Keep-Out
==========

The chip's thermal and process monitor needs a keep-out of 24 x 24 um, fixed
in chip coordinates. Its centre lies 35% of the width from the base die's west
edge and 30% of its height from the base die's south edge, at
(161.28, 86.40) um. The box is x 149.28 to 173.28 um and y 74.40 to 98.40 um in
chip coordinates, which is y 31.20 to 55.20 um in the revised die's frame. It
lies in the top band, below ``u_bank1``, and no bank pin stands above it.

Inside the box the block has no rows, a placement blockage and routing
obstructions on M1 to M4. Supply straps and signal routes on M5 to M7 pass
over it. The project's keep-out check found the box clear of cells and of
M1 to M4 shapes on the routed tops of both revisions of the delivered build,
and open on those layers in their built and committed abstracts.

The top's abstract leaves the box open on the cells' implant layers and on
M1 to M4, and obstructs those layers over the rest of the die with four
rectangles around the box. M5 to M7 are obstructed over the whole die, the
box included. The chip places the monitor as a fixed instance whose outline
lies inside the box, at the chip coordinates above, and its shapes below M5
stay inside the box. The ASAP7 technology LEF defines no overlap layer, so
the block's outline in the abstract stays a full rectangle, and the chip's
placement check must accept the monitor inside it. The abstract offers the
monitor no path out of the box below M8, since M1 to M4 are obstructed all
round the box and M5 to M7 over it.

10 South Strip of the Revised Outline
=====================================

The revised outline gives up the south strip of 0.15H = 0.15 x 288.00 =
43.20 um of the base outline to the southern neighbour. The strip is five times
8.64 um, a whole number of M4 and M6 pitches and of rows, so the pins that keep
their chip coordinates stay on the revised die's tracks.

The items that move are the following.

* South pins keep their x positions and move 43.20 um north with the south
  edge (section 3).
* The banks shrink from 129.60 um to 110.16 um in height and move against the
  north edge, so the bank row starts at chip y 177.66 um instead of 158.22 um.
  The 188 bank pins keep their x positions in the bank's frame and move
  19.44 um north with the bank's south edge.

The items that stay in chip coordinates are the following.

* West, east and north pins, with their edge and layer.
* The die's north, west and east edges, the bank x positions and the 6 um
  channels.
* The keep-out box.
* The top's supply straps, because the M6 strap pitch of 4.32 um divides
  43.20 um and the M5 and M7 straps run north to south.
* The top's four SRAMs, which stand just above the strip line in the base
  outline.

No top cell stands in the base outline's strip, so the revised outline removes
none. Its exit check compares the west, east and north pins of the two routed
tops in chip coordinates and checks that the revised keep-out is clear of
cells and of M1 to M4 shapes. ``make handoff VARIANT=revised`` runs that
check after the views are written and fails when it fails. A floorplan trial in
this outline kept all 500 west, east and north pins at their chip coordinates,
edge and layer, and the keep-out box unchanged (run record Second Full Pass,
section 5). On the routed tops (top 5 and revised top 2) the exit check
passes: the 500 pins keep their chip coordinates, edge, layer and size, and
the revised keep-out holds no cell and no M1 to M4 shape (run record Revised
Outline, section 3.5). It passes again on top 10 and revised top 7, the
tops of the delivered build (run record Core Reset and Abstract Fix,
section 5).

11 Views
========

``make handoff VARIANT=base`` or ``make handoff VARIANT=revised`` writes the
views of one revision from its final layouts, under ``build/handoff/base/``
or ``build/handoff/revised/``, with one folder for each level. The views of
the top are given in this table, and the bank's views ``rbm_bank.*`` are
written likewise in the folder ``rbm_bank``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - Files
     - Contents
   * - Layout
     - ``rbm_top.gds``
     - with fill, the bank GDS merged in
   * - Abstract
     - ``rbm_top.lef``
     - pins, supply pins on M7, obstructions over the occupied layers, open
       over the keep-out box on the implant layers and M1 to M4 (section 9)
   * - Timing models
     - ``rbm_top_slow.lib``, ``rbm_top_typical.lib``, ``rbm_top_fast.lib``
     - ``func`` mode, one corner each
   * - Netlist
     - ``rbm_top.v``
     - ``rbm_bank`` instantiated as a cell, fill and taps left out
   * - Parasitics
     - ``rbm_top_slow.spef``, ``rbm_top_typical.spef``, ``rbm_top_fast.spef``
     - the top's nets, with the banks as cells
   * - Constraints
     - ``rbm_top_func.sdc``, ``rbm_top_shift.sdc``
     - one mode each, values resolved, read on the routed top
   * - Pin order
     - ``rbm_top_pins.tsv``
     - each pin with edge, order, layer, die and chip coordinates
   * - Manifest
     - ``rbm_top.manifest``
     - the GDS, netlist and SPEF by name, size and SHA-256

The manifest ``LEVEL.manifest`` of each level stands in
``build/handoff/VARIANT/``, and the hand-off fails when one of the files it
lists is missing or when the SPEF files of a level are not one extraction.
The bank's abstract has its supply pins on M6. The bank's SPEF serves all
four bank instances, and a flat analysis reads it once for each instance.
The bank's pin table is in the bank's own frame, because the bank has no
single chip position.

The text views (LEF, Liberty, SDC and pin tables) and the manifests of both
levels are kept under version control in ``handoff/base`` and
``handoff/revised``. Sign-off of
each level holds the committed text views equal to those of a fresh build.
The GDS, netlists and SPEF are not committed, and the manifest names them.

The views have the following limits.

* The kit's extraction rules hold one RC corner. The three SPEF files of a
  level therefore come from one extraction and differ only in their ``*DATE``
  line, and timing at the slow, typical and fast corners differs by the cell
  libraries alone. No RC corner is covered.
* The Liberty models are written one corner per session, because with several
  corners loaded every model would take the slow corner's clock to output.
  They are written from an SDC without ``set_driving_cell``, because the model
  writer would count an input driver into every arc, so the chip's drivers
  must be applied to them. The SPEF is read after the SDC: read before it,
  the SDC's 10 fF output load stayed in every clock-to-output arc (27 to
  31 ps at the slow corner, 13 to 18 ps at the fast corner on the bank), an
  error that the views of the second release candidate carried. The
  committed views of both levels of both revisions come from the release
  build, which reads the SPEF after the SDC.
* The SRAM Liberty is typical-only and is used at all three corners with a
  10% derate. Timing and power figures across an SRAM, and the slow and fast
  models of both levels, are therefore estimates.
* The kit has no SRAM layout, so the SRAM cells in the GDS are empty.

12 Known Misses
===============

In the delivered build (run record Scan Chain Ends) bank 11, top 11, revised
bank 8 and revised top 8 are SIGNOFF PASS, and the own checks of both
revisions and the revised outline's exit check pass. The views under
``handoff/`` come from that build. The release bars passed on both banks of that build and have not run on its tops. The thin margins and misses
below are those of this build, and the sign-off pending list holds none of
them (top mutant 6 has a row of the project's own).

* The setup margins at the slow corner are +22.4 ps on top 11 and +30.9 ps on
  revised top 8 (top 11 from ``u_admission/u_input/in_header[36]`` to the lookup's class-room register of class 2, revised top 8 from the lookup's ``look_valid[0]`` to ``u_decide/pop_valid[3]``).
* The hold margins at the fast corner are +3.2 ps on top 11 and +4.1 ps on
  revised top 8 (top 11 from the input port ``free0_valid`` to ``u_free0/free_ready``, so on the base outline the port budgets' hold side of the free inputs has about 3 ps to spare; revised top 8 inside the block).
* The revised bank buffers the clock pin of its far SRAM (``u_desc2``) on a
  branch of its own, which the base bank does not; the base bank's port
  registers are within 12.6 ps without it (bank 11's sign-off run). The two
  revisions' bank trees therefore differ by that one buffer.
* Top mutant 6 (bit 2 of lane 0's ``update_retried_class`` flip-flop stuck
  at 0) survives all testbench runs, and no proof has decided whether the
  ports can reach it.
* The ECO stage repairs only by cell flavour swaps, so repairs that need new
  wires are listed and not made.
* The abstract obstructs M1 to M4 all round the keep-out box and M5 to M7
  over it, so it gives the monitor no path out of the box below M8
  (section 9).
