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

The latest build is the release candidate of `runs/candidate.rst`: both
revisions rebuilt from an empty build folder by one `make signoff
HANDOFF_UPDATE=1` in a clean checkout of commit `009c130` (threads pinned:
banks 8 and 6, tops 7; about 5.5 hours), with its sign-off runs recorded in
`runs/signoff.csv` and its hand-off text views committed in `handoff/`. It
does not close:

- Bank 6 (base outline): SIGNOFF OPEN, 28 checks pass (setup +73.1 ps,
  hold +7.0 ps, utilization 44.73% against 45%); `electrical` is open on 11
  pins of one net, worst 324.8 ps against 320 ps, a wire-bound slew that
  global route estimated inside the repair margin.
- Revised bank 3: SIGNOFF PASS (setup +129.1 ps, hold +9.8 ps, utilization
  52.52% against 53%).
- Top 6 (base outline, on bank 6): SIGNOFF FAIL, 28 checks pass (setup
  +11.5 ps, hold +2.0 ps, DRC, LVS, clocks); `electrical` fails on one pin
  at 321.3 ps against 320 ps (`u_merge/place3838/A`), and `levels` failed
  because the bank's report had been emptied by a second bank run that was
  stopped while the top's run started. That top run therefore counted the
  banks at no power or drop (34.1 mW, IR 0.36%); a later `--only
  levels,power` run read 154.4 mW (recorded), and the top's IR drop with
  the banks has not been read on this build.
- Revised top 3 (on revised bank 3): SIGNOFF FAIL, 28 checks pass (DRC,
  LVS, clocks, IR 1.09%, power 154.4 mW); `slack` misses setup by 2.3 ps
  on one endpoint and hold by 4.5 ps on three input paths
  (`req0_header[2]` the worst), and a pending row of revised top 2's slew
  pins was left with nothing under it. No pin is over a slew limit.
- Own checks: all 243 pass on the base build; on the revised build 242
  pass and flat setup misses by 2.3 ps. Flat hold at the bank pins now
  passes in both revisions (+7.3 and +9.3 ps at the fast corner), which
  revised top 2 missed by 4.1 ps.
- The revised outline's exit check passes on the two routed tops: the west,
  east and north pins keep their chip coordinates, and the keep-out holds
  no cell and no M1 to M4 shape.

The flow at the head adds one change that no routed build has used: the
bank's electrical repair keeps a 30% slew margin (20% before), which on
bank 6's global route buffers the net that bank 6 left open.

The base outline was signed off on the earlier flow of commit `b619d83`:
bank 5 and top 5 each passed their whole run in both modes (SIGNOFF PASS;
setup +63.4 and +2.9 ps, hold +5.1 and +0.4 ps; `runs/closure.rst`), and
revised bank 2 passed on the flow of commit `81b5d95` (`runs/revised.rst`).
Their hand-off views are those of commit `f208e99`; the views now committed
are those of the release candidate build.

The table compares each target of the specification with the release
candidate build (bank 6, top 6, revised bank 3, revised top 3), each figure
from its whole `signoff` run or the own check named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period, slow corner, bank | 1,176 ps, WNS >= 0 | +73.1 ps (base), +129.1 ps (revised), `signoff` | bank 6, revised bank 3 |
| Hold, fast corner, bank | >= 0 | +7.0 ps (base), +9.8 ps (revised), `signoff` | bank 6, revised bank 3 |
| Core period, slow corner, top | 1,176 ps, WNS >= 0 | +11.5 ps (base), -2.3 ps (revised, one endpoint), `signoff`; flat timing the same | top 6, revised top 3 |
| Hold, fast corner, top | >= 0 | +2.0 ps (base), -4.5 ps (revised, three input paths), `signoff`; flat timing +7.1 / +5.1 ps, bank pins +7.3 / +9.3 ps | top 6, revised top 3 |
| Slew, both levels | Liberty limits | bank 6: 11 pins over, worst 324.8 ps of 320; top 6: 1 pin, 321.3 ps; revised bank 3 and revised top 3: none over | `signoff` |
| Routing | no overflow, no marker | 0 markers at all four levels; top 6 global route overflow 3 (others 0) | flow reports |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base / revised | 45% / 53% | 44.73% / 52.52% routed | own check, bank 6, revised bank 3 |
| Channels between partitions | <= 10 um | 6.000 um between banks, 1.968 um inside the bank | own channel check |
| SLVT share, bank / top | <= 32% | 13.97% / 18.84% (base), 14.02% / 18.88% (revised) | own SLVT check |
| Static IR drop, bank / top | 1.0% / 1.5% | bank 0.38% (base), 0.33% (revised); revised top 1.09% (7.62 mV at u_bank2); top 6's run counted no bank (see above) | `signoff` |
| Layers | M1-M6 bank, M1-M7 top | pass `signoff` routing at all four levels | `signoff` |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear of cells and of M1-M4 shapes on both routed tops | own keep-out check, exit check |
| Scan chains | <= 1,000 flops (top), axi_clk alone | scan shift passes through all chains of both levels of both revisions | own scan-shift check |
| Mutants caught, bank / top | 85% of 30, 70% of 20 | caught at both levels as the bars require (`signoff` mutants passes) | all four runs |
| Coverage, bank / top | 90% lines and branches | at least 90% at both levels (`signoff` coverage passes) | all four runs |
| Revised pins and keep-out | N, E, W pins unchanged | unchanged in chip coordinates, keep-out clear (exit check passes) | top 6, revised top 3 |

Power of the bank is 30.08 mW in the workload run (bank 6 `signoff`) and
the revised top's is 154.4 mW; the SRAMs are modelled by a typical view
only, so timing and power across them are estimates.

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the RTL (frozen), the self-checking bench with a runner that
shows each planted fault caught (`make own-bench-faults`), the constraints of
both modes, the outline at RTL freeze, the flow of both levels through GDS,
the sign-off of both levels in the base outline on the flow of `b619d83`
(bank 5, top 5) and of the revised bank (revised bank 2, revised bank 3),
the revised outline's exit check, `make signoff` run whole from a clean
checkout in about 5.5 hours, the hand-off text views of the release
candidate build (`handoff/`), and the closure classes of the north input
slew, the top's hold repair, the hold across the bank boundary (flat hold
at the bank pins +7.3 and +9.3 ps) and the bank utilization.

Open, each listed in `signoff/pending` where a check reports it:

- Bank 6: 11 slew pins of one net (head flow: 30% bank slew margin, not
  yet built).
- Top 6: one slew pin at 321.3 ps; its `levels` check, power and IR
  figures need a run after the bank's.
- Revised top 3: setup -2.3 ps and hold -4.5 ps on the input register
  `u_admission/u_input/in_header[2]` and its input paths; flat setup -2.3 ps.
- Release 1.0: `make signoff` of the head, then `make signoff RELEASE=1` on
  that build, with every level SIGNOFF PASS.
- The ECO stage still repairs by cell flavour swaps only. Its path that adds
  cells routes a bank to no marker but moves one untouched wire, which the
  stage rejects (`runs/eco_stage.rst`, section 6).
- The final stage of a top reads fast-corner hold a few ps below the same
  database read back after the ECO stage (top 5: -0.7 against +2.3 to +4.0
  ps; revised top 3: -4.5 against +0.1 ps); the cause is not found.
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
