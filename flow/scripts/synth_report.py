#!/usr/bin/env python3
# ============================================================================
# synth_report.py : cell counts of a synthesized netlist
# ============================================================================

import collections
import re
import sys

stat_path, netlist_path = sys.argv[1:3]
stat = open(stat_path).read()

# Leaf cell instances of every module in the netlist
counts = collections.Counter()
for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist_path).read(), re.M):
    counts[match.group(1)] += 1
keywords = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}
cells = {name: n for name, n in counts.items() if name not in keywords}

def total(pattern):
    return sum(n for name, n in cells.items() if re.search(pattern, name))

std = total(r"_ASAP7_75t_(R|L|SL)$")
print(f"{'std_cell_instances':<22} {std}")
print(f"{'flops':<22} {total(r'^(DFF|SDF)')}")
print(f"{'clock_gates':<22} {total(r'^ICG')}")
print(f"{'sram_macros':<22} {total(r'^fakeram')}")
for vt, tag in (("lvt", "L"), ("rvt", "R"), ("slvt", "SL")):
    share = total(rf"_ASAP7_75t_{tag}$")
    print(f"{vt + '_pct':<22} {100.0 * share / max(std, 1):.1f}")

# Standard-cell area from the last section of the statistics, the whole
# design under the top module
sections = re.split(r"Chip area for ", stat)
if len(sections) < 2 or not sections[-1].startswith("top module"):
    sys.exit("synth_report.py: no top-module section in the statistics")
std_area = sum(float(area) for area in
               re.findall(r"^\s+\d+\s+([\d.]+)\s+\S+_ASAP7_75t_(?:R|L|SL)\s*$", sections[-2], re.M))
print(f"{'std_cell_area_um2':<22} {std_area:.1f}")
