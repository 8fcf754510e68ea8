#!/usr/bin/env python3
# Usage: cell_models.py MODEL_DIR TARGET
# The kit models only its R cells; the netlists use L and SL, whose function is the same.
import pathlib
import re
import sys

model_dir = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
flavours = ["L", "SL", "R"]

primitives = {}
modules = []
for path in sorted(model_dir.glob("asap7sc7p5t_*.v")) + [model_dir / "empty.v"]:
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    modules.append(text)
if not primitives or not modules:
    sys.exit(f"no cell models in {model_dir}")

with target.open("w") as out:
    out.write("`timescale 1ns/1ps\n")
    out.write("\n".join(primitives.values()) + "\n")
    for flavour in flavours:
        for text in modules:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) + "\n")
