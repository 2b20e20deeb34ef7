==================
Scan Chain Ends
==================

1 Cause and Fix
===============

Top 10 (run record Core Reset and Abstract Fix) failed one item of the
sign-off's clocks check: the register
``u_admission/u_decide/g_pop_header[3].header_q[52]`` took its clock 88.1 ps
after the mean of the 462 port registers at the slow corner, against a
limit of 58.8 ps (5% of the period), and 71.5 and 62.3 ps after it at the
typical and fast corners.

The register is a port register because it was the first flip-flop of scan
chain 15. The ``func`` mode constraints time the paths from the ``clk``
chains' ``scan_in`` ports and to their ``scan_out`` ports (two cycles,
Ceyhan-RBM Specification, section 14), so the sign-off takes the flip-flop
behind each ``scan_in`` and the one ahead of each ``scan_out`` as port
registers. Top 10's chain record (``reports/scan_chains.tsv`` of its tree
stage) has ``g_pop_header[3].header_q[52]`` at position 0 of chain 15. The
tree stage stitches each chain again by walking the built clock tree from
its ``scan_in`` pin, and takes the first flip-flop that the walk reaches,
whatever its clock arrival; in top 10 the walk from ``scan_in[15]`` reached
this register first. (The sign-off counted 462 port registers in top 10 and
458 in top 9; top 9's chain ends and the registers that make the
difference were not read.)

All 64 pop-header registers of ``u_bank3`` in top 10 sit behind their
clock gate (``g_pop_header[3].u_gate``), whose gated net the tree builder
gave a subtree of its own with three ``BUFx12`` levels and a leaf buffer
(about 150 ps at the slow corner). They take their clock 69.6 to 93.3 ps
after the port-register mean at the slow corner (55.1 to 74.6 typical,
46.0 to 64.1 fast); those of the other banks lie within 22.2 ps. None of
them is a port register except the chain end, so only that one was held
to the mean. Their late clock comes from the gate's subtree, not from a
balance to the bank's clock pin as run record Core Reset and Abstract Fix,
section 4, supposed.

The tree stage (``flow/tcl/scan_reorder.tcl``) now gives each chain end to
a flip-flop that takes its clock within 20 ps of its clock's mean flip-flop
arrival at the slow corner, with placement parasitics after the tree is
built. An end that is not within 20 ps stays in its place inside the chain,
and the flip-flop nearest it on the die that is within 20 ps moves to the
end; the tail must also not be the first stage behind a crossing, as
before. A chain whose ends are near the mean keeps its order. The stage
reports each chain's end offsets in ``reports/scan_chains.rpt``.

Run on top 10's tree database, the new rule moved chain 15's head to
``u_merge/g_lane[1].record_q[25]`` (+10.7 ps) and left the other seven top
chains as they were (end offsets from -16.2 to +19.4 ps); the chain grew
from 3,646 to 3,856 um. That run was a probe on the old database and
saved nothing.

2 Build
=======

Both revisions were built by one ``make signoff HANDOFF_UPDATE=1`` at commit
``6371dfc``, in a clean checkout with an empty build folder, threads pinned
(base bank 8, revised bank 6, base top 8, revised top 6), from 00:16 UTC on
26 December to 06:40 (6 hours 23 minutes), and every step passed (exit 0).
The levels are named bank 11, top 11, revised bank 8 and revised top 8.

The banks repeat bank 10 and revised bank 7: the new rule found every bank
chain end within 20 ps of the mean (offsets -2.4 to +9.3 ps in the base
bank, -11.9 to +0.5 ps in the revised one) and kept every chain's order,
every figure of their sign-off runs equals the recorded one, and their
text views equal the committed ones (only the manifests' GDS and SPEF
checksums, which take the date, changed).

In the tops, the rule moved one chain end in each revision: chain 15's
head in top 11, as in the probe on top 10 (section 1), and one end of
chain 10 in revised top 8 (2,925 to 2,926 um). Every chain end of both
tops lies within 19.3 ps of its clock's mean at the tree stage. The tops'
flow figures, stage by stage, against the build before:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage, figure
     - Top 11
     - Top 10
     - Revised top 8
     - Revised top 7
   * - tree, setup / hold (ps)
     - +20.3 / +14.8
     - +20.3 / +14.8
     - +17.4 / +14.4
     - +17.4 / +14.4
   * - global route, setup / hold (ps)
     - +15.3 / +15.1
     - +13.2 / +15.1
     - +10.6 / +15.0
     - -34.5 / +15.0
   * - global route, overflow
     - 6
     - 6
     - 1
     - 1
   * - detailed route, markers and minutes
     - 0 in 176
     - 0 in 158
     - 0 in 179
     - 0 in 132
   * - final, setup / hold (ps)
     - +22.4 / +4.1
     - +13.4 / +3.0
     - +30.9 / +4.1
     - +2.1 / +3.9
   * - cells, utilization
     - 47,881, 50.75%
     - 47,878, 50.75%
     - 47,795, 52.10%
     - 47,807, 52.10%

Both global routes again ended with overflow on M4 (6 and 1), which the
detailed router cleared to no marker. Both detailed routes took longer
than before (176 and 179 minutes against 158 and 132), each spending its
last iterations on a few dozen markers with about one core busy.

The ECO stage found setup met on both tops (+22.4 and +30.9 ps) and hold at
+2.0 ps on top 11 and +4.1 ps on revised top 8 before its repair; it made
two hold flavour swaps on top 11, which took its hold to +4.1 ps, and none
on revised top 8.

3 Sign-off Runs
===============

Each level ran ``signoff run ... --record`` (``-j 2`` for the banks, ``-j 6``
for the tops), beside the other revision's steps.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Level
     - Verdict
     - Figures
   * - bank 11
     - SIGNOFF PASS
     - 29 checks pass, every recorded figure equal to bank 10's: setup
       +78.9 ps, hold +3.9 ps, IR 0.37% (2.60 mV), 30.08 mW, port skew
       12.6 ps.
   * - revised bank 8
     - SIGNOFF PASS
     - 29 checks pass, every recorded figure equal to revised bank 7's:
       setup +129.6 ps, hold +9.8 ps, IR 0.33% (2.31 mV), 30.10 mW, port
       skew 27.9 ps.
   * - top 11
     - SIGNOFF PASS
     - 30 checks pass: setup +22.4 ps (``u_admission/u_input/in_header[36]$_DFF_P_`` to ``u_admission/u_lookup/look_class_room[2]$_SDFF_PP1_``), hold +3.2 ps at the fast corner (+16.2 typical, +32.8 slow; ``free0_valid`` to ``u_free0/free_ready$_SDFF_PN0_``), IR 0.95% (6.66 mV), 154.25 mW, wire length 506,411 um; port skew 43.4 ps (limit 58.8 ps); mutants 96.7% and 100%, coverage 99.6% lines and 99.0% branches.
   * - revised top 8
     - SIGNOFF PASS
     - 30 checks pass: setup +30.9 ps (``u_admission/u_lookup/look_valid[0]$_SDFF_PN0_`` to ``u_admission/u_decide/pop_valid[3]$_SDFF_PN0_``), hold +4.1 ps at the fast corner (+12.4 typical, +15.9 slow; ``u_admission/u_engine/read_word[48]$_DFF_P_`` to ``u_admission/u_engine/port_wdata[48]$_DFF_P_``), IR 1.09% (7.62 mV), 154.73 mW, wire length 516,455 um; port skew 37.9 ps; mutants 96.7% and 100%, coverage 99.6% lines and 99.0% branches.

Port registers and pop-header registers, read from each top's sign-off
reports (the registers that the timing audit lists as port registers, and
each register's clock arrival at each corner, against the mean that the
reports give):

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 28 28

   * - Top, corner
     - Port registers
     - Mean ``clk`` arrival (ps)
     - Furthest port register from its mean (ps)
     - Pop-header registers after the ``clk`` mean, banks 0 / 1 / 2 / 3 (ps)
   * - top 11, slow
     - 462 + 83
     - 566.4
     - +43.5, ``u_admission/u_control/retry_data[6]``
     - -16.9 to -14.8 / +16.7 to +19.0 / -20.1 to -17.8 / +73.8 to +105.0
   * - top 11, typical
     - 462 + 83
     - 418.6
     - +34.4, the same register
     - -12.8 to -10.7 / +11.7 to +14.0 / -17.1 to -15.0 / +59.0 to +84.6
   * - top 11, fast
     - 462 + 83
     - 334.1
     - +30.2, the same register
     - -10.4 to -8.2 / +8.6 to +11.0 / -15.2 to -13.1 / +50.8 to +73.8
   * - revised top 8, slow
     - 460 + 83
     - 581.5
     - -38.2, ``u_axi/axi_rdata[21]`` (``axi_clk``, mean 583.6)
     - +3.2 to +41.3 / -21.7 to -20.4 / -3.9 to -1.9 / +29.2 to +33.8
   * - revised top 8, typical
     - 460 + 83
     - 421.4
     - -29.2, the same register
     - +1.9 to +31.1 / -16.1 to -14.8 / -2.2 to -0.3 / +25.1 to +28.8
   * - revised top 8, fast
     - 460 + 83
     - 331.7
     - -24.2, the same register
     - +1.6 to +25.9 / -12.8 to -11.4 / -0.9 to +1.0 / +23.7 to +26.8

No pop-header register of any bank is a port register in either top at
any corner, so none is held to the port-register mean. The 64 pop-header
registers of ``u_bank3`` in top 11 take their clock up to 105.0 ps after
it at the slow corner (93.3 ps in top 10); setup and hold of their paths
pass in the sign-off runs. This reading was made with a short script
outside the project on the sign-off folders; its furthest port register
differs from the sign-off's port-skew figure by 0.1 to 1.6 ps where the two
were compared (43.5 against 43.4 ps on top 11; 38.0 against 36.6 ps on
revised top 7), so the sign-off's figure is the one that counts.

4 Own Checks and Exit Check
===========================

The own checks ran beside each top's sign-off run and gave 253 results for
each revision, every one a pass.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - Base outline
     - Revised outline
   * - flat timing, func, slow, setup
     - +22.4 ps
     - +30.9 ps
   * - flat timing, func, fast, hold
     - +3.9 ps
     - +4.1 ps
   * - SLVT share, bank / top
     - 13.92% / 17.86%
     - 13.97% / 17.77%
   * - scan shift
     - all 16 top chains, both bank chains (1,518 flip-flops each)
     - the same

The exit check then read both routed tops (06:38 to 06:40) and passed::

    PASS: 500 west, east and north pins keep their chip coordinates, edge, layer, size, on the revised die's tracks, and the keep-out keeps its chip coordinates
    KEEPOUT PASS
    EXIT_REVISED PASS

5 Hand-off Views
================

The views of both revisions were rebuilt and copied over the committed
ones (``HANDOFF_UPDATE=1``). The banks' text views are unchanged, and only
their manifests changed (the GDS and SPEF checksums, which take the date).
Of the tops' text views only the three timing models changed; the
abstracts, constraints and pin tables equal the committed ones, and the
manifests carry the new checksums.

6 Release Bars
==============

The release bars ran on both banks, once each bank's recorded run had
ended, while the tops were being routed: ``signoff run
signoff/rbm_bank.toml -D variant=VARIANT -j 2 --release``, the command of
``make signoff RELEASE=1`` for a bank, in the same checkout and build
folder (01:43 to 02:21). Both are SIGNOFF PASS with 30 checks, the record
check equal on 19 of 19 figures::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rbm_bank-base: 30 passed; not applicable: frozen, antenna, levels, faults

The tops' release runs were not started: their recorded runs ended at
06:17 (top 11) and 06:36 (revised top 8), and a top's release run takes 72 to 87 minutes (run record
Release 1.0), which did not fit. No release follows this build yet.

7 Open
======

The tops' release bars have not run (section 6). The other open items are
listed in the README.
