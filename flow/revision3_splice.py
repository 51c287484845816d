# Revision 3: copies the wires of the changed nets from the scratch route
# into the patched database, entry by entry, with layers, vias and pins
# found again by name. Every other wire stays as revision 2 left it.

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


def target_iterm(iterm):
    inst = target.findInst(iterm.getInst().getName())
    return inst.findITerm(iterm.getMTerm().getName())


def rect_of(wire, index):
    return [wire.getData(index + offset) for offset in range(4)]


def copy_wire(source_net, target_net):
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    if target_net.getWire() is not None:
        sys.exit(f"revision3_splice: {target_net.getName()} already has a wire")
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    entries = 0
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        entries += 1
        layer = decoder.getLayer()
        target_layer = tech.findLayer(layer.getName()) if layer is not None else None
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(target_layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], target_layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], target_layer,
                                       decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            last = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's rectangle needs output arguments that Python
            # cannot pass; its four deltas are the entry and its operands
            encoder.addRect(*rect_of(source_net.getWire(), decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(target_iterm(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"revision3_splice: {source_net.getName()}: entry {opcode} is not handled")
    encoder.end()
    return entries


# Every entry of a wire as names and numbers, to compare a copy with its
# source
def entries_of(net):
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    entries = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return entries
        layer = decoder.getLayer()
        entry = [opcode, layer.getName() if layer is not None else ""]
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            entry.append(str(decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            entry.extend(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            entry.extend(decoder.getPoint_ext())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            entry.append(decoder.getTechVia().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            entry.append(decoder.getVia().getName())
        elif opcode == odb.dbWireDecoder.RECT:
            entry.extend(rect_of(wire, decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.ITERM:
            entry.append(decoder.getITerm().getName())
        elif opcode == odb.dbWireDecoder.BTERM:
            entry.append(decoder.getBTerm().getName())
        entries.append(tuple(entry))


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
    entries = copy_wire(source_net, target_net)
    if entries_of(source_net) != entries_of(target_net):
        sys.exit(f"revision3_splice: {name}: the copy differs from the scratch route")
    copied += 1
    lines.append(f"{name}: {entries} entries")

# Bounding boxes of the copied wires' points, for the check of the spliced
# database (the wire's own bounding box is an optional that Python cannot
# read)
with open(os.path.join(build_dir, "reports", "revision3_wire_boxes.txt"), "w") as handle:
    for name in changed:
        net = target.findNet(name)
        if net.getWire() is None:
            continue
        points = [entry[2:4] for entry in entries_of(net)
                  if entry[0] in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        handle.write(f"{name} {min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")

print("\n".join(f"revision3_splice: {line}" for line in lines))
print(f"revision3_splice: {copied} wires copied of {len(changed)} changed nets")
odb.write_db(target_db, os.path.join(build_dir, "eco.odb"))
