# Revision 3: routes only the nets that the patch changed. In a scratch
# session read from the patched DEF, every other net becomes special with
# its wires as special wires, which the router treats as fixed shapes, so
# it can neither rip nor move them. The routed nets are spliced back into
# the patched database by flow/revision3_splice.py and checked there by
# flow/revision3_check.tcl. Each marker that the check finds on a changed
# net comes back in the keep-out list (ROUTE_KEEPOUTS), and the next pass
# puts an obstruction over it on its layer.

import os
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
report_dir = os.path.join(build_dir, "reports")
threads = int(os.environ["THREADS"])
lefs = os.environ["ROUTE_LEFS"].split()

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(build_dir, "edit.def"))
block = design.getBlock()

# The patch's changed nets, and any net that an earlier pass freed
with open(os.environ.get("ROUTE_NETS", os.path.join(build_dir, "changed_nets.txt"))) as handle:
    changed = set(line.strip() for line in handle if line.strip())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"revision3_route: changed nets not in the DEF: {missing}")

# Held nets
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire.destroy(wire)
print(f"revision3_route: {held} nets held as special with {shapes} shapes, {len(changed)} nets to route")

# Keep-outs from the earlier passes' checks: "LAYER x1 y1 x2 y2 {nets}" in
# database units
keepouts = 0
keepout_file = os.environ.get("ROUTE_KEEPOUTS", "")
if keepout_file and os.path.exists(keepout_file):
    with open(keepout_file) as handle:
        for line in handle:
            fields = line.split(maxsplit=5)
            if not fields:
                continue
            if len(fields) < 5:
                sys.exit(f"revision3_route: unreadable keep-out line: {line.strip()}")
            layer = block.getDataBase().getTech().findLayer(fields[0])
            if layer is None:
                sys.exit(f"revision3_route: keep-out on unknown layer {fields[0]}")
            x1, y1, x2, y2 = (int(value) for value in fields[1:5])
            # The marker's own box, at least the layer's minimum width in each
            # direction: a wider one reached a pin's access via in one build,
            # and the router could only short it
            width = layer.getWidth()
            if x2 - x1 < width:
                x1 -= (width - (x2 - x1)) // 2
                x2 = x1 + width
            if y2 - y1 < width:
                y1 -= (width - (y2 - y1)) // 2
                y2 = y1 + width
            odb.dbObstruction.create(block, layer, x1, y1, x2, y2)
            keepouts += 1
            print(f"revision3_route: keep-out on {fields[0]} at {x1} {y1} {x2} {y2}")
print(f"revision3_route: {keepouts} keep-outs from earlier checks")


def tcl(command):
    print(f"revision3_route: {command}")
    design.evalTclString(command)


# Routing of the changed nets on M2 to M4 only, so that the masks of M5 and
# above and of their vias stay revision 2's. The nets are short: the spares
# lie within 20 um of the cells they join.
tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal M2-M4 -clock M4-M4")
tcl("set_global_routing_layer_adjustment M2-M4 0.25")
tcl(f"global_route -congestion_report_file {report_dir}/revision3_congestion.rpt -verbose")
tcl(f"detailed_route -output_drc {report_dir}/revision3_route_drc.rpt -droute_end_iter 64 -verbose 1")

routed = 0
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is not None:
        routed += 1
print(f"revision3_route: {routed} of {len(changed)} changed nets have wires")
design.writeDb(os.path.join(build_dir, "scratch.odb"))
