#!/usr/bin/env python3
# ============================================================================
# design_files.py : RTL file list of one level for synthesis
# ============================================================================

import json
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parents[2]
arguments = sys.argv[1:]
every = "--every" in arguments
level, *without = [word for word in arguments if word != "--every"]
design = root / "designs" / f"{level}.json"

# Design JSON first, else (or with --every) the package ahead of every other
# RTL file
if design.exists() and not every:
    files = json.loads(design.read_text())["files"]
else:
    package = "rtl/rbm_pkg.sv"
    others = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
    files = [package] + [name for name in others if name != package]

missing = [name for name in files if not (root / name).exists()]
if missing:
    sys.exit(f"design_files.py: missing {' '.join(missing)}")

# Files defining a module named on the command line are left out, for a
# black box
for module in without:
    pattern = re.compile(rf"^\s*module\s+{module}\b", re.M)
    files = [name for name in files if not pattern.search((root / name).read_text())]
print(" ".join(str(root / name) for name in files))
