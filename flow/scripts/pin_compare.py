#!/usr/bin/env python3
# ============================================================================
# pin_compare.py : revised outline's pins against the base outline's
# ============================================================================
#
# pin_compare.py BASE_REPORTS REVISED_REPORTS
#
# West, east and north pins must keep their chip coordinates, edge and layer,
# and stand on a routing track of the revised die. South pins may move. The
# keep-out must keep its chip coordinates.

import csv
import sys

# Offset and pitch of each layer's tracks across the pin's edge (um), as the
# platform's make_tracks
TRACKS = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048),
          "M6": (0.016, 0.064), "M7": (0.016, 0.064)}


def read(path, key):
    with open(path) as handle:
        return {row[key]: row for row in csv.DictReader(handle, delimiter="\t")}


def on_track(row):
    offset, pitch = TRACKS[row["layer"]]
    position = float(row["y"] if row["edge"] in ("west", "east") else row["x"])
    steps = (position - offset) / pitch
    return abs(steps - round(steps)) < 1e-6


base = read(f"{sys.argv[1]}/pins.tsv", "pin")
revised = read(f"{sys.argv[2]}/pins.tsv", "pin")
base_outline = read(f"{sys.argv[1]}/outline.tsv", "object")
revised_outline = read(f"{sys.argv[2]}/outline.tsv", "object")
faults = []
counts = {}
if set(base) != set(revised):
    faults.append(f"pin sets differ: {sorted(set(base) ^ set(revised))[:10]}")

for name in sorted(set(base) & set(revised)):
    old, new = base[name], revised[name]
    if old["edge"] == "south":
        continue
    counts[old["edge"]] = counts.get(old["edge"], 0) + 1
    for key in ("edge", "layer", "chip_x", "chip_y"):
        if old[key] != new[key]:
            faults.append(f"{name}: {key} {old[key]} in base, {new[key]} in revised")
    if not on_track(new):
        faults.append(f"{name}: off the {new['layer']} tracks of the revised die")

old, new = base_outline["keepout"], revised_outline["keepout"]
if old != new:
    faults.append(f"keep-out moved from {list(old.values())[1:]} to {list(new.values())[1:]}")

print("Revised outline against the base outline, chip coordinates (um)")
print()
print(f"{'object':<10} {'base':>36}  {'revised':>36}")
for name in ("die", "core", "keepout"):
    old, new = base_outline[name], revised_outline[name]
    print(f"{name:<10} {' '.join(f'{float(old[k]):8.3f}' for k in ('x1', 'y1', 'x2', 'y2')):>36}"
          f"  {' '.join(f'{float(new[k]):8.3f}' for k in ('x1', 'y1', 'x2', 'y2')):>36}")
print()
print(f"{'edge':<8} {'pins':>5}  {'first pin':<18} {'chip x':>9} {'chip y':>9}  {'last pin':<18} {'chip x':>9} {'chip y':>9}")
for edge in ("west", "east", "north"):
    along = "chip_x" if edge == "north" else "chip_y"
    rows = sorted((row for row in revised.values() if row["edge"] == edge), key=lambda row: float(row[along]))
    if rows:
        first, last = rows[0], rows[-1]
        print(f"{edge:<8} {len(rows):>5}  {first['pin']:<18} {first['chip_x']:>9} {first['chip_y']:>9}"
              f"  {last['pin']:<18} {last['chip_x']:>9} {last['chip_y']:>9}")
print()
if faults:
    print(f"FAIL: {len(faults)} differences")
    for fault in faults[:50]:
        print(f"  {fault}")
    sys.exit(1)
print(f"PASS: {sum(counts.values())} west, east and north pins keep their chip coordinates, "
      "edge and layer, on the revised die's tracks")
