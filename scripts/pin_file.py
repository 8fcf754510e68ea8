#!/usr/bin/env python3
"""Pin file of a routed level: side, layer and centre of every signal pin, from its DEF."""
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ")
        if not entry or "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and layer and place):
            sys.exit(f"{path}: pin {name} has no direction, shape or place")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x = int(place.group(1)) + (x0 + x1) / 2
        y = int(place.group(2)) + (y0 + y1) / 2
        if place.group(3) != "N":
            sys.exit(f"{path}: pin {name} is turned ({place.group(3)}), which this file does not describe")
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        pins.append((name, direction.group(1).lower(), layer.group(1), side, x / units, y / units))
    return pins, [value / units for value in die]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()
    pins, die = read_pins(args.def_file)
    if not pins:
        sys.exit(f"{args.def_file}: no signal pins")
    with open(args.out, "w") as handle:
        handle.write(f"# {args.level} pins, written by scripts/pin_file.py from the routed DEF\n")
        handle.write(f"# die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um; centres in um\n")
        handle.write(f"{'pin':<28} {'direction':<9} {'layer':<5} {'side':<5} {'x':>9} {'y':>9}\n")
        for name, direction, layer, side, x, y in pins:
            handle.write(f"{name:<28} {direction:<9} {layer:<5} {side:<5} {x:9.3f} {y:9.3f}\n")
    print(f"{args.level}: {len(pins)} pins in {args.out}")


if __name__ == "__main__":
    main()
