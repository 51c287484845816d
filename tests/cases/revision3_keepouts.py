"""Revision 3's routing passes turn markers into keep-outs and freed nets
(flow/revision3_keepouts.py for the router's markers,
flow/revision3_kit_keepouts.py for the kit deck's). Each must give the
expected lines on known reports, and stop on a report that it cannot read
or on a marker that no keep-out can mend. Run from the repository's root."""

import os
import subprocess
import sys
import tempfile

scratch = tempfile.mkdtemp(prefix="revision3_keepouts_")
failures = 0


def write(name, text):
    path = os.path.join(scratch, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def expect(name, command, outcome, stdout_lines=None, freed=None, freed_file=None):
    global failures
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    got = "pass" if result.returncode == 0 else "stop"
    problems = []
    if got != outcome:
        problems.append(f"expected {outcome}, got {got}: {result.stderr.strip()}")
    if stdout_lines is not None and result.stdout.splitlines() != stdout_lines:
        problems.append(f"printed {result.stdout.splitlines()}, expected {stdout_lines}")
    if freed is not None:
        with open(freed_file) as handle:
            lines = handle.read().split()
        if lines != freed:
            problems.append(f"freed {lines}, expected {freed}")
    if problems:
        failures += 1
        print(f"FAIL {name}: {'; '.join(problems)}")
    else:
        print(f"PASS {name}: {got}")


definition = write("edit.def", "VERSION 5.8 ;\nDESIGN lmu_top ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
no_units = write("no_units.def", "VERSION 5.8 ;\nDESIGN lmu_top ;\nEND DESIGN\n")
routed = write("route_nets.txt", "revision3_a\n_00001_\n")
freed_file = os.path.join(scratch, "freed.txt")

# The kit deck's report, as scripts/drc_windows.py writes it
kit = "flow/revision3_kit_keepouts.py"
two = write("two.txt", "before: 10 markers in 2 rules\n"
            "new M1.S.6 at (85.40925,151.25425;85.42875,151.26475)\n"
            "new M2.S.1 at (279.558,138.598;279.576,138.62)\n"
            "time 10 s\nFAIL drc-windows: 2 new markers (M1.S.6 1, M2.S.1 1)\n")
expect("kit: M1 on V1, M2 on M2", [kit, two, definition], "pass",
       ["V1 85409 151254 85429 151265 {kit M1.S.6}", "M2 279558 138598 279576 138620 {kit M2.S.1}"])
expect("kit: a V4 rule stops", [kit, write("v4.txt", "new V4.S.1 at (1,2;3,4)\nFAIL drc-windows: 1 new marker (V4.S.1 1)\n"),
                                 definition], "stop")
expect("kit: a base layer rule stops",
       [kit, write("base.txt", "new GATE.W.1 at (1,2;3,4)\nFAIL drc-windows: 1 new marker (GATE.W.1 1)\n"), definition],
       "stop")
expect("kit: a count that differs stops",
       [kit, write("count.txt", "new M2.S.1 at (1,2;3,4)\nFAIL drc-windows: 2 new markers (M2.S.1 2)\n"), definition],
       "stop")
expect("kit: an unparsed marker line stops",
       [kit, write("garbled.txt", "new M2.S.1 at (1,2,3,4)\nFAIL drc-windows: 1 new marker (M2.S.1 1)\n"), definition],
       "stop")
expect("kit: a report with no new markers listed stops",
       [kit, write("pass.txt", "PASS drc-windows: no new marker in the windows\n"), definition], "stop")
expect("kit: a DEF without units stops", [kit, two, no_units], "stop")

# The router's report, as detailed_route and check_drc write it
router = "flow/revision3_keepouts.py"
held = write("held.rpt", "violation type: Short\n\tsrcs: net:_00002_ net:revision3_a\n"
             "\tbbox = (264.1540, 139.0860) - (264.1910, 139.1040) on Layer M2\n")
expect("router: a held signal net is freed", [router, held, routed, definition, freed_file], "pass", [],
       ["_00002_"], freed_file)
bus = write("bus.rpt", "violation type: Short\n\tsrcs: net:u_a.count\\[102\\] net:next_byte\\[0\\]\n"
            "\tbbox = (264.1540, 139.0860) - (264.1910, 139.1040) on Layer M3\n")
expect("router: a held bus bit is freed with its escapes",
       [router, bus, write("bus_nets.txt", "next_byte\\[0\\]\n"), definition, freed_file], "pass", [],
       ["u_a.count\\[102\\]"], freed_file)
fixed = write("fixed.rpt", "violation type: Short\n\tsrcs: net:clknet_leaf_1 net:revision3_a\n"
              "\tbbox = (1.0000, 2.0000) - (1.0370, 2.0180) on Layer M2\n"
              "violation type: Short\n\tsrcs: net:revision3_held_0 net:_00001_\n"
              "\tbbox = (3.0000, 4.0000) - (3.0370, 4.0180) on Layer M3\n")
expect("router: clock and kept-wire markers become keep-outs", [router, fixed, routed, definition, freed_file], "pass",
       ["M2 1000 2000 1037 2018 {revision3_a}", "M3 3000 4000 3037 4018 {_00001_}"], [], freed_file)
expect("router: a marker of no routed net stops",
       [router, write("other.rpt", "violation type: Short\n\tsrcs: net:_00002_ net:_00003_\n"
                                   "\tbbox = (1.0000, 2.0000) - (1.0370, 2.0180) on Layer M2\n"),
        routed, definition, freed_file], "stop")
expect("router: a marker without its box stops",
       [router, write("nobox.rpt", "violation type: Short\n\tsrcs: net:_00002_ net:revision3_a\n"),
        routed, definition, freed_file], "stop")

print(f"revision3_keepouts: {failures} failed")
sys.exit(1 if failures else 0)
