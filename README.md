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

![Top level routed, base outline](runs/img/top10_final.png)

The picture shows the routed top of the base outline (460.80 x 288.00 um)
as the flow draws it for top 10: the four banks along the north edge, the
top logic in the band below them, the keep-out and the four retry-table
SRAMs east of it.

## Status

The latest build is that of commit `f3df91a` (run record Core Reset and
Abstract Fix). Its revised outline is signed off, and its base top fails one
sign-off item (below). It removes two defects of Release 1.0 (`f0f5a2d`): a
register access cut by a short core reset could be answered SLVERR and
still be made, and the top's abstract obstructed the monitor keep-out on
M1 to M4. The RTL is frozen at commit `0be946b`, except for the AXI side's
issue terms, which commit `d7fcd12` changed (Ceyhan-RBM Specification,
section 12.7). Every figure below comes from that build unless a run is
named. The release bars have not run on it.

The build ran the four steps of `make signoff HANDOFF_UPDATE=1` in a clean
checkout with an empty build folder, threads pinned (banks 8 and 6, base top
8, revised top 6), from 17:43 UTC on 25 December. Steps 1 and 2 ran at
`d7fcd12` and steps 3 and 4 and the exit check at `f3df91a`. The two commits
differ in the bench, the own checks, their bad inputs and the integration
notes, none of which steps 1 and 2 read. Its levels are bank 10, top 10,
revised bank 7 and revised top 7. Bank 10, revised bank 7 and revised top 7
are SIGNOFF PASS. Top 10 is SIGNOFF FAIL on one item of its clocks check:
the port register `u_admission/u_decide/g_pop_header[3].header_q[52]` takes
its clock 88.1 ps after the mean of the top's 462 port registers at the slow
corner, against a limit of 58.8 ps (71.5 and 62.3 ps at the typical and fast
corners). Every other check of top 10 passes. The own checks of both
revisions passed (253 results each).

- Bank 10 (base outline): 29 checks (setup +78.9 ps, hold +3.9 ps, IR 0.37%,
  utilization 44.61% against 45%), every figure equal to bank 9's.
- Revised bank 7: 29 checks (setup +129.6 ps, hold +9.8 ps, IR 0.33%,
  utilization 52.39% against 53%), every figure equal to revised bank 6's.
- Top 10 (base outline): routed with no marker in 158 minutes; SIGNOFF FAIL,
  29 of 30 checks (setup +13.4 ps, hold +2.6 ps at the fast corner, IR
  0.95%, power 154.24 mW, 47,878 cells).
- Revised top 7: routed with no marker in 132 minutes; 30 checks (setup +2.1
  ps, hold +3.9 ps, IR 1.09%, power 154.72 mW, 47,807 cells).

The banks' text views equal the committed ones, since their RTL and flow did
not change. The tops' netlists differ from Release 1.0's by the fix, so
their placement and routes differ too. Revised top 7's setup, +2.1 ps from
`u_admission/u_input/in_header[4]$_DFF_P_/QN` to the lookup's NACK-pending
read of lane 0, is the thinnest margin of this build (revised top 6: +24.0
ps). Top 10's hold is +2.6 ps at the fast corner (+13.6 ps typical, +31.9 ps
slow), against +1.0 ps in Release 1.0.

The base top's lasting route markers were found at the west edge, where
the supply grid's stacked vias under the first M5 strap pair stand within
half a micron of the west pins, and at the mouth of the channel between
`u_bank2` and `u_bank3` (run record Fourth Release Candidate, section 4).
Top 10's route again spent its last iterations on a few dozen markers
with about one core busy.

The table compares each target of the specification with the figures of
this build, from the whole `signoff` runs and the own checks, as named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period, slow corner, bank | 1,176 ps, WNS >= 0 | +78.9 ps (base), +129.6 ps (revised), `signoff` | bank 10, revised bank 7 |
| Hold, fast corner, bank | >= 0 | +3.9 ps (base), +9.8 ps (revised), `signoff` | bank 10, revised bank 7 |
| Core period, slow corner, top | 1,176 ps, WNS >= 0 | +13.4 ps (base), +2.1 ps (revised), `signoff`; flat timing +13.4 ps and +2.1 ps | top 10, revised top 7 |
| Hold, fast corner, top | >= 0 | +2.6 ps (base), +3.9 ps (revised), `signoff`; flat timing +3.9 ps and +3.9 ps | top 10, revised top 7 |
| Slew, both levels | Liberty limits | none over (`signoff` electrical at all four levels; ECO stage worst 99.5% and 93.6% at the tops) | bank 10, top 10, revised bank 7, revised top 7 |
| Routing | no overflow, no marker | 0 markers at all four levels; global route left 6 (top 10) and 1 (revised top 7) overflow on M4, which the detailed route cleared | flow reports |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base / revised | 45% / 53% | 44.61% / 52.39% routed | `signoff` size, bank 10, revised bank 7 |
| Channels between partitions | <= 10 um | 6.000 um between banks, 1.968 um inside the bank, both revisions | own channel check |
| SLVT share, bank / top | <= 32% | 13.92% / 17.87% (bank 10, top 10), 13.97% / 17.77% (revised bank 7, revised top 7) | own SLVT check |
| Static IR drop, bank / top | 1.0% / 1.5% | bank 0.37% (base), 0.33% (revised); top 0.95% (top 10, 6.66 mV), 1.09% (revised top 7, 7.62 mV) | `signoff` ir |
| Layers | M1-M6 bank, M1-M7 top | pass `signoff` routing at all four levels | `signoff` |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear of cells and of M1-M4 shapes on top 10 and revised top 7, and open over the box in both tops' abstracts | own keep-out check, exit check |
| Scan chains | <= 1,000 flops (top), axi_clk alone | scan shift passes through all chains of both levels of both revisions | own scan-shift check |
| Mutants caught, each level | 85% of 30 drawn, 70% of 20 control | bank 100% and 100%; top 96.7% (29 of 30) and 100% (the survivor has a pending row) | `signoff` mutants, all four levels |
| Coverage, bank / top | 90% lines and branches | bank 100% lines and branches, top 99.6% lines and 99.0% branches (`signoff` coverage) | all four levels |
| Revised pins and keep-out | N, E, W pins unchanged | 500 pins unchanged in chip coordinates, keep-out clear and open in the abstracts (exit check passes) | top 10, revised top 7 |

Power of the bank is 30.08 mW in the workload run (bank 10 `signoff`), top
10's is 154.24 mW and revised top 7's 154.72 mW. The SRAMs are modelled by a
typical view only, so timing and power across them are estimates.

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the RTL (frozen but for the core-reset fix), the
self-checking bench with a runner that shows each planted fault caught
(`make own-bench-faults`), the constraints of both modes, the outline at
RTL freeze, the flow of both levels through GDS, the sign-off of bank 10,
revised bank 7 and revised top 7, the own checks of both revisions and the
revised outline's exit check, the revised outline's hand-off views from
this build (the top's abstract open over the keep-out box on the implant
layers and M1 to M4), the core-reset rule for register accesses (a bench sweep of 354
accesses across two- and three-cycle resets, and a bad input that restores
the defect), and the interface specification's port timing (register
timing table, retry issue and match edges, the returns of frees and
expiries, the expiry bound).

No ECO or metal-change script was written for the two defects: both
revisions were built again from the RTL and flow.

Open, each listed in `signoff/pending` where a check reports it:

- Top 10 is SIGNOFF FAIL on the port skew of one register (88.1 ps against
  58.8 ps, run record Core Reset and Abstract Fix, section 4). Its cause
  was not read, no ECO was made, and the base outline's committed views
  come from this failing top. The base outline is therefore not signed
  off at this commit; Release 1.0's base views are signed off but carry
  the two defects.
- The release bars have not run on this build, so no release follows it
  yet.
- `make signoff` has not run as one command from an empty folder to its
  end in one piece: this build ran its steps as two commands, with the
  checkout moved between them, and Release 1.0's was split by a stop.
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
