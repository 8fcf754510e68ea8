#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL PLACED.def
"""
import collections
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "fakeregfile_128x64.lef", "fakeram_256x64.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MIRRORED = {"N", "FN", "FS"}   # R0, MY, MX: never rotated
PIN_CHANNEL = 5.0
EDGE_CLEARANCE = 10.0
CHAINS = 8

# Targets by level: utilization band, keep-out around macros, macros by master, the core edges that macros must touch, the
# edges that must stay clear of macros, the top routing and supply layers, and each port's edge.
TARGETS = {
    "qle_lane": {
        "utilization": (0.58, 0.64),
        "halo": 2.0,
        "macros": {"fakeregfile_128x64": 4, "fakeram_256x64": 8},
        "flush": {"north", "south"},
        "clear": {"west", "east"},
        "routing": "M6", "supply": "M6",
        "edges": [(r"^ing_", "west"), (r".*", "east")],
    },
    "qle_stats": {
        "utilization": (0.64, 0.68),
        "halo": 2.0,
        "macros": {"fakeregfile_128x64": 16},
        "flush": {"east"},
        "clear": {"west"},
        "routing": "M6", "supply": "M6",
        "edges": [(r"^reg_", "north"), (r".*", "west")],
    },
    "qle_top": {
        "utilization": None,
        "halo": 1.0,
        "macros": {"qle_lane": 4, "qle_stats": 1},
        "flush": set(),
        "clear": set(),
        "routing": "M7", "supply": "M9",
        "edges": [(r"^ing\d_", "west"), (r"^(s_axi_|axi_)", "north"), (r"^rec_", "east"), (r".*", "south")],
    },
}


def sizes_from_lefs(paths):
    sizes, master = {}, None
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def flow_setting(level, name):
    text = "\n".join(path.read_text() for path in sorted((ROOT / "flow" / level).glob("*.mk")))
    found = re.search(rf"^export {name}\s*\??=\s*(.*)$", text, re.M)
    return found.group(1).strip() if found else None


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for record in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", record):
            name = re.search(r"-\s+(\S+)", record).group(1)
            components[name.replace("\\", "")] = (re.search(r"-\s+\S+\s+(\S+)", record).group(1), None, None, None)

    pins = {}
    for record in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if re.search(r"\+ USE (POWER|GROUND)", record):
            continue
        layer = re.search(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
        elif name:
            pins[name.group(1).replace("\\", "")] = (None, None, None)

    nets = {}
    for record in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if name:
            head = record.split("+")[0]
            nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    special_layers = set(re.findall(r"(?:ROUTED|NEW|SHAPE \S+)?\s(M\d|Pad)\s+\d+", section("SPECIALNETS")))
    return die, components, pins, nets, special_layers


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, ok, what):
        if ok:
            self.passes += 1
            print(f"PASS {what}")
        else:
            self.failures += 1
            print(f"FAIL {what}")


def outside_edge(x, y, die):
    distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def flush(box, boxes, core, edges):
    """The macro touches one of the edges, or stands beside a macro that does, across a channel."""
    gaps = {"north": core[3] - box[3], "south": box[1] - core[1], "east": core[2] - box[2], "west": box[0] - core[0]}
    if any(abs(gaps[edge]) <= 0.05 for edge in edges):
        return True
    for other in boxes:
        beside = abs(other[1] - box[1]) <= 0.05 and 0 < other[0] - box[2] <= 2 * PIN_CHANNEL and "east" in edges
        if beside and abs(core[2] - other[2]) <= 0.05:
            return True
    return False


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        sys.exit(__doc__)
    level, def_path = sys.argv[1], sys.argv[2]
    if not pathlib.Path(def_path).exists():
        sys.exit(f"FAIL {def_path} is missing")
    targets = TARGETS[level]
    lefs = [PLATFORM / "lef" / name for name in CELL_LEFS] + sorted((ROOT / "build").glob("*/abstract/*.lef"))
    sizes = sizes_from_lefs(lefs)
    die, components, pins, nets, special_layers = read_def(def_path)
    core = [float(value) for value in flow_setting(level, "CORE_AREA").split()]
    check = Checker()

    unplaced = [name for name, component in components.items() if component[1] is None]
    check.expect(not unplaced, f"every instance is placed ({len(unplaced)} not)")
    unknown = sorted({component[0] for component in components.values() if component[0] not in sizes})
    check.expect(not unknown, f"every master has a LEF view ({' '.join(unknown[:3])})")
    if unplaced or unknown:
        return 1

    # Macros
    macros = {name: component for name, component in components.items() if component[0] in targets["macros"]}
    counts = collections.Counter(component[0] for component in macros.values())
    check.expect(counts == collections.Counter(targets["macros"]), f"macros by master {dict(counts)}")
    for name, component in sorted(macros.items()):
        box = box_of(component, sizes)
        check.expect(component[3] in MIRRORED, f"{name} is upright or mirrored ({component[3]})")
        if targets["flush"]:
            check.expect(flush(box, [box_of(other, sizes) for other in macros.values()], core, targets["flush"]),
                         f"{name} is flush with the {'/'.join(sorted(targets['flush']))} core edge, or behind a macro that is")
        for edge in targets["clear"]:
            gap = box[0] - core[0] if edge == "west" else core[2] - box[2]
            check.expect(gap >= EDGE_CLEARANCE - 0.05, f"{name} is {gap:.2f} um from the {edge} pin edge (at least {EDGE_CLEARANCE:g})")
        if component[0].startswith("fake"):
            pins_west = component[3] in ("N", "FS")
            channel = (box[0] - PIN_CHANNEL, box[1], box[0], box[3]) if pins_west else (box[2], box[1], box[2] + PIN_CHANNEL, box[3])
            blocked = [other for other, other_component in macros.items()
                       if other != name and overlaps(channel, box_of(other_component, sizes))]
            inside = channel[0] >= core[0] - 0.05 and channel[2] <= core[2] + 0.05
            check.expect(not blocked and inside, f"{name} has a clear {PIN_CHANNEL:g} um channel on its pin side {' '.join(blocked)}")

    # Keep-outs around macros
    halo = targets["halo"]
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in (box_of(component, sizes) for component in macros.values())]
    intruders = [name for name, component in components.items() if name not in macros and any(
        overlaps(box_of(component, sizes), halo) for halo in halos)]
    check.expect(not intruders, f"no cell within {halo:g} um of a macro ({len(intruders)} are, such as {' '.join(intruders[:3])})")

    # Utilization
    if targets["utilization"]:
        cell_area = sum(sizes[component[0]][0] * sizes[component[0]][1] for name, component in components.items()
                        if name not in macros and not component[0].startswith(("FILLER", "DECAP")))
        kept_out = sum((min(halo[2], core[2]) - max(halo[0], core[0])) * (min(halo[3], core[3]) - max(halo[1], core[1]))
                       for halo in halos)
        free = (core[2] - core[0]) * (core[3] - core[1]) - kept_out
        low, high = targets["utilization"]
        check.expect(low <= cell_area / free <= high,
                     f"utilization {100 * cell_area / free:.1f}% of the core less macros and halos ({100 * low:g} to {100 * high:g}%); cells {cell_area:.0f} um2")

    # Pins
    wrong_edge, too_high = [], []
    for name, (layer, x, y) in sorted(pins.items()):
        if layer is None:
            wrong_edge.append(f"{name} (unplaced)")
            continue
        wanted = next(edge for pattern, edge in targets["edges"] if re.search(pattern, name))
        if outside_edge(x, y, die) != wanted:
            wrong_edge.append(f"{name} ({outside_edge(x, y, die)}, not {wanted})")
        if LAYERS.index(layer) > LAYERS.index(targets["routing"]):
            too_high.append(f"{name} ({layer})")
    check.expect(not wrong_edge, f"every pin on its edge {' '.join(wrong_edge[:4])}")
    check.expect(not too_high, f"no pin above {targets['routing']} {' '.join(too_high[:4])}")
    if level == "qle_lane":
        middle = (die[1] + die[3]) / 2
        check.expect(abs(pins["clk"][2] - middle) <= 1.0, f"clk at mid-height of the east edge ({pins['clk'][2]:.2f}, middle {middle:.2f})")
    if level == "qle_stats":
        slice_height = (core[3] - core[1]) / CHAINS
        strays = [name for name, (layer, x, y) in pins.items() if re.match(r"^(bank_req_|scan_in|scan_out)", name)
                  and not core[1] + slice_height * bank_of(name) <= y <= core[1] + slice_height * (bank_of(name) + 1)]
        check.expect(not strays, f"every bank's pins at its bank's height {' '.join(strays[:4])}")

    # Layers
    routing = flow_setting(level, "MAX_ROUTING_LAYER")
    check.expect(routing == targets["routing"], f"routing layers up to {routing} (specified {targets['routing']})")
    highest = max((LAYERS.index(layer) for layer in special_layers), default=-1)
    check.expect(0 <= highest <= LAYERS.index(targets["supply"]),
                 f"supply grid up to {LAYERS[highest] if highest >= 0 else 'nothing'} (at most {targets['supply']})")

    # Partitions of the top
    if level == "qle_top":
        check_top(check, components, sizes, die)

    # Scan
    check_scan(check, components, nets, targets["macros"] if level == "qle_top" else {})

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


def check_top(check, components, sizes, die):
    """Lanes stacked on the west, lane 0 in the south, plain channels of at most 10 um, a column of 20 to
    30 um between the lanes and the statistics partition, which has a north strip above it."""
    lanes = [box_of(components[f"u_lane{index}"], sizes) for index in range(4) if f"u_lane{index}" in components]
    stats = box_of(components["u_stats"], sizes) if "u_stats" in components else None
    check.expect(len(lanes) == 4 and stats is not None, "four lanes and the statistics partition are placed")
    if len(lanes) != 4 or stats is None:
        return
    gaps = [upper[1] - lower[3] for lower, upper in zip(lanes, lanes[1:])]
    check.expect(all(0 < gap <= 10.0 for gap in gaps), f"lanes 0 to 3 stacked south to north with channels of {', '.join(f'{gap:.2f}' for gap in gaps)} um (at most 10)")
    check.expect(all(abs(lane[0] - lanes[0][0]) < 0.01 for lane in lanes), "lanes share one west edge")
    strip = lanes[0][0] - die[0]
    check.expect(3.0 <= strip <= 10.0, f"port strip of {strip:.2f} um west of the lanes")
    between = stats[0] - lanes[0][2]
    check.expect(20.0 <= between <= 50.0, f"{between:.2f} um between lanes and statistics partition (a 20 to 30 um column and two channels of at most 10)")
    check.expect(die[3] - stats[3] >= 15.0, f"north strip of {die[3] - stats[3]:.2f} um above the statistics partition")


def bank_of(name):
    index = int(re.search(r"\[(\d+)\]", name).group(1))
    return index // 37 if name.startswith("bank_req_data") else index


def check_scan(check, components, nets, blocks):
    plain = [name for name, component in components.items() if re.match(r"^DFF|^DHL|^DLL", component[0])]
    check.expect(not plain, f"every flop is a scan flop ({len(plain)} are not, such as {' '.join(plain[:3])})")
    flops = {name for name, component in components.items() if component[0].startswith("SDF")}

    loads = collections.defaultdict(list)
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            net_of[inst, pin] = net

    def next_stops(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters alone."""
        stops, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                master = components.get(inst, ("",))[0]
                if inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(("PIN", pin))
                elif pin == "SI" and inst in flops:
                    stops.append((inst, pin))
                elif re.match(r"^(BUF|INV|HB)", master) and pin == "A" and (inst, "Y") in net_of:
                    queue.append(net_of[inst, "Y"])
                elif master in blocks and pin.startswith("scan_in"):
                    stops.append((inst, pin))
        return stops

    # A hardened block passes a chain from its scan_in[i] to its scan_out[i].
    on_chain = collections.Counter()
    broken, following = [], {}
    for chain in range(CHAINS):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, net, ends, passed, previous = 0, start, None, [], None
        while net is not None and length <= len(flops):
            stops = next_stops(net)
            if ("PIN", f"scan_out[{chain}]") in stops:
                ends = chain
                break
            if len(stops) != 1:
                break
            inst, pin = stops[0]
            if pin == "SI":
                following[previous] = inst if length else None
                on_chain[inst] += 1
                length += 1
                net = net_of.get((inst, "QN"))
                previous = inst
            else:
                previous = None
                passed.append(inst)
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
        through = f" and {' '.join(passed)}" if passed else ""
        whole = ends is not None and length > 0 and len(passed) == sum(blocks.values())
        if not whole:
            broken.append(f"chain {chain} after {length} flops")
        check.expect(whole, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {length} flops{through}")
    missing = [name for name in flops if on_chain[name] != 1]
    check.expect(not missing and not broken, f"every scan flop on exactly one chain ({len(missing)} are not)")

    # A synchronizer's first stage must feed its own second stage and nothing else.
    strays = [name for name in flops if "first_stage" in name and following.get(name) != name.replace("first_stage", "data_out")]
    check.expect(not strays, f"each synchronizer's first stage is followed by its second stage on the chain {' '.join(strays[:3])}")


if __name__ == "__main__":
    sys.exit(main())
