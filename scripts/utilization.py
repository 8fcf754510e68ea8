#!/usr/bin/env python3
"""Utilization of a partition's layout: standard-cell area over the core less macros and their halos."""
import argparse
import pathlib
import re
import sys

from vt_mix import cell_sizes, def_components

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Specification, Floorplan: bands of utilization by level and revision, in percent
BANDS = {
    "qle_lane": {"base": (58.0, 64.0), "final": (64.0, 68.0)},
    "qle_stats": {"base": (64.0, 68.0), "final": (64.0, 68.0)},
}

# Fill and decaps take what the cells leave and are not counted. Taps are.
NOT_CELLS = re.compile(r"^(FILLER|DECAP)")


def flow_setting(level, name):
    text = "\n".join(path.read_text() for path in sorted((ROOT / "flow" / level).glob("*.mk")))
    found = re.search(rf"^export {name}\s*\??=\s*(.*)$", text, re.M)
    return [float(value) for value in found.group(1).split()] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(BANDS))
    parser.add_argument("design", help="DEF of the level")
    parser.add_argument("--revision", choices=["base", "final"], default="base")
    parser.add_argument("--maximum", type=float, help="largest utilization in percent, instead of the specification's")
    args = parser.parse_args()

    def result(verdict, reason):
        print(f"CHECK {verdict} utilization {args.level}: {reason}")
        return 0 if verdict == "PASS" else 1

    core = flow_setting(args.level, "CORE_AREA")
    halo = flow_setting(args.level, "MACRO_PLACE_HALO")
    if not core or not halo:
        return result("FAIL", f"no CORE_AREA or MACRO_PLACE_HALO in flow/{args.level}")
    if not pathlib.Path(args.design).is_file():
        return result("FAIL", f"missing {args.design}")
    try:
        placed = def_components(args.design)
    except ValueError as error:
        return result("FAIL", str(error))
    sizes = cell_sizes()
    unknown = sorted({master for master, *_ in placed if master not in sizes})
    if unknown:
        return result("FAIL", f"cells without a LEF view: {' '.join(unknown[:5])}")

    # Standard cells
    cells = [master for master, *_ in placed if "_ASAP7_75t_" in master and not NOT_CELLS.match(master)]
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in cells)
    if not cells:
        return result("FAIL", f"no standard cells in {args.design}")

    # Macros with their halos, clipped to the core
    macros = [component for component in placed if "_ASAP7_75t_" not in component[0]]
    kept_out = 0.0
    for master, x, y, orientation in macros:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = max(x - halo[0], core[0]), max(y - halo[1], core[1])
        right, top = min(x + width + halo[0], core[2]), min(y + height + halo[1], core[3])
        kept_out += max(right - left, 0.0) * max(top - bottom, 0.0)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - kept_out
    utilization = 100.0 * cell_area / free

    low, high = BANDS[args.level][args.revision]
    if args.maximum is not None:
        high = args.maximum
    print(f"{args.level} ({args.revision}): {len(cells)} cells in {cell_area:.1f} um2")
    print(f"core {core_area:.1f} um2, {len(macros)} macros with {halo[0]:g} um halos {kept_out:.1f} um2, "
          f"left {free:.1f} um2")
    figure = f"utilization {utilization:.1f}%, {low:g} to {high:g}% for the {args.revision} revision"
    if utilization > high or utilization < low:
        print(f"MISS utilization:{args.level} {utilization:.1f}% {low:g}..{high:g}%")
        side = "above" if utilization > high else "below"
        return result("MISS", f"{figure}: {side} the band")
    return result("PASS", figure)


if __name__ == "__main__":
    sys.exit(main())
