#!/usr/bin/env python3
"""Cell count, cell area and threshold mix of a netlist or a placed DEF.

Fails when the SLVT share of the standard cells passes --max-slvt percent.
"""
import argparse
import datetime
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeram_256x64.lef"]
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_areas():
    areas = {}
    for path in [PLATFORM / "lef" / name for name in LEFS] + sorted((ROOT / "build").glob("*/abstract/*.lef")):
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                areas[master] = float(words[1]) * float(words[3])
    return areas


def instances(path, areas):
    text = pathlib.Path(path).read_text()
    if path.endswith(".def"):
        section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    return [master for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M) if master in areas]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--level", default="")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--record", help="append a line with the figures to this file")
    args = parser.parse_args()

    areas = cell_areas()
    masters = instances(args.design, areas)
    unknown = sorted({master for master in masters if master not in areas})
    if unknown:
        sys.exit(f"cells without a LEF view: {' '.join(unknown[:5])}")
    cells = [master for master in masters if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
    macros = [master for master in masters if "_ASAP7_75t_" not in master]
    if not cells:
        sys.exit(f"no standard cells in {args.design}")
    by_threshold = {}
    for master in cells:
        threshold = THRESHOLDS[master.rsplit("_", 1)[1]]
        by_threshold[threshold] = by_threshold.get(threshold, 0) + 1
    area = sum(areas[master] for master in cells)
    slvt = 100.0 * by_threshold.get("SLVT", 0) / len(cells)

    mix = ", ".join(f"{name} {count}" for name, count in sorted(by_threshold.items()))
    line = (f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC  {args.level or args.design}  "
            f"cells {len(cells)}  area {area:.1f} um2  macros {len(macros)}  SLVT {slvt:.1f}%  ({mix})")
    print(line)
    if args.record:
        pathlib.Path(args.record).parent.mkdir(parents=True, exist_ok=True)
        with open(args.record, "a") as record:
            record.write(line + "\n")
    if slvt > args.max_slvt:
        print(f"FAIL: SLVT share {slvt:.1f}% is over {args.max_slvt:g}%")
        return 1
    print(f"PASS: SLVT share {slvt:.1f}% is at most {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
