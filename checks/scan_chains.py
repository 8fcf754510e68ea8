#!/usr/bin/env python3
# Usage: scan_chains.py DEF [--block NAME=CHAINS_FILE]...
# Prints each chain as 'chain INDEX LENGTH INVERTS'. A hardened block counts with the chains in its
# CHAINS_FILE, which is this script's output for it.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--block", action="append", default=[])
arguments = parser.parse_args()

block_lengths = {}
for word in arguments.block:
    name, path = word.split("=", 1)
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) (\d+) ([01])$", line.strip())
        if match:
            lengths[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if not lengths:
        sys.exit(f"no chain lengths in {path}")
    block_lengths[name] = lengths

# components and nets
masters = {}
pins_of_net = {}
net_of_pin = {}
section = None
statement = ""
for line in open(arguments.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
        continue
    if words[0] == "END":
        section = None
        continue
    if section is None:
        continue
    statement += " " + line.strip()
    if not statement.rstrip().endswith(";"):
        continue
    text, statement = statement, ""
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        masters[match.group(1).replace("\\", "")] = match.group(2)
    else:
        net = text.split()[1].replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        connections = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in connections]
        pins_of_net[net] = connections
        for connection in connections:
            net_of_pin[connection] = net
if not masters or not pins_of_net:
    sys.exit(f"no components or nets in {arguments.def_file}")


def is_flop(instance):
    return masters.get(instance, "").startswith("SDF")


def stage_of(instance):
    """Buffers pass a chain on, and so do inverters that repair has put in; the latter flip it. Hold repair
    after the tree puts hold buffers (HB) into the scan steps."""
    master = masters.get(instance, "")
    if master.startswith(("BUF", "HB")):
        return 0
    if master.startswith(("INV", "CKINV")):
        return 1
    return None


def block_of(instance):
    return next((name for name in block_lengths if masters.get(instance) == name), None)


def next_links(net):
    """Chain loads reached from a net through buffers and inverters, with the number of inversions."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in pins_of_net.get(current, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
            elif is_flop(instance) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif block_of(instance) and pin.startswith("scan_in["):
                found.append(("block", instance, inversions, pin))
            elif stage_of(instance) is not None and pin == "A" and (instance, "Y") in net_of_pin:
                pending.append((net_of_pin[(instance, "Y")], inversions + stage_of(instance)))
    return found


chains = sorted(int(pin[8:-1]) for (instance, pin) in net_of_pin if instance == "PIN" and pin.startswith("scan_in["))
if not chains:
    sys.exit("no scan inputs")
errors = 0
total_flops = 0
for chain in chains:
    length = 0
    inversions = 0
    net = net_of_pin[("PIN", f"scan_in[{chain}]")]
    seen = set()
    end = None
    while True:
        links = next_links(net)
        if len(links) != 1:
            end = f"{len(links)} links after {length} flops"
            break
        link = links[0]
        inversions += link[2]
        if link[0] == "port":
            end = link[1]
            break
        if link[0] == "flop":
            if link[1] in seen:
                end = f"a loop at {link[1]}"
                break
            seen.add(link[1])
            length += 1
            inversions += 1
            total_flops += 1
            net = net_of_pin.get((link[1], "QN"))
        else:
            instance, pin = link[1], link[3]
            index = int(pin[8:-1])
            block_length, block_inversions = block_lengths[block_of(instance)][index]
            length += block_length
            inversions += block_inversions
            net = net_of_pin.get((instance, f"scan_out[{index}]"))
        if net is None:
            end = f"an open output after {length} flops"
            break
    if end != f"scan_out[{chain}]":
        print(f"chain {chain} ends at {end}")
        errors += 1
    else:
        print(f"chain {chain} {length} {inversions % 2}")

flops = sum(1 for instance in masters if is_flop(instance))
print(f"flops {flops} in chains {total_flops}")
if flops != total_flops:
    print(f"{flops - total_flops} scan flops are in no chain")
    errors += 1
sys.exit(1 if errors else 0)
