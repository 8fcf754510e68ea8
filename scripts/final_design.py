#!/usr/bin/env python3
"""Design description of the final revision, for sign-off with rev=final."""
import argparse
import json
import os


def relocate(paths, prefix):
    return [os.path.join(prefix, path) if path.startswith("rtl/") else path for path in paths]


parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--final-dir", required=True, help="the patched copy, as make eco-final writes it")
parser.add_argument("--repo", required=True)
args = parser.parse_args()

# The patched copy names its RTL from its own root, and sign-off reads from the project's.
prefix = os.path.relpath(os.path.abspath(args.final_dir), os.path.abspath(args.repo))
if prefix.startswith(".."):
    raise SystemExit(f"{args.final_dir} is not inside {args.repo}")
with open(os.path.join(args.final_dir, "designs", args.level + ".json")) as source:
    design = json.load(source)
design["files"] = relocate(design["files"], prefix)
design["inc"] = relocate(design["inc"], prefix)
design["bench"]["files"] = relocate(design["bench"]["files"], prefix)

# The bench takes its expected fingerprints and its cases from the revision it is told.
plusargs = []
for entry in design["bench"]["plusargs"]:
    words = [word for word in entry.split() if not word.startswith("+revision=")]
    plusargs.append(" ".join(words + ["+revision=final"]))
design["bench"]["plusargs"] = plusargs
if "tests/cases" not in design["bench"]["data"]:
    raise SystemExit(f"{args.level}: the bench's data does not hold tests/cases, where the final cases are")

os.makedirs(os.path.join(args.final_dir, "json"), exist_ok=True)
with open(os.path.join(args.final_dir, "json", args.level + ".json"), "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
