# Revision 3: copies the wires of the changed nets from the scratch route
# into the patched database, entry by entry, with layers, vias and pins
# found again by name. A kept net's wire is revision 2's followed by the
# stub that the route joined to it. Every other wire stays as revision 2
# left it.

import os
import sys

import odb

build_dir = os.environ["BUILD_DIR"]

target_db = odb.dbDatabase.create()
odb.read_db(target_db, os.path.join(build_dir, "edit.odb"))
source_db = odb.dbDatabase.create()
odb.read_db(source_db, os.path.join(build_dir, "scratch.odb"))
target = target_db.getChip().getBlock()
source = source_db.getChip().getBlock()
tech = target_db.getTech()

with open(os.environ.get("ROUTE_NETS", os.path.join(build_dir, "changed_nets.txt"))) as handle:
    changed = sorted(set(line.strip() for line in handle if line.strip()))

# A net that a pass freed keeps revision 2's wire in the patched database
# until its new wire replaces it
with open(os.path.join(build_dir, "changed_nets.txt")) as handle:
    patched = set(line.strip() for line in handle if line.strip())
for name in changed:
    net = target.findNet(name)
    if name not in patched and net is not None and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
        print(f"revision3_splice: {name}: revision 2's wire removed, the route's wire replaces it")


def target_via(via):
    found = target.findVia(via.getName())
    if found is None:
        found = odb.dbVia.copy(target, via)
    return found


def rect_of(wire, index):
    return [wire.getData(index + offset) for offset in range(4)]


# A wire's entries, read with the database objects that they name. A kept
# net's stub (flow/revision3_route.py) ends on a block pin of the scratch
# session only, whose entry is left out.
def read_wire(net, skip_bterms=False):
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    entries = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return entries
        layer = decoder.getLayer()
        entry = {"opcode": opcode, "layer": layer.getName() if layer is not None else None,
                 "id": decoder.getJunctionId()}
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            entry["type"] = decoder.getWireType()
        if opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            entry["junction"] = decoder.getJunctionValue()
        if opcode == odb.dbWireDecoder.POINT:
            entry["point"] = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            entry["point"] = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            entry["via"] = decoder.getTechVia().getName()
        elif opcode == odb.dbWireDecoder.VIA:
            entry["via"] = decoder.getVia()
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's rectangle needs output arguments that Python
            # cannot pass; its four deltas are the entry and its operands
            entry["rect"] = rect_of(wire, decoder.getJunctionId())
        elif opcode == odb.dbWireDecoder.ITERM:
            entry["iterm"] = (decoder.getITerm().getInst().getName(), decoder.getITerm().getMTerm().getName())
        elif opcode == odb.dbWireDecoder.BTERM:
            if skip_bterms:
                continue
            entry["bterm"] = decoder.getBTerm().getName()
        elif opcode not in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE):
            sys.exit(f"revision3_splice: {net.getName()}: entry {opcode} is not handled")
        entries.append(entry)


# Writes the entries of one or more wires, in turn, as the target net's
# wire. Junctions refer to entries of their own wire only.
def write_wire(target_net, wires):
    if target_net.getWire() is not None:
        sys.exit(f"revision3_splice: {target_net.getName()} already has a wire")
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    count = 0
    for entries in wires:
        junctions = {}
        for entry in entries:
            count += 1
            opcode = entry["opcode"]
            layer = tech.findLayer(entry["layer"]) if entry["layer"] is not None else None
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, entry["type"])
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[entry["junction"]], entry["type"])
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[entry["junction"]], layer, entry["type"])
            elif opcode == odb.dbWireDecoder.VWIRE:
                encoder.newPathVirtualWire(junctions[entry["junction"]], layer, entry["type"])
            elif opcode == odb.dbWireDecoder.POINT:
                junctions[entry["id"]] = encoder.addPoint(*entry["point"])
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                junctions[entry["id"]] = encoder.addPoint(*entry["point"])
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                junctions[entry["id"]] = encoder.addTechVia(tech.findVia(entry["via"]))
            elif opcode == odb.dbWireDecoder.VIA:
                junctions[entry["id"]] = encoder.addVia(target_via(entry["via"]))
            elif opcode == odb.dbWireDecoder.RECT:
                encoder.addRect(*entry["rect"])
            elif opcode == odb.dbWireDecoder.ITERM:
                inst = target.findInst(entry["iterm"][0])
                encoder.addITerm(inst.findITerm(entry["iterm"][1]))
            elif opcode == odb.dbWireDecoder.BTERM:
                encoder.addBTerm(target.findBTerm(entry["bterm"]))
    encoder.end()
    return count


# Every entry of a wire as names and numbers, to compare a copy with its
# sources
def comparable(entries):
    result = []
    for entry in entries:
        item = [entry["opcode"], entry["layer"] or "", str(entry.get("type", ""))]
        for key in ("point", "rect"):
            if key in entry:
                item.extend(entry[key])
        if "via" in entry:
            item.append(entry["via"] if isinstance(entry["via"], str) else entry["via"].getName())
        for key in ("iterm", "bterm"):
            if key in entry:
                item.append(str(entry[key]))
        result.append(tuple(item))
    return result


def entries_of(net):
    return comparable(read_wire(net))


# Kept nets: "NET INSTANCE PIN ...". The old wire stays, and the stub follows
# it in the same wire.
with open(os.path.join(build_dir, "kept_nets.txt")) as handle:
    kept = set(line.split()[0] for line in handle if line.strip())
if not kept <= set(changed):
    sys.exit(f"revision3_splice: kept nets that are not routed: {sorted(kept - set(changed))}")

copied = 0
lines = []
for name in changed:
    source_net = source.findNet(name)
    target_net = target.findNet(name)
    if source_net is None or target_net is None:
        sys.exit(f"revision3_splice: net {name} missing in one database")
    if source_net.getWire() is None:
        pins = len(target_net.getITerms()) + len(target_net.getBTerms())
        if pins > 1:
            sys.exit(f"revision3_splice: {name} has {pins} pins and no wire")
        lines.append(f"{name}: {pins} pin, no wire")
        continue
    wires = []
    if name in kept:
        old_wire = read_wire(target_net)
        odb.dbWire.destroy(target_net.getWire())
        wires.append(old_wire)
    wires.append(read_wire(source_net, skip_bterms=name in kept))
    entries = write_wire(target_net, wires)
    if entries_of(target_net) != [entry for wire in wires for entry in comparable(wire)]:
        sys.exit(f"revision3_splice: {name}: the copy differs from its sources")
    copied += 1
    if name in kept:
        lines.append(f"{name}: {entries} entries, {len(wires[0])} of them revision 2's and {len(wires[1])} "
                     f"of the stub")
    else:
        lines.append(f"{name}: {entries} entries")

# Bounding boxes of the routed wires' points, a kept net's stub only, for
# the check of the spliced database (the wire's own bounding box is an
# optional that Python cannot read)
with open(os.path.join(build_dir, "reports", "revision3_wire_boxes.txt"), "w") as handle:
    for name in changed:
        net = source.findNet(name)
        if net.getWire() is None:
            continue
        points = [entry["point"][:2] for entry in read_wire(net, skip_bterms=True)
                  if entry["opcode"] in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        handle.write(f"{name} {min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")

# Windows of the kit deck's check of the new wires (flow/revision3_route.sh):
# the union of each shape of a routed wire, a kept net's stub only, 0.3 um
# wider on each side, cut into rectangles that do not overlap, in microns.
# No new shape then reaches the union's edge, and the deck reads about as
# much area as the new wires need.
units = target.getDbUnitsPerMicron()
halo = round(0.3 * units)
grid = round(0.1 * units)
halo_boxes = []
for name in changed:
    net = source.findNet(name)
    if net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            # Outward to a 0.1 um grid, so that no window is a sliver
            halo_boxes.append(((shape.xMin() - halo) // grid * grid, (shape.yMin() - halo) // grid * grid,
                               -(-(shape.xMax() + halo) // grid) * grid, -(-(shape.yMax() + halo) // grid) * grid))


# The union as vertical slabs between consecutive x edges, each slab's
# covered y intervals merged, and equal neighbouring slabs joined
def union_rectangles(boxes):
    xs = sorted(set(x for box in boxes for x in (box[0], box[2])))
    rectangles = []
    open_runs = {}
    for left, right in zip(xs, xs[1:]):
        intervals = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        merged_intervals = []
        for low, high in intervals:
            if merged_intervals and low <= merged_intervals[-1][1]:
                merged_intervals[-1][1] = max(merged_intervals[-1][1], high)
            else:
                merged_intervals.append([low, high])
        current = {}
        for low, high in merged_intervals:
            start = open_runs.pop((low, high), left)
            current[(low, high)] = start
        for (low, high), start in open_runs.items():
            rectangles.append((start, low, left, high))
        open_runs = current
    for (low, high), start in open_runs.items():
        rectangles.append((start, low, xs[-1], high))
    return sorted(rectangles)


kit_windows = union_rectangles(halo_boxes)
with open(os.path.join(build_dir, "reports", "revision3_kit_windows.txt"), "w") as handle:
    for box in kit_windows:
        handle.write(" ".join(f"{value / units:.3f}" for value in box) + "\n")
area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in kit_windows) / units / units
print(f"revision3_splice: {len(kit_windows)} windows of {area:.1f} um2 for the kit deck's check")

print("\n".join(f"revision3_splice: {line}" for line in lines))
print(f"revision3_splice: {copied} wires copied of {len(changed)} changed nets")
odb.write_db(target_db, os.path.join(build_dir, "eco.odb"))
odb.write_def(target, os.path.join(build_dir, "eco.def"))
