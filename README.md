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
In the revised outline the bank is signed off and the top is open on four
slew pins. Release 1.0 has not been made. The RTL is frozen at commit
`0be946b` (specification, section 12.7).

The base figures come from `runs/closure.rst`: bank 5 and top 5, built from
an empty build folder with the flow scripts of commit `b619d83`, and the
top's sign-off run with the configuration of commit `451caa3`. The revised
figures come from `runs/revised.rst`: revised bank 2 and revised top 2,
built with the flow scripts of commit `81b5d95`. The flow at the head of the
repository adds a wire-length bound to the top's electrical repair (commit
`5029f17`), which no routed build has used yet. Records and views are
committed up to the commit that carries this README; earlier records are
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
- Revised bank 2 (110.640 x 110.16 um) passes its whole run in both modes
  (SIGNOFF PASS, recorded): setup +118.0 ps, hold +9.5 ps, port-register
  skew 30.8 ps against 58.8 ps (revised bank 1: 69.0 ps, fixed by a buffer
  on its far SRAM clock pin), utilization 52.49% against 53%.
- Revised top 2 (460.80 x 244.80 um, on revised bank 2) is routed with no
  overflow and no marker, in 78 minutes of detailed routing against 173 for
  top 5, after a new derating of the top's lower layers in global routing.
  Its whole `signoff` run (recorded) is SIGNOFF OPEN: 29 checks pass (setup
  +20.0 ps, hold +2.7 ps, IR 1.09%), and `electrical` is open on four pins
  at 330 to 362 ps against 320 ps, each a single driver on 159 to 230 um of
  wire. The revised outline's exit check passes: all 500 west, east and
  north pins keep their chip coordinates, and the keep-out is clear.
- The project's own checks pass on the base build (top 5 and bank 5) and on
  the revised build except flat hold: flat timing of revised top 2 misses
  hold at the fast corner by 4.1 ps (func) and 0.2 ps (shift) at the header
  inputs of `u_bank1`, where the top on the bank's views reads +3.5 ps.
  Scan shift passes through all 16 chains of both final tops and both
  chains of both banks.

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
| Core period and hold, revised top | WNS >= 0, hold >= 0 | setup +20.0 ps, hold +2.7 ps (`signoff`); flat hold -4.1 ps at the fast corner | revised top 2 |
| Slew, revised top | Liberty limits | 4 pins over, worst 361.6 ps of 320 ps (`signoff` electrical open) | revised top 2 |
| Admissions per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Frees per cycle | 2.0 | 2.0 | bench `+test=workload` |
| Request to grant or NACK | <= 8 cycles | 6 cycles | bench `+test=workload` |
| Partition utilization, base | 45% | 44.69% routed | bank 5, own check |
| Partition utilization, revised | 53% | 52.49% routed | revised bank 2, own check |
| Channels between partitions | <= 10 um | 6.000 um between banks, 1.968 um inside the bank | own channel check, top 5 |
| SLVT share, bank / top | <= 32% | 14.02% / 18.95% routed | own SLVT check, bank 5, top 5 |
| Static IR drop, bank / top | 1.0% / 1.5% | 0.37% / 0.95% (VDD, 6.66 mV at u_bank2), `signoff` | bank 5, top 5 |
| Layers | M1-M6 bank, M1-M7 top | both pass `signoff` routing | bank 5, top 5 |
| Keep-out 24 x 24 um at (0.35W, 0.30H) | clear of cells, M1-M4 blocked | clear of cells and of M1-M4 shapes on the routed top | own keep-out check, top 5 |
| Scan chains | <= 1,000 flops (top), axi_clk alone | 971 at most, 85 on chain 8 (axi_clk) | floorplan check, top 5 |
| Mutants caught, bank / top | 85% of 30, 70% of 20 | caught at both levels as the bars require (`signoff` mutants passes) | bank 5, top 5 |
| Coverage, bank / top | 90% lines and branches | at least 90% at both levels (`signoff` coverage passes) | bank 5, top 5 |
| Revised pins and keep-out | N, E, W pins unchanged | 500 pins unchanged in chip coordinates, keep-out clear (exit check passes) | top 5, revised top 2 |

Power of the bank is 30.08 mW in the workload run (bank 5 `signoff`); the
SRAMs are modelled by a typical view only, so timing and power across them
are estimates.

## Closed and open

Closed: the specification with its review table, the two Murphi models
(`make model`), the RTL (frozen), the self-checking bench with a runner that
shows each planted fault caught (`make own-bench-faults`), the constraints of
both modes, the outline at RTL freeze, the flow of both levels through GDS,
the sign-off of both levels in the base outline and of the bank in the
revised outline, the revised outline's exit check, the hand-off text views
of bank 5, top 5, revised bank 2 and revised top 2 (`handoff/`), and the
closure classes of the north input slew, the top's hold repair (1,173 hold
buffers against 4,177), the hold across the bank boundary and the bank
utilization.

Open, each listed in `signoff/pending` where a check reports it:

- Revised top 2: four pins over the slew limit (`signoff` electrical) and
  flat hold -4.1 ps at the fast corner on `u_bank1`'s header inputs
  (`runs/revised.rst`, sections 3.3 and 3.4). The flow now bounds the top's
  wires to 160 um in electrical repair; no routed build has used it yet.
- `make signoff`, which rebuilds both revisions side by side for the
  release, has only been dry-run; release 1.0 has not been made. The base
  top has not been routed with the new global-route derating.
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
