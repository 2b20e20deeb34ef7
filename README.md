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

![Top level routed, base outline](runs/img/top4_final.png)

The picture shows the routed top of the base outline (460.80 x 288.00 um):
the four banks along the north edge, the top logic in the band below them,
the keep-out and the four retry-table SRAMs east of it.

## Status

The design is **not signed off**. The RTL is frozen at commit `0be946b`
(specification, section 12.7). Both levels are built in the outline at RTL
freeze as derived again from bank 3: a 460.80 x 288.00 um die with banks of
110.640 x 129.60 um. The figures below come from `runs/second_pass.rst`
(bank 4 with the flow of commits `ee755ff` to `69d6184`; top 4 with that of
`69d6184`, and top 4b, top 4 again from its ECO stage, with the ECO script of
`a108e74`). Earlier records are listed in `runs/runs.rst`.

- Bank 4 passes its whole `signoff` run in both modes (SIGNOFF PASS, 27
  checks): setup +59.9 ps, hold +4.4 ps, IR drop 0.37%, DRC, LVS, coverage
  and mutants. Its own utilization check reads 45.06% against 45%.
- Top 4b is SIGNOFF OPEN in its whole run in both modes (27 checks passed;
  clocks and electrical open and listed in `signoff/pending`): setup
  +17.3 ps, hold +1.6 ps, IR drop 0.95% against 1.5%, no DRC marker, LVS
  passes. Open are 39 pins over the slew limit on the `axi_araddr[11]` and
  `axi_araddr[7]` nets and one axi_clk clock pin at 60.9 ps against 60 ps.
- Top 4 routed with no global-route overflow and no router marker (115
  minutes at twelve threads); its own whole run failed only on the IR drop and
  DRC rows of top 3 left in `signoff/pending`, which both checks now passed,
  with setup -4.3 ps and hold -4.0 ps open. The ECO stage of top 4b closed
  both by cell flavour swaps, which keep every wire.
- The project's own checks on top 4b and bank 4: flat timing misses hold at
  the fast corner by 4.4 ps behind the bank input `free_lane` of `u_bank3`
  and passes setup (+17.3 ps); port clocks and the layout checks pass except
  the bank's utilization. The scan shift of all 16 top chains passed on top 4.

The table compares each target of the specification with what has been
measured so far.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period, slow corner, bank | 1,176 ps, WNS >= 0 | +59.9 ps, extracted, `signoff` | bank 4 |
| Hold, fast corner, bank | >= 0 | +4.4 ps, extracted, `signoff` | bank 4 |
| Core period, slow corner, top | 1,176 ps, WNS >= 0 | +17.3 ps, extracted, `signoff` (top 4: -4.3 ps) | top 4b |
| Hold, fast corner, top | >= 0 | +1.6 ps, extracted, `signoff`; flat timing with bank 4 **-4.4 ps** | top 4b |
| Slew, both levels | Liberty limits | bank: none over, worst 99.3% of 0.32 ns (`signoff` electrical passes); top: **39 pins** in `signoff`, on the `axi_araddr[11]` and `[7]` nets (top 3: 123) | bank 4, top 4b |
| Routing | no overflow, no marker | bank: 0 and 0; top: 0 and 0 | bank 4, top 4 |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base | 45% | **45.06%** routed | bank 4, own check |
| Partition utilization, revised | 53% | 50.84% at placement, not routed | revised trial |
| Channels between partitions | <= 10 um | 6.000 um between banks, 1.968 um inside the bank | own channel check |
| SLVT share, bank / top | <= 32% | 13.54% / 17.87% routed | own SLVT check, top 4b |
| Static IR drop, bank / top | 1.0% / 1.5% | 0.37% / 0.95% (`signoff`) | bank 4, top 4b |
| Layers | M1-M6 bank, M1-M7 top | both pass `signoff` routing | bank 4, top 4b |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear of cells and of M1-M4 shapes on the routed top | own keep-out check |
| Scan chains | <= 1,000 flops (top), axi_clk alone | 971 at most, 85 on chain 8 (axi_clk); all 16 top chains and both bank chains shift at gate level | floorplan check, own scan shift, top 4 |
| Mutants caught, bank / top | 85% of 30, 70% of 20 | caught at both levels as the bars require (`signoff` mutants passes) | bank 4, top 4b |
| Coverage, bank / top | 90% lines and branches | at least 90% at both levels (`signoff` coverage passes) | bank 4, top 4b |
| Revised pins and keep-out | N, E, W pins unchanged | all 500 keep their chip coordinates, edge and layer; keep-out unchanged | revised trial |

Power of the bank is 30.07 mW in the workload run; the SRAMs are modelled by
a typical view only, so timing and power across them are estimates.

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the RTL (frozen), the self-checking bench, the constraints of
both modes, the outline at RTL freeze, the flow of both levels through GDS in
it, and the bank's sign-off in the base outline.

Open, each listed in `signoff/pending` where a check reports it:

- Slew: 39 pins of top 4b are over the 0.32 ns limit on the `axi_araddr[11]`
  and `axi_araddr[7]` nets, whose north-edge pins reach the first cell over
  about 132 um of wire down the channel between `u_bank2` and `u_bank3`.
- One axi_clk clock pin of top 4b is at 60.9 ps against 60 ps at the typical
  corner, on a wire-bound leaf net whose driver is already SLVT.
- Flat timing of top 4b with bank 4 misses hold by 4.4 ps at the fast corner
  behind the bank input `free_lane` of `u_bank3`.
- The bank fills 45.06% of its core against 45%. One more row (129.87 um)
  holds it at 44.97%.
- The revised outline has been placed but not routed, and the top's own
  hand-off views (`make top-views`) were not built.
- The ECO stage repairs slew, clock-pin slew, setup and hold by cell flavour
  swaps only. Repairs that need new wires are listed, not made, because the
  detailed router on a routed database read back in left markers on
  untouched nets.
- Two bench runs aim at exact pipeline timing (the `list` run), and one of
  the two faults they were written for is caught only through an RTL
  assertion, which mutant runs strip.

## Use

The project needs the machine's `signoff` command (its sign-off), and
OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME=/opt/orfs/flow`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 kit as
installed. `make model` needs `rumur` (Debian package).

The test command, which CI runs, is:

    make ci

It runs the lock check, the bench, coverage and mutants at both levels, the bank flow through global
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
| `make bank-views VARIANT=base` | bank to GDS and its abstract and per-corner Liberty views |
| `make top-final VARIANT=base` | bank views, then the top to GDS |
| `make signoff` | both levels from a clean build to GDS, the whole `signoff` run of each level, and the own checks (hours, outside CI) |
| `make own-checks` | the project's own checks on the final databases (`OWN_STAGE` for an earlier stage) |
| `make own-faults` | each own check on its bad input from `tests/cases/own` |

Build outputs go to `build/`. The flow runs the bank at eight threads and the
top at twelve (`THREADS`, `TOP_THREADS`), and a stage repeats exactly only at
the same count.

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
