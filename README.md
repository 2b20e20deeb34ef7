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

![Top level routed, base outline](runs/img/top5_final.png)

The picture shows the routed top of the base outline (460.80 x 288.00 um):
the four banks along the north edge, the top logic in the band below them,
the keep-out and the four retry-table SRAMs east of it.

## Status

The base outline is **signed off**: bank 5 and top 5 each pass their whole
`signoff` run in both modes (SIGNOFF PASS, recorded in `runs/signoff.csv`).
The revised outline and release 1.0 are open. The RTL is frozen at commit
`0be946b` (specification, section 12.7). The figures below come from
`runs/closure.rst`: bank 5, revised bank 1 and top 5, all built from an empty
build folder with the flow scripts of commit `b619d83`, and the top's
sign-off run with the configuration of commit `451caa3` (records and views
committed up to the commit that carries this README). Earlier records are
listed in `runs/runs.rst`.

- Bank 5 (base outline) passes its whole `signoff` run in both modes
  (SIGNOFF PASS, 29 checks, recorded): setup +63.4 ps, hold +5.1 ps, port
  skew 14.2 ps, utilization 44.69% against 45%, and its committed hand-off
  views equal the rebuilt ones.
- Top 5 (base outline, on bank 5) passes its whole `signoff` run in both
  modes (SIGNOFF PASS, 30 checks, recorded): setup +2.9 ps, hold +0.4 ps,
  no pin over a slew limit, worst clock pin 26.75 ps against 60 ps at the
  typical corner, port-register skew 28.8 ps, no router marker, and its
  committed hand-off views equal the rebuilt ones. Sign-off's DRC ran on its
  own sample of 273 of 1,363 windows.
- Revised bank 1 (110.640 x 110.16 um) passes every check of its whole run
  but `clocks` (recorded): 32 port registers of one owned word take their
  clock 69.0 ps after the mean against 58.8 ps. Setup +112.8 ps, hold
  +5.2 ps, utilization 52.50% against 53%.
- The project's own checks on top 5 and bank 5 pass: flat timing (both
  modes, slow and fast; setup +2.9 ps, hold +0.9 ps), port-register clocks,
  utilization, SLVT share, channels, keep-out, scan enable, port nets of both
  netlists, abstract pins and timing-model arcs of both levels, and the reset
  simulation. The scan shift passed through all 16 chains of the final
  top 5 netlist and both chains of bank 5.

The table compares each target of the specification with what has been
measured so far.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period, slow corner, bank | 1,176 ps, WNS >= 0 | +63.4 ps, extracted, `signoff` | bank 5 |
| Hold, fast corner, bank | >= 0 | +5.1 ps, extracted, `signoff` | bank 5 |
| Core period, slow corner, top | 1,176 ps, WNS >= 0 | +2.9 ps, extracted, `signoff`; flat timing with bank 5 +2.9 ps | top 5 |
| Hold, fast corner, top | >= 0 | +0.4 ps, extracted, `signoff`; flat timing with bank 5 +0.9 ps (bank pins +6.3 ps) | top 5 |
| Slew, both levels | Liberty limits | bank: none over (`signoff`); top: none over (`signoff`), north port nets at most 285.8 ps of 320 ps | bank 5, top 5 |
| Routing | no overflow, no marker | bank: 0 and 0; top: 0 and 0 | bank 5, top 5 |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base | 45% | 44.69% routed | bank 5, own check |
| Partition utilization, revised | 53% | 52.50% routed | revised bank 1, own check |
| Channels between partitions | <= 10 um | 6.000 um between banks, 1.968 um inside the bank | own channel check, top 5 |
| SLVT share, bank / top | <= 32% | 14.02% / 18.95% routed | own SLVT check, bank 5, top 5 |
| Static IR drop, bank / top | 1.0% / 1.5% | 0.37% / 0.95% (VDD, 6.66 mV at u_bank2), `signoff` | bank 5, top 5 |
| Layers | M1-M6 bank, M1-M7 top | both pass `signoff` routing | bank 5, top 5 |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear of cells and of M1-M4 shapes on the routed top | own keep-out check, top 5 |
| Scan chains | <= 1,000 flops (top), axi_clk alone | 971 at most, 85 on chain 8 (axi_clk) | floorplan check, top 5 |
| Mutants caught, bank / top | 85% of 30, 70% of 20 | caught at both levels as the bars require (`signoff` mutants passes) | bank 5, top 5 |
| Coverage, bank / top | 90% lines and branches | at least 90% at both levels (`signoff` coverage passes) | bank 5, top 5 |
| Revised pins and keep-out | N, E, W pins unchanged | not yet compared on a routed revised top (revised top 1 reached global route only) | revised top 1 |

Power of the bank is 30.08 mW in the workload run (bank 5 `signoff`); the
SRAMs are modelled by a typical view only, so timing and power across them
are estimates.

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the RTL (frozen), the self-checking bench with a runner that
shows each planted fault caught (`make own-bench-faults`), the constraints of
both modes, the outline at RTL freeze, the flow of both levels through GDS,
the sign-off of both levels in the base outline, the hand-off text views of bank 5,
revised bank 1 and top 5 (`handoff/`), and the closure classes of the north
input slew, the top's hold repair (1,173 hold buffers against 4,177), the
hold across the bank boundary and the bank utilization.

Open, each listed in `signoff/pending` where a check reports it:

- Revised bank 1 misses the port-register skew by 10.2 ps at one owned
  word, whose leaf buffer stands at the far end of a long branch net of the
  clock tree (`runs/closure.rst`, section 3.2).
- The revised top reached global route only (revised top 1: overflow 1 on
  M2 after repair, setup +0.5 ps), so the revised outline has no routed
  top, no exit check run and no top views.
- The ECO stage still repairs by cell flavour swaps only. Its path that adds
  cells routes a bank to no marker but moves one untouched wire, which the
  stage rejects (`runs/eco_stage.rst`, section 6).
- Top mutant 6 survives, with the written argument in `signoff/pending`.
- Release 1.0 has not been made.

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
| `make signoff` | both revisions side by side from the committed files, threads pinned (banks 8 and 6, tops 7): both levels of each to GDS and their hand-off views, the whole `signoff` run of each level, the own checks, then the revised outline's exit check (hours, outside CI; written for release 1.0 and so far only dry-run with `make -n`) |
| `make signoff-one VARIANT=base` | the same for one revision whose banks and base top synthesis are built |
| `make handoff VARIANT=base` | GDS, abstracts, timing models, netlists, SPEF, SDC and pin tables of both levels in `build/handoff/base`, the text views and manifests copied to `handoff/base` |
| `make own-checks` | the project's own checks on the final databases (`OWN_STAGE` for an earlier stage) |
| `make own-faults` | each own check on its bad input from `tests/cases/own` |
| `make own-bench-faults` | each planted RTL fault of `tests/cases/bench` against its bench run (about 12 minutes) |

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
| `handoff/` | committed text views of each revision, generated by `make handoff` |
