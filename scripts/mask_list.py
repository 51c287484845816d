# Mask list of a metal-only change: XOR of two GDS files, layer by layer.
# Run as: klayout -zz -r scripts/mask_list.py -rd before=GDS -rd after=GDS -rd out=REPORT
#   [-rd top=lmu_top] [-rd threads=4] [-rd xor=all], or as $PYTHON_EXE scripts/mask_list.py before=GDS ...

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# Parameters from -rd or from name=value arguments
parameters = ("before", "after", "out", "top", "threads", "tile", "xor")
settings = {"top": "lmu_top", "threads": "4", "tile": "20", "xor": "touched"}
for name in parameters:
    if name in globals():
        settings[name] = str(globals()[name])
for argument in sys.argv[1:]:
    name, equals, value = argument.partition("=")
    if equals and name in parameters:
        settings[name] = value

lines = []


def say(text):
    print(text)
    lines.append(text)


def finish(failures):
    if failures:
        say(f"FAIL mask-list: {'; '.join(failures)}")
    else:
        say("PASS mask-list: no base layer differs")
    output = settings.get("out")
    if output:
        os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
        with open(output, "w", encoding="utf-8") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


start = time.time()
missing = [name for name in ("before", "after", "out") if name not in settings]
if missing:
    say(f"mask-list: missing parameter {', '.join(missing)}")
    finish(["parameters missing"])
if settings["xor"] not in ("touched", "all"):
    say(f"mask-list: xor is touched or all, not {settings['xor']}")
    finish(["parameters wrong"])

# Layer names
# The .lyp names drawing, pin and label layers as "19 / 0 M1 drawing". The
# technology's layer map adds the few that the .lyp leaves out.
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
names = {}
try:
    for properties in ElementTree.parse(os.path.join(platform, "asap7.lyp")).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        label = properties.findtext("name") or ""
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        text = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", label)
        if match and text:
            names[(int(match.group(1)), int(match.group(2)))] = text.group(1)
    technology = ElementTree.parse(os.path.join(platform, "asap7.lyt")).getroot()
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name.replace(".", " "))
except (OSError, ElementTree.ParseError) as error:
    say(f"mask-list: cannot read the ASAP7 layer names in {platform}: {error}")
    finish(["layer names unreadable"])
if not names:
    say(f"mask-list: no layer names in {platform}")
    finish(["layer names unreadable"])

# Neither file names 96/0, which the kit's DRC deck reads as the pad layer.
# Left unnamed it would count as base.
names.setdefault((96, 0), "Pad")

# Metal and via layers by name. Everything else, unnamed layers too, is
# base; V0, which joins M1 to the cells' local interconnect, is base too.
routing_pattern = re.compile(r"(M[1-9]|V[1-9]|Pad)\b", re.IGNORECASE)


def layer_name(key):
    return names.get(key, "unnamed")


def is_routing(key):
    return routing_pattern.match(layer_name(key)) is not None


# Both layouts
layouts = {}
tops = {}
failures = []
for side in ("before", "after"):
    layout = pya.Layout()
    try:
        layout.read(settings[side])
    except RuntimeError as error:
        say(f"mask-list: cannot read {side} {settings[side]}: {error}")
        failures.append(f"{side} unreadable")
        continue
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [settings["top"]]:
        say(f"mask-list: {side} {settings[side]} has top cells {top_cells or 'none'}, not {settings['top']}")
        failures.append(f"{side} top cell")
        continue
    layouts[side] = layout
    tops[side] = layout.cell(settings["top"])
if failures:
    finish(failures)
if layouts["before"].dbu != layouts["after"].dbu:
    say(f"mask-list: database units differ ({layouts['before'].dbu} and {layouts['after'].dbu})")
    finish(["database units differ"])


# Flat counts from the hierarchy, without flattening
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    shapes = {}
    texts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        shapes[key] = 0
        texts[key] = 0
        for cell_index, count in placements.items():
            cell_shapes = layout.cell(cell_index).shapes(layer_index)
            shapes[key] += count * cell_shapes.size()
            texts[key] += count * sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
    return shapes, texts


counts = {}
text_counts = {}
for side in ("before", "after"):
    counts[side], text_counts[side] = flat_counts(layouts[side], tops[side])
keys = sorted(set(counts["before"]) | set(counts["after"]))
if not keys:
    say("mask-list: neither layout has a layer")
    finish(["no layers"])


# Cells compared by name
# A layer is equal flat when every cell of the same name holds the same
# shapes and texts on it, and no instance found on one side only reaches
# it. Only the other layers go through the XOR (all of them with -rd xor=all).
def layer_keys(layout):
    return {layer_index: (layout.get_info(layer_index).layer, layout.get_info(layer_index).datatype)
            for layer_index in layout.layer_indexes()}


def cells_by_name(side):
    layout = layouts[side]
    called = [tops[side].cell_index()] + list(tops[side].called_cells())
    return {layout.cell(cell_index).name: layout.cell(cell_index) for cell_index in called}


def instance_list(cell):
    entries = {}
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        entry = (instance.cell.name, str(instance.cplx_trans), array)
        entries.setdefault(entry, []).append(instance.cell)
    return entries


def subtree_layers(side, cell):
    return {key for layer_index, key in layer_keys(layouts[side]).items() if not cell.bbox_per_layer(layer_index).empty()}


def texts_of(cell, layer_index):
    return sorted((shape.text.string, str(shape.text.trans)) for shape in cell.shapes(layer_index).each(pya.Shapes.STexts))


touched = set(keys) if settings["xor"] == "all" else set()
cells = {side: cells_by_name(side) for side in ("before", "after")}
indexes = {side: {key: index for index, key in layer_keys(layouts[side]).items()} for side in ("before", "after")}
for name in sorted(set(cells["before"]) & set(cells["after"])):
    before_cell, after_cell = cells["before"][name], cells["after"][name]
    before_instances, after_instances = instance_list(before_cell), instance_list(after_cell)
    for side, own, other in (("before", before_instances, after_instances), ("after", after_instances, before_instances)):
        for entry, children in own.items():
            if len(children) != len(other.get(entry, [])):
                touched |= subtree_layers(side, children[0])
    for key in keys:
        if key in touched:
            continue
        before_index, after_index = indexes["before"].get(key), indexes["after"].get(key)
        before_shapes = pya.Region() if before_index is None else pya.Region(before_cell.shapes(before_index))
        after_shapes = pya.Region() if after_index is None else pya.Region(after_cell.shapes(after_index))
        before_texts = [] if before_index is None else texts_of(before_cell, before_index)
        after_texts = [] if after_index is None else texts_of(after_cell, after_index)
        if not (before_shapes ^ after_shapes).is_empty() or before_texts != after_texts:
            touched.add(key)

say(f"mask list of {settings['top']}")
say(f"before {settings['before']}")
say(f"after  {settings['after']}")
say("metal and via layers: M1 to M9, V1 to V9 and Pad, by their names in asap7.lyp; V0, below M1, is base")
say("base layers: " + ", ".join(f"{layer}/{datatype} {layer_name((layer, datatype))}"
                                 for layer, datatype in keys if not is_routing((layer, datatype))))
say("Shapes are counted flat, texts included. A layer marked \"same cells\" is held alike by every cell and "
    "instance, so it is not XORed.")
say("")
say(f"{'layer':<8} {'name':<16} {'class':<6} {'before':>10} {'after':>10} {'xor':>8}  result")


# Tiled XOR
# Texts take part as 1 dbu boxes, so a moved label shows. Their strings are
# not compared.
def layer_iterator(side, key):
    layout = layouts[side]
    layer_index = layout.find_layer(key[0], key[1])
    if layer_index is None:
        layer_index = layout.layer(key[0], key[1])
    return tops[side].begin_shapes_rec(layer_index)


def xor_count(key):
    processor = pya.TilingProcessor()
    processor.input("before", layer_iterator("before", key))
    processor.input("after", layer_iterator("after", key))
    script = "_output(difference, before ^ after)"
    if text_counts["before"].get(key, 0) or text_counts["after"].get(key, 0):
        processor.input("before_texts", pya.Texts(layer_iterator("before", key)))
        processor.input("after_texts", pya.Texts(layer_iterator("after", key)))
        script = "_output(difference, (before + before_texts.polygons(1)) ^ (after + after_texts.polygons(1)))"
    difference = pya.Region()
    processor.output("difference", difference)
    processor.dbu = layouts["before"].dbu
    processor.tile_size(float(settings["tile"]), float(settings["tile"]))
    processor.threads = int(settings["threads"])
    processor.queue(script)
    processor.execute(f"xor {key[0]}/{key[1]}")
    difference.merge()
    return difference.count()


differing = []
for key in keys:
    count = xor_count(key) if key in touched else 0
    routing = is_routing(key)
    result = "differs" if count else "same" if key in touched else "same cells"
    if count:
        differing.append(key)
    say(f"{key[0]:>3}/{key[1]:<4} {layer_name(key):<16} {'metal' if routing else 'base':<6} "
        f"{counts['before'].get(key, 0):>10} {counts['after'].get(key, 0):>10} {count:>8}  {result}")

say("")
say("differing layers: " + (", ".join(f"{layer}/{datatype} {layer_name((layer, datatype))}"
                                      for layer, datatype in differing) or "none"))
say(f"time {time.time() - start:.0f} s with {settings['threads']} threads")
base_differing = [key for key in differing if not is_routing(key)]
if base_differing:
    failures.append("base layers differ: " + ", ".join(f"{layer}/{datatype} {layer_name((layer, datatype))}"
                                                     for layer, datatype in base_differing))
finish(failures)
