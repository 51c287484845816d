"""Next pass's inputs from the scratch router's markers.

Reads the router's DRC report, the routed nets and the DEF that the scratch
session was read from (for its database units). A held net that a marker
names is written to the freed-net file, to be routed in the next pass. A
marker between routed nets only becomes a keep-out, printed as
flow/revision3_check.tcl writes them: "LAYER x1 y1 x2 y2 {nets}" in database
units. A marker that names no routed net fails, since neither can mend it.
"""

import re
import sys

report, changed_file, def_file, freed_file = sys.argv[1:5]

with open(changed_file) as handle:
    changed = set(line.strip() for line in handle if line.strip())

units = None
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
if units is None:
    sys.exit(f"revision3_keepouts: no UNITS line in {def_file}")

with open(report) as handle:
    text = handle.read()
entries = re.findall(r"^\s*violation type:.*$", text, re.M)
sources = re.findall(r"^\s*srcs:(.*)$", text, re.M)
boxes = re.findall(r"^\s*bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)\s*$",
                   text, re.M)
if not entries or len(sources) != len(entries) or len(boxes) != len(entries):
    sys.exit(f"revision3_keepouts: {report} has {len(entries)} markers, {len(sources)} source lines "
             f"and {len(boxes)} boxes")

freed = []
for source_line, (x1, y1, x2, y2, layer) in zip(sources, boxes):
    # The report names nets as the database does, bus bits escaped
    names = [re.sub(r"^net:", "", name) for name in source_line.split()]
    ours = [name for name in names if name in changed]
    if not ours:
        sys.exit(f"revision3_keepouts: a marker on {layer} names no routed net: {source_line.strip()}")
    # Supplies, clock tree nets and a kept net's old wire
    # (flow/revision3_route.py) are never freed: such a marker becomes a
    # keep-out
    held = [name for name in names
            if name not in changed and name not in ("VDD", "VSS") and not name.startswith("clknet_")
            and not name.startswith("revision3_held_")]
    if held:
        for name in held:
            if name not in freed:
                freed.append(name)
                print(f"revision3_keepouts: {name} is routed in the next pass ({layer} marker with {' '.join(ours)})",
                      file=sys.stderr)
        continue
    corners = [round(float(value) * units) for value in (x1, y1, x2, y2)]
    print(layer, *corners, "{" + " ".join(ours) + "}")
    print(f"revision3_keepouts: keep-out on {layer} at {' '.join(map(str, corners))} for {' '.join(ours)}",
          file=sys.stderr)

with open(freed_file, "w") as handle:
    handle.write("".join(f"{name}\n" for name in freed))
