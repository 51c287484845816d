"""Keep-outs from the kit deck's check of the new wires.

Reads the report of scripts/drc_windows.py on the spliced database against
revision 2 and the DEF that the scratch session was read from (for its
database units). Each new marker becomes a keep-out for the next routing
pass, printed as flow/revision3_check.tcl writes them: "LAYER x1 y1 x2 y2
{kit RULE}" in database units. A marker of an M1 or V1 rule goes on V1,
since the route draws M1 only as a via's enclosure; a rule of M2 to M4 or
V2 to V3 goes on its own layer. A marker of any other rule, an unparsed
new-marker line, or a report that neither passed nor listed its new
markers fails.
"""

import re
import sys

report, def_file = sys.argv[1:3]

units = None
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
if units is None:
    sys.exit(f"revision3_kit_keepouts: no UNITS line in {def_file}")

with open(report) as handle:
    text = handle.read()
verdict = re.search(r"^FAIL drc-windows: (\d+) new markers? \(", text, re.M)
if not verdict:
    sys.exit(f"revision3_kit_keepouts: {report} does not list new markers")
number = r"[-+]?\d+(?:\.\d*)?"
markers = re.findall(rf"^new (\S+) at \(({number}),({number});({number}),({number})\)\s*$", text, re.M)
lines = [line for line in text.splitlines() if line.startswith("new ")]
if len(markers) != len(lines) or len(markers) != int(verdict.group(1)):
    sys.exit(f"revision3_kit_keepouts: {report} counts {verdict.group(1)} new markers, lists {len(lines)} "
             f"and {len(markers)} parse")

for rule, *corners in markers:
    match = re.match(r"([MV])(\d)\.", rule)
    if not match or not 1 <= int(match.group(2)) <= 4 or (match.group(1) == "V" and int(match.group(2)) == 4):
        sys.exit(f"revision3_kit_keepouts: a new {rule} marker, which no keep-out of the route can mend")
    layer = "V1" if int(match.group(2)) == 1 else match.group(1) + match.group(2)
    x1, y1, x2, y2 = (round(float(value) * units) for value in corners)
    print(layer, x1, y1, x2, y2, "{kit " + rule + "}")
    print(f"revision3_kit_keepouts: keep-out on {layer} at {x1} {y1} {x2} {y2} for {rule}", file=sys.stderr)
