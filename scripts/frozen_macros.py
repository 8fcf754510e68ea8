#!/usr/bin/env python3
"""Hold a final-revision layout to the base revision's die and macro placement.

Usage: frozen_macros.py LEVEL BASE.def FINAL.def
"""
import re
import sys

MACROS = {
    "qle_lane": {"fakeregfile_128x64", "fakeram_256x64"},
    "qle_stats": {"fakeregfile_128x64"},
    "qle_top": {"qle_lane", "qle_stats"},
}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read(path, masters):
    die, macros, in_components = None, {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = line.strip()
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    name, master, _, x, y, orient = match.groups()
                    macros[name] = (master, int(x), int(y), orient)
    if die is None:
        sys.exit(f"CHECK FAIL frozen macros: no DIEAREA in {path}")
    return die, macros


level, base_path, final_path = sys.argv[1:4]
masters = MACROS[level]
base_die, base = read(base_path, masters)
final_die, final = read(final_path, masters)

faults = []
if base_die != final_die:
    faults.append(f"die {final_die} differs from the base's {base_die}")
if not base:
    faults.append(f"no macros of {', '.join(sorted(masters))} in the base layout")
for name in sorted(set(base) | set(final)):
    if name not in final:
        faults.append(f"{name} is missing from the final layout")
    elif name not in base:
        faults.append(f"{name} is not in the base layout")
    elif base[name] != final[name]:
        faults.append(f"{name} at {final[name]}, base {base[name]}")

print(f"{level}: {len(base)} macros in the base, {len(final)} in the final revision")
for fault in faults:
    print(fault)
if faults:
    print(f"CHECK FAIL frozen macros {level}: {len(faults)} differences")
    sys.exit(1)
print(f"CHECK PASS frozen macros {level}: die and every macro as in the base")
