#!/usr/bin/env python3
# Usage: drop_outputs.py SOURCE TARGET TOP PORT...
# The ports stay in TARGET as wires of the same name, so the cells that drove them keep their loads.
import re
import sys

source, target, top = sys.argv[1:4]
names = sys.argv[4:]
text = open(source).read()

match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"no module {top} in {source}")
header = match.group(1)
ports = [port.strip() for port in header.split(",")]
missing = [name for name in names if name not in ports]
if missing:
    sys.exit(f"{top} has no ports {' '.join(missing)}")
kept = ", ".join(port for port in ports if port not in names)
body_start = match.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

for name in names:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + name + ";", body, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {name} in {top}")

text = text[:match.start(1)] + kept + text[match.end(1):match.end()] + body + text[body_end:]
open(target, "w").write(text)
