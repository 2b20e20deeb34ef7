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

![Top level routed, base outline](runs/img/top6_final.png)

The picture shows the routed top of the base outline (top 6, 460.80 x 288.00 um):
the four banks along the north edge, the top logic in the band below them,
the keep-out and the four retry-table SRAMs east of it.

## Status

Release 1.0 has not been made. The RTL is frozen at commit `0be946b`
(specification, section 12.7).

The latest build is the second release candidate of `runs/candidate2.rst`:
one `make signoff HANDOFF_UPDATE=1` in a clean checkout of commit
`f471967`, from an empty build folder, threads pinned (banks 8 and 6,
tops 7), started at 15:33 UTC. Its levels are bank 7, top 7, revised bank 4
and revised top 4. At the commit that records it, it had reached:

- Bank 7 (base outline): SIGNOFF PASS, 29 checks (setup +78.9 ps, hold
  +3.9 ps, IR 0.37%, utilization 44.61% against 45%). The 30% slew margin
  closed the slew that bank 6 left open: no pin is over 77% of its limit.
- Revised bank 4: SIGNOFF PASS, 29 checks (setup +129.6 ps, hold +9.8 ps,
  IR 0.33%, utilization 52.39% against 53%).
- Revised top 4: routed with no marker; final stage setup +8.5 ps, hold
  +5.0 ps, no pin over a slew limit; flat timing passes setup and hold in
  both modes at both corners (hold +7.4 ps at the fast corner). Whole
  sign-off run: SIGNOFF PASS, 30 checks (setup +8.5 ps, hold +4.5 ps,
  power 154.85 mW). Own checks: every Liberty arc sample of both revised
  levels fails (48 of 48; fast-corner clock to output 13 to 22 ps above
  the layout's), the first time the views were written with the SDC read
  after the SPEF while the check still reads it before; not yet examined.
- Top 7 (base outline): routed with no marker; final stage setup +11.2 ps,
  hold +5.3 ps, no pin over a slew limit (worst 95.3% of its limit). Its
  views are built; its sign-off run and own checks, and the revised
  outline's exit check, had not ended when the session that ran the build
  ended; `make signoff` in the same build folder resumes them.

The flow changes of this build (section 1 of the record) close the three
misses of the first release candidate (`runs/candidate.rst`): the bank
keeps a 30% slew margin; each stage reads its SDC again once parasitics are
loaded, so that every port budget counts from the same reference register
as in sign-off (the ECO stage had read its SDC before its SPEF, which is
why it read revised top 3's input hold 4.6 ps better than the final stage);
and the top repairs to 20 ps of hold, 10 ps of setup, a 30% slew margin and
10 ps more hold at its 132 port registers.

The table compares each target of the specification with the latest figure
of each level: bank 7 and revised bank 4 from their whole `signoff` runs,
the tops from their final stages (top 7, revised top 4) and flat timing
where named, until their runs are recorded.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period, slow corner, bank | 1,176 ps, WNS >= 0 | +78.9 ps (base), +129.6 ps (revised), `signoff` | bank 7, revised bank 4 |
| Hold, fast corner, bank | >= 0 | +3.9 ps (base), +9.8 ps (revised), `signoff` | bank 7, revised bank 4 |
| Core period, slow corner, top | 1,176 ps, WNS >= 0 | +11.2 ps (base), +8.5 ps (revised), final stage; revised flat timing +8.5 ps | top 7, revised top 4 |
| Hold, fast corner, top | >= 0 | +5.3 ps (base), +5.0 ps (revised), final stage; revised flat timing +7.4 ps | top 7, revised top 4 |
| Slew, both levels | Liberty limits | none over in bank 7, revised bank 4 (`signoff`), top 7 and revised top 4 (final stage) | as named |
| Routing | no overflow, no marker | 0 markers at all four levels of this build; top 7 global route overflow 5 (others 0) | flow reports |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base / revised | 45% / 53% | 44.61% / 52.39% routed | stage reports and `signoff` size, bank 7, revised bank 4 |
| Channels between partitions | <= 10 um | 6.000 um between banks, 1.968 um inside the bank | own channel check |
| SLVT share, bank / top | <= 32% | 13.97% / 18.84% (base), 14.02% / 18.88% (revised) | own SLVT check |
| Static IR drop, bank / top | 1.0% / 1.5% | bank 0.37% (base), 0.33% (revised); top 1.09% (revised top 3, 7.62 mV at u_bank2); the base top's drop with the banks counted has not been read since top 5 (0.95%) | `signoff` |
| Layers | M1-M6 bank, M1-M7 top | pass `signoff` routing at all four levels | `signoff` |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear of cells and of M1-M4 shapes on both routed tops | own keep-out check, exit check |
| Scan chains | <= 1,000 flops (top), axi_clk alone | scan shift passes through all chains of both levels of both revisions | own scan-shift check |
| Mutants caught, bank / top | 85% of 30, 70% of 20 | caught at both levels as the bars require (`signoff` mutants passes) | all four runs |
| Coverage, bank / top | 90% lines and branches | at least 90% at both levels (`signoff` coverage passes) | all four runs |
| Revised pins and keep-out | N, E, W pins unchanged | unchanged in chip coordinates, keep-out clear (exit check passes) | top 6, revised top 3 |

Power of the bank is 30.08 mW in the workload run (bank 7 `signoff`) and
revised top 3's is 154.4 mW; the SRAMs are modelled by a typical view
only, so timing and power across them are estimates.

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the RTL (frozen), the self-checking bench with a runner that
shows each planted fault caught (`make own-bench-faults`), the constraints of
both modes, the outline at RTL freeze, the flow of both levels through GDS,
the sign-off of both levels in the base outline on the flow of `b619d83`
(bank 5, top 5), the sign-off of both banks on the head flow (bank 7,
revised bank 4), the revised outline's exit check (on the first release
candidate), `make signoff` run whole from a clean checkout (first release
candidate, about 5.5 hours), the hand-off text views of the second release
candidate (`handoff/`), and the closure classes of the north input slew, the
bank's slew, the top's hold repair, the hold across the bank boundary, the
port budget's reference and the bank utilization.

Open, each listed in `signoff/pending` where a check reports it:

- Top 7: whole sign-off run and own checks; then the exit check on top 7
  and revised top 4 (`make signoff` resumes them).
- The Liberty arc check fails on all 48 samples of the revised levels
  (views written with the SDC read after the SPEF, the check reading it
  before); the cause is not yet examined.
- Release 1.0: every level SIGNOFF PASS in one `make signoff` from a clean
  checkout, then `make signoff RELEASE=1` on that build. With the top's
  higher hold margin, top 7's detailed route took about 170 minutes
  (top 6: 115), so a whole `make signoff` no longer ends within six hours;
  the scan links took about 2,800 of the new hold buffers, and a hold margin
  of their own for them is the next change to make.
- The ECO stage still repairs by cell flavour swaps only. Its path that adds
  cells routes a bank to no marker but moves one untouched wire, which the
  stage rejects (`runs/eco_stage.rst`, section 6).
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
| `make signoff` | both revisions side by side from the committed files, threads pinned (banks 8 and 6, tops 7): both levels of each to GDS and their hand-off views, the whole `signoff` run of each level (recorded in `runs/signoff.csv`), the own checks, then the revised outline's exit check (hours, outside CI). The committed hand-off views are left as they are, so each sign-off run holds them to the fresh build; `RELEASE=1` applies the release bars, `HANDOFF_UPDATE=1` copies the built views over the committed ones first |
| `make signoff-one VARIANT=base` | the same for one revision whose bank views and base top synthesis are built |
| `make handoff VARIANT=base` | GDS, abstracts, timing models, netlists, SPEF, SDC and pin tables of both levels in `build/handoff/base`, the text views and manifests copied over the committed ones in `handoff/base` |
| `make own-checks` | the project's own checks on the final databases (`OWN_STAGE` for an earlier stage) |
| `make own-faults` | each own check on its bad input from `tests/cases/own` |
| `make own-bench-faults` | each planted RTL fault of `tests/cases/bench` against its bench run (about 12 minutes) |

Build outputs go to `build/`. The flow runs the bank at eight threads and the
top at twelve unless told otherwise (`THREADS`, `TOP_THREADS`); `make signoff`
pins the base bank at 8, the revised bank at 6 and both tops at 7. A stage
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
