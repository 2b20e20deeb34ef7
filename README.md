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

![Top level routed, base outline](runs/img/top8_final.png)

The picture shows the routed top of the base outline (460.80 x 288.00 um):
the four banks along the north edge, the top logic in the band below them,
the keep-out and the four retry-table SRAMs east of it. It was drawn from top
8, and the picture that the flow draws of top 9, the release's, is the same
file byte for byte.

## Status

Release 1.0 is commit `f0f5a2d` (tag `v1.0`). The RTL is frozen at commit
`0be946b` (Ceyhan-RBM Specification, section 12.7). Every figure below comes
from the release build (run record Release 1.0) unless a run is named.

The release build is `make signoff HANDOFF_UPDATE=1` of `0d2de54` in a clean
checkout with an empty build folder, threads pinned (banks 8 and 6, base top
8, revised top 6), started at 03:08 UTC on 25 December (run record Fourth
Release Candidate). Its levels are bank 9, top 9, revised bank 6 and revised
top 6. Every level was SIGNOFF PASS in that run, the own checks of both
revisions passed, and the revised outline's exit check passed. Its steps
took 5 hours 34 minutes, in two pieces: a stop ended the 2-minute exit check
at 08:41, and it ran again on the same folder at 08:54.

The release bars then ran on that build by `make signoff RELEASE=1` at
`f0f5a2d` in the same checkout and folder. The two commits differ in
documents, records, hand-off manifests and the own checks only, so none of
the 164 stage commands ran again. Every level is SIGNOFF PASS under
`signoff run --release`, its `record` check equal figure for figure to
`runs/signoff.csv`, and the own checks (243 results for each revision) and
the exit check pass again at `f0f5a2d`:

- Bank 9 (base outline): 30 checks (setup +78.9 ps, hold +3.9 ps, IR
  0.37%, utilization 44.61% against 45%).
- Revised bank 6: 30 checks (setup +129.6 ps, hold +9.8 ps, IR 0.33%,
  utilization 52.39% against 53%).
- Top 9 (base outline): routed with no marker in 161 minutes; 31
  checks (setup +24.7 ps, hold +1.0 ps at the fast corner, IR 0.95%, power
  154.38 mW, 47,537 cells).
- Revised top 6: routed with no marker in 125 minutes; 31 checks (setup
  +24.0 ps, hold +10.0 ps, IR 1.09%, power 154.73 mW, 47,783 cells).

Top 9's hold, +1.0 ps at the fast corner from the input port
`req1_header[50]`, is the thinnest margin of the release. It was +14.9 ps at
global route and +2.4 ps in the final stage. The banks and tops repeat the
third release candidate's figures exactly (run record Third Release
Candidate), since the flow repeats at pinned thread counts.

The base top's lasting route markers were found at the west edge, where
the supply grid's stacked vias under the first M5 strap pair stand within
half a micron of the west pins, and at the mouth of the channel between
`u_bank2` and `u_bank3` (run record Fourth Release Candidate, section 4).
They hold the base top's detailed route for about 43 minutes with one core
busy.

The table compares each target of the specification with the figures of
the release build, from the whole `signoff` runs and the own checks, as
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period, slow corner, bank | 1,176 ps, WNS >= 0 | +78.9 ps (base), +129.6 ps (revised), `signoff` | bank 9, revised bank 6 |
| Hold, fast corner, bank | >= 0 | +3.9 ps (base), +9.8 ps (revised), `signoff` | bank 9, revised bank 6 |
| Core period, slow corner, top | 1,176 ps, WNS >= 0 | +24.7 ps (base), +24.0 ps (revised), `signoff`; flat timing +24.7 ps and +24.0 ps | top 9, revised top 6 |
| Hold, fast corner, top | >= 0 | +1.0 ps (base), +10.0 ps (revised), `signoff`; flat timing +3.9 ps and +9.8 ps | top 9, revised top 6 |
| Slew, both levels | Liberty limits | none over (`signoff` electrical at all four levels; ECO stage worst 96.8% and 97.5% at the tops) | bank 9, top 9, revised bank 6, revised top 6 |
| Routing | no overflow, no marker | 0 overflow and 0 markers at all four levels of this build | flow reports |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base / revised | 45% / 53% | 44.61% / 52.39% routed | `signoff` size, bank 9, revised bank 6 |
| Channels between partitions | <= 10 um | 6.000 um between banks, 1.968 um inside the bank, both revisions | own channel check |
| SLVT share, bank / top | <= 32% | 13.92% / 18.68% (bank 9, top 9), 13.97% / 18.47% (revised bank 6, revised top 6) | own SLVT check |
| Static IR drop, bank / top | 1.0% / 1.5% | bank 0.37% (base), 0.33% (revised); top 0.95% (top 9, 6.66 mV), 1.09% (revised top 6, 7.62 mV) | `signoff` ir |
| Layers | M1-M6 bank, M1-M7 top | pass `signoff` routing at all four levels | `signoff` |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear of cells and of M1-M4 shapes on top 9 and revised top 6 | own keep-out check, exit check |
| Scan chains | <= 1,000 flops (top), axi_clk alone | scan shift passes through all chains of both levels of both revisions | own scan-shift check |
| Mutants caught, each level | 85% of 30 drawn, 70% of 20 control | bank 100% and 100%; top 96.7% (29 of 30) and 100% (the survivor has a pending row) | `signoff` mutants, all four levels |
| Coverage, bank / top | 90% lines and branches | bank 100% lines and branches, top 99.6% lines and 99.0% branches (`signoff` coverage) | all four levels |
| Revised pins and keep-out | N, E, W pins unchanged | 500 pins unchanged in chip coordinates, keep-out clear (exit check passes) | top 9, revised top 6 |

Power of the bank is 30.08 mW in the workload run (bank 9 `signoff`), top
9's is 154.38 mW and revised top 6's 154.73 mW. The SRAMs are modelled by a
typical view only, so timing and power across them are estimates.

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the RTL (frozen), the self-checking bench with a runner that
shows each planted fault caught (`make own-bench-faults`), the constraints of
both modes, the outline at RTL freeze, the flow of both levels through GDS,
the sign-off of every level of both revisions (SIGNOFF PASS under the
release bars), their own checks and the revised outline's exit check, the
hand-off views of both revisions from the release build, `make signoff`
from a clean checkout with an empty build folder in 5 hours 34 minutes, the
Liberty arc check's failures of the second candidate (cause found and fixed
in the views), and the closure classes of the north input slew, the bank's
slew, the top's hold repair and its scan-link share, the hold across the
bank boundary, the port budget's reference and the bank utilization.

Open, each listed in `signoff/pending` where a check reports it:

- The release build's `make signoff` did not end in one piece: a stop
  ended its last step, the 2-minute exit check, a minute after it began,
  and the check passed when run again on the same folder. Its margin
  against six hours is 26 minutes.
- The west-edge via stacks that hold the base top's route for about 43
  minutes with one core busy: a grid change would clear them, but it moves
  the north and south M5 pins and needs another whole build.
- The ECO stage still repairs by cell flavour swaps only. Its path that adds
  cells routes a bank to no marker but moves one untouched wire, which the
  stage rejects (run record ECO Stage on the Routed Top, section 6).
- Top mutant 6 survives, with the written argument in `signoff/pending`.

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
| `make signoff` | both revisions side by side from the committed files, threads pinned (banks 8 and 6, base top 8, revised top 6): both levels of each to GDS and their hand-off views, the whole `signoff` run of each level (recorded in `runs/signoff.csv`), the own checks, then the revised outline's exit check (hours, outside CI). The committed hand-off views are left as they are, so each sign-off run holds them to the fresh build; `RELEASE=1` applies the release bars, `HANDOFF_UPDATE=1` copies the built views over the committed ones first |
| `make signoff-one VARIANT=base` | the same for one revision whose bank views and base top synthesis are built |
| `make handoff VARIANT=base` | GDS, abstracts, timing models, netlists, SPEF, SDC and pin tables of both levels in `build/handoff/base`, the text views and manifests copied over the committed ones in `handoff/base` |
| `make own-checks` | the project's own checks on the final databases (`OWN_STAGE` for an earlier stage) |
| `make own-faults` | each own check on its bad input from `tests/cases/own` |
| `make own-bench-faults` | each planted RTL fault of `tests/cases/bench` against its bench run (about 12 minutes) |

Build outputs go to `build/`. The flow runs the bank at eight threads and the
top at twelve unless told otherwise (`THREADS`, `TOP_THREADS`); `make signoff`
pins the base bank at 8, the revised bank at 6, the base top at 8 and the
revised top at 6. A stage
repeats exactly only at the same count, so the committed views repeat only
under `make signoff`.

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
