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

![Top level routed, base outline](runs/img/top11_final.png)

The picture shows the routed top of the base outline (460.80 x 288.00 um)
as the flow draws it for top 11: the four banks along the north edge, the
top logic in the band below them, the keep-out and the four retry-table
SRAMs east of it.

## Status

The delivered build is that of commit `6371dfc` (run record Scan Chain
Ends): one `make signoff HANDOFF_UPDATE=1`, run from a clean checkout with an
empty build folder and pinned threads (banks 8 and 6, base top 8, revised
top 6), from 00:16 to 06:40 UTC on 26 December, every step passed. Its levels are bank 11, top 11,
revised bank 8 and revised top 8. All four are SIGNOFF PASS. The own checks
of both revisions pass (253 results each), and so does the revised
outline's exit check. The RTL is frozen at commit `0be946b`, except for the
AXI side's issue terms, which commit `d7fcd12` changed (Ceyhan-RBM
Specification, section 12.7). Every figure below comes from that build
unless a run is named. Later commits change documents, run records and the
hand-off views copied from the build, and none of them is read by the build.
The release bars (`signoff run --release`) ran on both banks of this build
and passed, and did not run on the tops (see Open below).

- Bank 11 (base outline): 29 checks (setup +78.9 ps, hold +3.9 ps, IR 0.37%,
  utilization 44.61% against 45%).
- Revised bank 8: 29 checks (setup +129.6 ps, hold +9.8 ps, IR 0.33%,
  utilization 52.39% against 53%).
- Top 11 (base outline): routed with no marker in 176 minutes; 30 checks
  (setup +22.4 ps, hold +3.2 ps at the fast corner, IR 0.95%, power
  154.25 mW, 47,881 cells, port skew 43.4 ps against 58.8 ps).
- Revised top 8: routed with no marker in 179 minutes; 30 checks (setup
  +30.9 ps, hold +4.1 ps, IR 1.09%, power 154.73 mW, 47,795 cells,
  port skew 37.9 ps).

Every figure of the banks' sign-off runs equals the recorded one of bank 10
and revised bank 7, and their text views equal the committed ones: the
flow change moved no bank chain end. The scan chains of each top now begin
and end at flip-flops clocked within 20 ps of their clock's mean arrival at
the tree stage, since the sign-off counts them among the port registers
(run record Scan Chain Ends, section 1). The thinnest margins are the fast-corner holds: +3.2 ps on top 11, from
the input port `free0_valid` to `u_free0/free_ready`, and +4.1 ps on revised
top 8, inside the block. The pop-header registers of `u_bank3` take their
clock up to 105.0 ps after the port-register mean in top 11; they reach no
port, and their paths meet timing.

The table compares each target of the specification with the figures of
this build, from the whole `signoff` runs and the own checks, as named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period, slow corner, bank | 1,176 ps, WNS >= 0 | +78.9 ps (base), +129.6 ps (revised), `signoff` | bank 11, revised bank 8 |
| Hold, fast corner, bank | >= 0 | +3.9 ps (base), +9.8 ps (revised), `signoff` | bank 11, revised bank 8 |
| Core period, slow corner, top | 1,176 ps, WNS >= 0 | +22.4 ps (base), +30.9 ps (revised), `signoff`; flat timing +22.4 ps and +30.9 ps | top 11, revised top 8 |
| Hold, fast corner, top | >= 0 | +3.2 ps (base), +4.1 ps (revised), `signoff`; flat timing +3.9 ps and +4.1 ps | top 11, revised top 8 |
| Slew, both levels | Liberty limits | none over (`signoff` electrical at all four levels; ECO stage worst 96.8% and 97.4% at the tops) | bank 11, top 11, revised bank 8, revised top 8 |
| Routing | no overflow, no marker | 0 markers at all four levels; global route left 6 (top 11) and 1 (revised top 8) overflow on M4, which the detailed route cleared | flow reports |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base / revised | 45% / 53% | 44.61% / 52.39% routed | `signoff` size, bank 11, revised bank 8 |
| Channels between partitions | <= 10 um | 6.000 um between banks, 1.968 um inside the bank, both revisions | own channel check |
| SLVT share, bank / top | <= 32% | 13.92% / 17.86% (bank 11, top 11), 13.97% / 17.77% (revised bank 8, revised top 8) | own SLVT check |
| Static IR drop, bank / top | 1.0% / 1.5% | bank 0.37% (base), 0.33% (revised); top 0.95% (top 11, 6.66 mV), 1.09% (revised top 8, 7.62 mV) | `signoff` ir |
| Layers | M1-M6 bank, M1-M7 top | pass `signoff` routing at all four levels | `signoff` |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear of cells and of M1-M4 shapes on top 11 and revised top 8, and open over the box in both tops' abstracts | own keep-out check, exit check |
| Scan chains | <= 1,000 flops (top), axi_clk alone | scan shift passes through all chains of both levels of both revisions | own scan-shift check |
| Mutants caught, each level | 85% of 30 drawn, 70% of 20 control | bank 100% and 100%; top 96.7% (29 of 30) and 100% (the survivor has a pending row) | `signoff` mutants, all four levels |
| Coverage, bank / top | 90% lines and branches | bank 100% lines and branches, top 99.6% lines and 99.0% branches (`signoff` coverage) | all four levels |
| Revised pins and keep-out | N, E, W pins unchanged | 500 pins unchanged in chip coordinates, keep-out clear and open in the abstracts (exit check passes) | top 11, revised top 8 |

Power of the bank is 30.08 mW in the workload run (bank 11 `signoff`), top
11's is 154.25 mW and revised top 8's 154.73 mW. The SRAMs are modelled by a
typical view only, so timing and power across them are estimates.

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the RTL (frozen but for the core-reset fix), the
self-checking bench with a runner that shows each planted fault caught
(`make own-bench-faults`), the constraints of both modes, the outline at
RTL freeze, the flow of both levels through GDS, the sign-off of both
levels of both revisions by one `make signoff` run, the own checks of both
revisions and the revised outline's exit check, the hand-off views of both
revisions from this build (the top's abstract open over the keep-out box
on the implant layers and M1 to M4), the core-reset rule for register
accesses (a bench sweep of 354 accesses across two- and three-cycle
resets, and a bad input that restores the defect), and the interface
specification's port timing (register timing table, retry issue and match
edges, the returns of frees and expiries, the expiry bound).

No ECO or metal-change script was written for this build: both revisions
were built again from the RTL and flow.

Open, each listed in `signoff/pending` where a check reports it:

- The release bars have not run on the tops of this build, for lack of
  time: a top's release run takes 72 to 87 minutes (run record Release
  1.0). Both banks passed them (`signoff run --release`, record 19 of 19
  each), so no release follows this build yet; Release 1.0 (`f0f5a2d`)
  stays the last release.
- `CNT_RETRY_EXPIRED` lets at most three expiries wait to be counted, and
  one beyond them is not counted (Interface Specification, section 6.2).
  This was found by reading the RTL; no bench test brings so many expiries
  together, and no run has shown whether the ports can reach it.
- The west-edge via stacks hold the base top's route for about 40 minutes
  with one core busy: a grid change would clear them, but it moves the
  north and south M5 pins and needs another whole build.
- The ECO stage still repairs by cell flavour swaps only. Its path that adds
  cells routes a bank to no marker but moves one untouched wire, which the
  stage rejects (run record ECO Stage on the Routed Top, section 6).
- Top mutant 6 survives, with the written argument in `signoff/pending`.
- The abstract obstructs M1 to M4 all round the keep-out box and M5 to M7
  over it, so it gives the monitor no path out of the box below M8
  (Integration Notes, section 9).
- The bench's reference model lets a retry grant expire at most 16 cycles
  late, while the design's bound is 5 cycles for each other grant expiring
  close to it (Interface Specification, section 5.4). A run outside the
  bench with sixteen grants falling due together measured expiries up to
  49 cycles late, and the model reported a failure in two of 18 such runs
  with traffic.
  No bench test brings more than a few grants due together.
- The core-reset sweep leaves out AW-to-W gaps other than 0, 2 and 16
  cycles, traffic during the reset and a write and a read held together.
  Its reads cannot show from the ports whether a read was made, and for a
  read answered OKAY at e + 1 it accepts the value before the reset or the
  reset value.
- Of the port timing figures of the interface specification, the register
  edges of requests, retry grants, expiries and a free, a free's return to
  its bank count and the expiry spacing were measured in probe runs outside
  the bench. The retry issue, match and count edges (X - 3, X - 1, X - 4),
  the expiry's release for requests from E - 1 and the steering on the bank
  counts after edge n were checked by reading the RTL only.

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
