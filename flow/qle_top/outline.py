#!/usr/bin/env python3
"""Die and core area of the top from the partitions' abstracts, against the flow's DIE_AREA and CORE_AREA."""
import argparse
import math
import re
import sys

# Microns, as partitions.tcl places the partitions
MARGIN = 1.08
BOTTOM = 2.16
PORT_STRIP = 5.4
CHANNEL = 5.04
COLUMN = 25.92
NORTH_STRIP = 20.0
TRACK = 0.048
# The core's width is a whole number of M1 to M5 track pitches (0.036 and 0.048 um), and its height of
# those and of the 0.27 um rows.
WIDTH_STEP = 0.144
HEIGHT_STEP = 2.16


def size(lef_name):
    with open(lef_name) as lef:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.MULTILINE)
    if not found:
        sys.exit(f"{lef_name}: no SIZE")
    return float(found.group(1)), float(found.group(2))


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def setting(config_name, name):
    with open(config_name) as config:
        found = re.search(rf"^export {name}\s*=\s*(.*)$", config.read(), re.MULTILINE)
    if not found:
        sys.exit(f"{config_name}: no {name}")
    return tuple(float(value) for value in found.group(1).split())


def text(area):
    return " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in area)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane_lef")
    parser.add_argument("stats_lef")
    parser.add_argument("--config", help="the top's config.mk, whose areas must equal those derived here")
    args = parser.parse_args()
    lane_width, lane_height = size(args.lane_lef)
    stats_width, stats_height = size(args.stats_lef)

    lane_x = up(MARGIN + PORT_STRIP, TRACK)
    stats_x = up(lane_x + lane_width + CHANNEL + COLUMN + CHANNEL, TRACK)
    stats_right = stats_x + stats_width
    lanes_top = BOTTOM + 4 * lane_height + 3 * CHANNEL
    strip_top = BOTTOM + stats_height + CHANNEL + NORTH_STRIP

    core_width = up(stats_right, WIDTH_STEP)
    core_height = up(max(lanes_top, strip_top), HEIGHT_STEP)
    areas = {
        "DIE_AREA": (0.0, 0.0, core_width + 2 * MARGIN, core_height + 2 * MARGIN),
        "CORE_AREA": (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height),
    }
    if not args.config:
        for name, area in areas.items():
            print(f"export {name} = {text(area)}")
        return 0
    failed = 0
    for name, area in areas.items():
        given = setting(args.config, name)
        if len(given) != 4 or any(abs(a - b) > 0.001 for a, b in zip(given, area)):
            print(f"{args.config}: {name} is {text(given)}, the partitions' outlines give {text(area)}")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
