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

The picture shows the routed top of the base outline (top 8, 460.80 x 288.00 um):
the four banks along the north edge, the top logic in the band below them,
the keep-out and the four retry-table SRAMs east of it.

## Status

Release 1.0 has not been made. The RTL is frozen at commit `0be946b`
(Ceyhan-RBM Specification, section 12.7).

The latest complete build is the third release candidate (run record
Third Release Candidate): `make signoff HANDOFF_UPDATE=1` from an empty build
folder, threads pinned (banks 8 and 6, tops 7), started at 21:27 UTC in a
clean checkout of `2ac5221` and continued at 22:31 in one of `c3a739b` on
the same folder, which ran the bank's synthesis again to the same netlist,
kept every later bank stage and rebuilt the views and both tops (the commits
differ in `flow/tcl/views.tcl` alone). Stopped once more two minutes into
top 8's sign-off run, its remaining steps ran from 02:54 UTC by the same
targets, with no stage run again. Its levels are bank 8,
top 8, revised bank 5 and revised top 5, and every one is SIGNOFF PASS:

- Bank 8 (base outline): 29 checks (setup +78.9 ps, hold +3.9 ps, IR
  0.37%, utilization 44.61% against 45%), the same figures as bank 7: the
  layout repeats at the pinned thread count.
- Revised bank 5: 29 checks (setup +129.6 ps, hold +9.8 ps, IR 0.33%,
  utilization 52.39% against 53%), the same as revised bank 4.
- Top 8 (base outline): routed with no marker in 192 minutes; 30 checks
  (setup +24.7 ps, hold +1.0 ps at the fast corner, IR 0.95%, power
  154.38 mW, 47,537 cells).
- Revised top 5: routed with no marker in 124 minutes; 30 checks (setup
  +24.0 ps, hold +10.0 ps, IR 1.09%, power 154.73 mW, 47,783 cells).
- The own checks of both revisions pass (243 results each; flat timing in
  both modes at both corners, scan shift, reset simulation, LEF pins and
  Liberty arcs among them), and so does the revised outline's exit check.

Top 8's hold, +1.0 ps at the fast corner from the input port
`req1_header[50]`, is the thinnest margin of the build. It was +14.9 ps at
global route and +2.4 ps in the final stage.

The build was not run in one piece. On the base stream its stage times
and revised top 5's sign-off run add up to about six hours (360 minutes),
so one `make signoff` of that flow would end at the six-hour limit with
nothing to spare.

The fourth release candidate (run record Fourth Release Candidate) is
`make signoff HANDOFF_UPDATE=1` of `0d2de54` from an empty build folder in
a clean checkout, started at 03:08 UTC on 25 December, with the base top at
8 threads and the revised top at 6. Its levels are bank 9, top 9, revised
bank 6 and revised top 6. At the commit that records it:

- Bank 9 and revised bank 6: SIGNOFF PASS with every recorded figure equal
  to bank 8's and revised bank 5's.
- Revised top 6: routed with no marker in 125 minutes; final stage setup
  +24.0 ps, hold +10.0 ps, as revised top 5. SIGNOFF PASS, 30 checks,
  every recorded figure equal to revised top 5's (setup +24.0 ps, hold
  +10.0 ps, IR 1.09%, 154.73 mW); all 243 own check results of the
  revised outline pass.
- Top 9: routed with no marker in 161 minutes against top 8's 192; ECO and
  final stages read setup +24.7 ps and hold +2.4 ps, as top 8. SIGNOFF
  PASS, 30 checks, every recorded figure equal to top 8's (setup +24.7 ps,
  hold +1.0 ps, IR 0.95%, 154.38 mW), at 08:40, 5 hours 32 minutes after
  the start. The base outline's own checks and the exit check were still
  running at the stop.

The base top's lasting route markers were found at the west edge, where
the supply grid's stacked vias under the first M5 strap pair stand within
half a micron of the west pins, and at the mouth of the channel between
`u_bank2` and `u_bank3` (run record Fourth Release Candidate, section 4).

Two flow changes separate the third release candidate from the second:

- The top repairs its scan links to 15 ps of hold and its functional paths
  to 20 ps. Top 7 had repaired everything to 20 ps and took 3,370
  scan-link hold buffers at the clock tree; top 8 took 604 and revised
  top 5 690, for about 47,000 cells in place of 50,000.
- The routed levels' timing views read the SPEF after the SDC. With the
  SPEF read first, the SDC's 10 fF output load stayed in every
  clock-to-output arc of the views: bank 7's were 27 to 31 ps high at the
  slow corner and 13 to 18 ps at the fast corner. This was the cause of the
  Liberty arc check's failures on the second candidate; on the third it
  passes. The tops of the third candidate are closed on the corrected bank
  views.

The table compares each target of the specification with the figures of
the third release candidate, from the whole `signoff` runs and the own
checks, as named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period, slow corner, bank | 1,176 ps, WNS >= 0 | +78.9 ps (base), +129.6 ps (revised), `signoff` | bank 8, revised bank 5 |
| Hold, fast corner, bank | >= 0 | +3.9 ps (base), +9.8 ps (revised), `signoff` | bank 8, revised bank 5 |
| Core period, slow corner, top | 1,176 ps, WNS >= 0 | +24.7 ps (base), +24.0 ps (revised), `signoff`; flat timing +24.7 ps and +24.0 ps | top 8, revised top 5 |
| Hold, fast corner, top | >= 0 | +1.0 ps (base), +10.0 ps (revised), `signoff`; flat timing +3.9 ps and +9.8 ps | top 8, revised top 5 |
| Slew, both levels | Liberty limits | none over (`signoff` electrical at all four levels; ECO stage worst 96.8% and 97.5% at the tops) | bank 8, top 8, revised bank 5, revised top 5 |
| Routing | no overflow, no marker | 0 overflow and 0 markers at all four levels of this build | flow reports |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base / revised | 45% / 53% | 44.61% / 52.39% routed | `signoff` size, bank 8, revised bank 5 |
| Channels between partitions | <= 10 um | 6.000 um between banks, 1.968 um inside the bank, both revisions | own channel check, third candidate |
| SLVT share, bank / top | <= 32% | 13.92% / 18.68% (bank 8, top 8), 13.97% / 18.47% (revised bank 5, revised top 5) | own SLVT check |
| Static IR drop, bank / top | 1.0% / 1.5% | bank 0.37% (base), 0.33% (revised); top 0.95% (top 8, 6.66 mV), 1.09% (revised top 5, 7.62 mV) | `signoff` ir |
| Layers | M1-M6 bank, M1-M7 top | pass `signoff` routing at all four levels | `signoff` |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear of cells and of M1-M4 shapes on top 8 and revised top 5 | own keep-out check, exit check |
| Scan chains | <= 1,000 flops (top), axi_clk alone | scan shift passes through all chains of both levels of both revisions | own scan-shift check, third candidate |
| Mutants caught, each level | 85% of 30 drawn, 70% of 20 control | bank 100% and 100%; top 96.7% (29 of 30) and 100% (the survivor has a pending row) | `signoff` mutants, all four levels |
| Coverage, bank / top | 90% lines and branches | bank 100% lines and branches, top 99.6% lines and 99.0% branches (`signoff` coverage) | all four levels |
| Revised pins and keep-out | N, E, W pins unchanged | 500 pins unchanged in chip coordinates, keep-out clear (exit check passes) | top 8, revised top 5 |

Power of the bank is 30.08 mW in the workload run (bank 8 `signoff`), top
8's is 154.38 mW and revised top 5's 154.73 mW; the SRAMs are modelled by a typical view
only, so timing and power across them are estimates.

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the RTL (frozen), the self-checking bench with a runner that
shows each planted fault caught (`make own-bench-faults`), the constraints of
both modes, the outline at RTL freeze, the flow of both levels through GDS,
the sign-off of every level of both revisions on the head flow of the third
release candidate (bank 8, top 8, revised bank 5, revised top 5, SIGNOFF
PASS), their own checks and the revised outline's exit check on that build,
the hand-off views of both revisions from that build, `make signoff` run
whole from a clean checkout (first release candidate, about 5.5 hours), the
Liberty arc check's failures of the second candidate (cause found and fixed
in the views), and the closure classes of the north input slew, the bank's
slew, the top's hold repair and its scan-link share, the hold across the
bank boundary, the port budget's reference and the bank utilization.

Open, each listed in `signoff/pending` where a check reports it:

- Release 1.0: every level SIGNOFF PASS in one `make signoff` from a clean
  checkout within six hours, then the release bars on that build. The
  third candidate passes every level but was not run in one piece, and its
  stage times add up to about six hours on the base stream. The fourth
  candidate passes every level, but its base own checks and exit check
  had not ended at the stop, and the release bars have not been run.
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
