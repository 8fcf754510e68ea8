#!/usr/bin/env python3
# Usage: scan_fault.py SOURCE TARGET FAULT_FILE
# Fault lines: 'cut FLOP' ties the flop's scan input low, 'swap FLOP FLOP' exchanges two scan inputs.
import re
import sys

source, target, fault_file = sys.argv[1:4]
text = open(source).read()


def scan_input(name):
    pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s+\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no flop {name} with a scan input in {source}")
    return match


for line in open(fault_file):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "cut" and len(words) == 2:
        match = scan_input(words[1])
        text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    elif words[0] == "swap" and len(words) == 3:
        first = scan_input(words[1])
        first_net = first.group(2)
        second = scan_input(words[2])
        second_net = second.group(2)
        text = text[:second.start(2)] + first_net + text[second.end(2):]
        first = scan_input(words[1])
        text = text[:first.start(2)] + second_net + text[first.end(2):]
    else:
        sys.exit(f"unknown fault: {line.strip()}")
open(target, "w").write(text)
