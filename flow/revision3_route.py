# Revision 3: routes only the nets that the patch changed. In a scratch
# session read from the patched DEF, every other net becomes special with
# its wires as special wires, which the router treats as fixed shapes, so
# it can neither rip nor move them. The routed nets are spliced back into
# the patched database by flow/revision3_splice.py and checked there by
# flow/revision3_check.tcl. Each marker that the check finds on a changed
# net comes back in the keep-out list (ROUTE_KEEPOUTS), and the next pass
# puts an obstruction over it on its layer.
#
# A kept net (kept_nets.txt, written by flow/revision3_eco.tcl) keeps
# revision 2's wire. Here that wire and the net's old pins move to a held
# net of their own, except for one segment on M2 to M4, the one nearest to
# the new pins, which becomes a pin of the kept net. The router then routes
# only a stub from the new pins to that segment, and the splice adds the
# stub to the old wire.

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

# The shapes of a wire: ("via", via, x, y) or ("wire", layer, x1, y1, x2, y2)
def wire_shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                found.append(("via", shape.getTechVia() or shape.getVia(), *shape.getViaXY()))
            else:
                found.append(("wire", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


# A wire's shapes as special shapes of a held net, which the router treats
# as fixed
def hold_shapes(net, shapes_list):
    swire = odb.dbSWire.create(net, "ROUTED")
    for shape in shapes_list:
        if shape[0] == "via":
            odb.dbSBox.create(swire, shape[1], shape[2], shape[3], "NONE")
        else:
            odb.dbSBox.create(swire, *shape[1:], "NONE")
    return len(shapes_list)


# Kept nets: the old wire and pins go to a held net, and the segment on M2
# to M4 nearest to the new pins becomes the kept net's pin
kept_file = os.path.join(build_dir, "kept_nets.txt")
if not os.path.exists(kept_file):
    sys.exit(f"revision3_route: no {kept_file}")
with open(kept_file) as handle:
    kept = [line.split() for line in handle if line.strip()]
stub_layers = ("M2", "M3", "M4")
for index, fields in enumerate(kept):
    name, pins = fields[0], list(zip(fields[1::2], fields[2::2]))
    net = block.findNet(name)
    if name not in changed or net is None or net.getWire() is None or not pins:
        sys.exit(f"revision3_route: kept net {name} is not a changed net with a wire and new pins")
    new_iterms = []
    for inst_name, pin in pins:
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(pin) if inst is not None else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != name:
            sys.exit(f"revision3_route: kept net {name} has no pin {inst_name}/{pin}")
        new_iterms.append(iterm)
    centres = []
    for iterm in new_iterms:
        box = iterm.getBBox()
        centres.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    old_shapes = wire_shapes(net.getWire())

    def distance(shape):
        _, _, x1, y1, x2, y2 = shape
        return sum(max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2) for x, y in centres)

    candidates = [shape for shape in old_shapes
                  if shape[0] == "wire" and shape[1].getName() in stub_layers
                  and max(shape[4] - shape[2], shape[5] - shape[3]) >= 4 * shape[1].getPitch()]
    if not candidates:
        sys.exit(f"revision3_route: kept net {name} has no segment on {', '.join(stub_layers)} to join")
    segment = min(candidates, key=lambda shape: (distance(shape), shape[2], shape[3]))
    held_net = odb.dbNet.create(block, f"revision3_held_{index}")
    for iterm in list(net.getITerms()):
        if iterm not in new_iterms:
            iterm.connect(held_net)
    hold_shapes(held_net, [shape for shape in old_shapes if shape is not segment])
    held_net.setSpecial()
    odb.dbWire.destroy(net.getWire())
    bterm = odb.dbBTerm.create(net, f"revision3_tap_{index}")
    bterm.setSigType("SIGNAL")
    bterm.setIoType("INPUT")
    bpin = odb.dbBPin.create(bterm)
    layer, x1, y1, x2, y2 = segment[1:]
    odb.dbBox.create(bpin, layer, x1, y1, x2, y2)
    bpin.setPlacementStatus("FIRM")
    print(f"revision3_route: kept net {name}: old wire held as {held_net.getName()}, the stub joins its "
          f"{layer.getName()} segment ({x1}, {y1}) - ({x2}, {y2}) to {' '.join(f'{i}/{p}' for i, p in pins)}")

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
    shapes += hold_shapes(net, wire_shapes(wire))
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
