#!/usr/bin/env python3
"""Derive the window in which the top delivers the ingress signals to each lane.

Reads the reports of ingress_window.tcl: for one layout of the top, the flat view's slack at every
endpoint that a lane's ingress ports reach, and the lane's slack at the same endpoints under its own
constraints. Moving the lane's input delay by W moves every one of those slacks by W, so the lane's own
constraints are at least as strict as the flat view when its latest ingress arrival is widened by the
largest setup difference and its earliest by the largest hold difference. Prints those figures per lane,
check and corner, and the endpoint that sets each; exits 1 on a report that is missing, cut short or
that names an endpoint the other side lacks.

usage: ingress_window.py FLAT_SLOW FLAT_FAST LANE_SLOW LANE_FAST
"""
import sys


def read(path):
    rows = {}
    ended = False
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words or words[0] != "window":
                continue
            if words[1] == "error:":
                sys.exit(f"{path}: {line.strip()}")
            if words[1] == "end":
                ended = True
            elif len(words) == 7 and words[2] in ("setup", "hold"):
                _, side, check, lane, group, endpoint, slack = words
                rows[(check, lane, group, endpoint)] = float(slack)
            elif words[2] != "mode":
                sys.exit(f"{path}: unparsed line: {line.strip()}")
    if not ended or not rows:
        sys.exit(f"{path}: report cut short or empty")
    return rows


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    flat = {"slow": read(argv[1]), "fast": read(argv[2])}
    lane = {"slow": read(argv[3]), "fast": read(argv[4])}
    groups = sorted({key[2] for key in lane["slow"]})
    widest = {}
    for corner in ("slow", "fast"):
        alone = {(check, group, endpoint): slack
                 for (check, _, group, endpoint), slack in lane[corner].items()}
        for check in ("setup", "hold"):
            for group in groups:
                for k in "0123":
                    worst = None
                    for (c, l, g, endpoint), slack in flat[corner].items():
                        if c != check or l != k or g != group:
                            continue
                        if (check, group, endpoint) not in alone:
                            sys.exit(f"{corner} {check}: lane {k} endpoint {endpoint} missing in the lane alone")
                        difference = alone[(check, group, endpoint)] - slack
                        if worst is None or difference > worst[0]:
                            worst = (difference, endpoint, alone[(check, group, endpoint)], slack)
                    if worst is None:
                        sys.exit(f"{corner} {check}: no endpoints of {group} for lane {k}")
                    difference, endpoint, own, flat_slack = worst
                    print(f"ingress {corner} {check} {group} lane{k} difference {difference:+.1f} ps at "
                          f"{endpoint} (lane alone {own:+.1f}, flat {flat_slack:+.1f})")
                    key = (check, group)
                    widest[key] = max(widest.get(key, difference), difference)
    for group in groups:
        print(f"ingress {group} widest differences: setup {widest[('setup', group)]:+.1f} ps, "
              f"hold {widest[('hold', group)]:+.1f} ps")

if __name__ == "__main__":
    main(sys.argv)
