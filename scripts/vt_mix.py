#!/usr/bin/env python3
"""Cell count, cell area and threshold mix of a netlist or a layout's DEF.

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


def cell_sizes():
    sizes = {}
    for path in [PLATFORM / "lef" / name for name in LEFS] + sorted((ROOT / "build").glob("*/abstract/*.lef")):
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def cell_areas():
    return {master: width * height for master, (width, height) in cell_sizes().items()}


def def_components(path):
    """(master, x, y, orientation) of every component of a DEF, in microns."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"no units or components in {path}")
    scale = int(units.group(1))
    records = [record for record in section.group(2).split(";") if record.strip()]
    if len(records) != int(section.group(1)):
        raise ValueError(f"{len(records)} components read, {path} declares {section.group(1)}")
    placed = []
    for record in records:
        found = re.search(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          record, re.S)
        if not found:
            raise ValueError(f"unplaced or unread component: {' '.join(record.split())[:100]}")
        master, x, y, orientation = found.groups()
        placed.append((master, int(x) / scale, int(y) / scale, orientation))
    return placed


def instances(path, areas):
    if path.endswith(".def"):
        return [master for master, *_ in def_components(path)]
    text = pathlib.Path(path).read_text()
    return [master for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M) if master in areas]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--level", default="")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--record", help="append a line with the figures to this file")
    args = parser.parse_args()
    name = args.level or args.design

    def result(verdict, reason):
        print(f"CHECK {verdict} vt {name}: {reason}")
        return 0 if verdict == "PASS" else 1

    if not pathlib.Path(args.design).is_file():
        return result("FAIL", f"missing {args.design}")
    areas = cell_areas()
    try:
        masters = instances(args.design, areas)
    except ValueError as error:
        return result("FAIL", str(error))
    unknown = sorted({master for master in masters if master not in areas})
    if unknown:
        return result("FAIL", f"cells without a LEF view: {' '.join(unknown[:5])}")
    cells = [master for master in masters if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
    macros = [master for master in masters if "_ASAP7_75t_" not in master]
    if not cells:
        return result("FAIL", f"no standard cells in {args.design}")
    by_threshold = {}
    for master in cells:
        threshold = THRESHOLDS[master.rsplit("_", 1)[1]]
        by_threshold[threshold] = by_threshold.get(threshold, 0) + 1
    area = sum(areas[master] for master in cells)
    slvt = 100.0 * by_threshold.get("SLVT", 0) / len(cells)

    mix = ", ".join(f"{threshold} {count}" for threshold, count in sorted(by_threshold.items()))
    line = (f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC  {name}  "
            f"cells {len(cells)}  area {area:.1f} um2  macros {len(macros)}  SLVT {slvt:.1f}%  ({mix})")
    print(line)
    if args.record:
        pathlib.Path(args.record).parent.mkdir(parents=True, exist_ok=True)
        with open(args.record, "a") as record:
            record.write(line + "\n")
    if slvt > args.max_slvt:
        print(f"MISS slvt:{name} {slvt:.1f}% <={args.max_slvt:g}%")
        return result("MISS", f"SLVT share {slvt:.1f}% is over {args.max_slvt:g}%")
    return result("PASS", f"SLVT share {slvt:.1f}% is at most {args.max_slvt:g}%")


if __name__ == "__main__":
    sys.exit(main())
