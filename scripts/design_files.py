#!/usr/bin/env python3
"""Print the RTL files of one level, in the order of its design description."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
level = sys.argv[1]
description = root / "designs" / f"{level}.json"
if description.exists():
    files = json.loads(description.read_text())["files"]
else:
    parts = {"qle_lane": ["lane"], "qle_stats": ["stats"], "qle_top": ["lane", "stats", "top"]}[level]
    found = [path for part in ["common"] + parts for path in sorted((root / "rtl" / part).glob("*.sv"))]
    found.sort(key=lambda path: not path.name.endswith("_pkg.sv"))
    files = ["rtl/qle_pkg.sv"] + [str(path.relative_to(root)) for path in found]
missing = [name for name in files if not (root / name).exists()]
if missing:
    sys.exit(f"missing RTL files of {level}: {' '.join(missing)}")
print(" ".join(files))
