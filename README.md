# Ceyhan-RBM

Ceyhan-RBM is the receive buffer reservation engine of one 800 Gb/s NIC port,
built for the ASAP7 kit at 850 MHz (1,176 ps). Two request lanes receive packet
headers and answer each with a grant carrying a slot index, or a NACK, six cycles
after acceptance. Two free lanes return slots, and each freed slot's descriptor
leaves as a release record. NACKed sources are kept in NACK order and receive
retry grants as slots return. The pool of 3,072 slots lies in four copies of the
bank partition `rbm_bank` (768 slots and five SRAMs each) under the top
`rbm_top` (four SRAMs), 24 `fakeram_256x64` macros in all. An AXI4-Lite block on
the divided `axi_clk` holds watermarks, quotas and counters.

![Top level after placement, base outline](runs/img/rbm_top_base_place.png)

The picture shows the placed top of the base outline (368.64 x 230.4 um): the
four banks along the north edge, the top logic in the band below them, the
keep-out (green) and the four retry-table SRAMs east of it.

## Status

The design is **not signed off**. The figures below come from commit
`7122060` (RTL) and the runs named in `runs/`. The RTL, its bench, the
protocol models and both levels through detailed placement are in place. The
first full pass (clock tree, routing, GDS and `signoff` in every mode) has not
been run, so most targets are not measured yet.

The table compares each target of the specification with what has been
measured so far.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period, slow corner, bank | 1,176 ps, WNS >= 0 | +191 ps at placement, ideal clock | `runs/first_placement.rst` |
| Core period, slow corner, top | 1,176 ps, WNS >= 0 | +45.3 ps at placement, ideal clock | `runs/decide_cut.rst` |
| Hold, fast corner | >= 0 | not measured | |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base | 45% | **50.8%** at placement | `runs/first_placement.rst` |
| Partition utilization, revised | 53% | **55.9%** at placement | `runs/revised_trial.rst` |
| Channels between partitions | <= 10 um | 6 um (floorplan) | `runs/first_placement.rst` |
| SLVT share, bank / top | <= 32% | 15.5% / 21.8% at placement | `runs/first_placement.rst` |
| Static IR drop | 1.0% bank, 1.5% top | not measured | |
| Layers | M1-M6 bank, M1-M7 top | nothing above them at placement | floorplan check |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear at placement | floorplan check |
| Scan chains | <= 1,000 flops (top), axi_clk alone | 921-922, 85 on chain 8 | floorplan check |
| Mutants caught, bank / top | 85% of 30, 70% of 20 | 100% / 93.3% of 30, 100% / 100% of 20 | `signoff --only mutants` |
| Coverage, bank / top | 90% lines and branches | 100% / 99.2% lines, 100% / 98.2% branches | `signoff --only coverage` |
| Revised pins and keep-out | N, E, W pins unchanged | 500 pins unchanged | `runs/revised_trial.rst` |

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the full RTL, the self-checking bench, the constraints of both
modes, and the flow through detailed placement of both levels with its own
checks.

Open, each listed in `signoff/pending` where a check reports it:

- Bank utilization is above target in both outlines. The outline is sized
  again from the first routed pass.
- Clock trees, routing, GDS, hand-off views and the whole `signoff` run are
  not committed yet. The bank has been taken to GDS outside the committed
  flow (WNS +86.1 ps slow, hold +5.8 ps fast, 53.57% utilization, 2 DRC
  markers); the top's clock-tree stage stopped on its SDC check.

## Use

The project needs the machine's `signoff` command (its sign-off), and
OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME=/opt/orfs/flow`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 kit as
installed. `make model` needs `rumur` (Debian package).

The test command, which CI runs, is:

    make ci

It runs the lock check, the bench and mutants at both levels, the bank flow through global
placement with its failure checks, top synthesis, `signoff run --early` at
both levels, and the floorplan and scan check with its bad inputs.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make model` | both Murphi models and their planted faults (about 9 minutes) |
| `make bank-place VARIANT=base` | bank synthesis through detailed placement |
| `make top-place VARIANT=base` | bank views, top synthesis through detailed placement |
| `make trial-revised` | both levels floorplanned in the revised outline, pin comparison |

Build outputs go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level bench and the SRAM and clock-gate models |
| `model/` | reference model for the bench, Murphi models |
| `designs/` | design descriptions of both levels for `signoff` |
| `flow/` | ORFS synthesis settings, SDC by mode, Tcl stages, make rules |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs for the project's own checks |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |
