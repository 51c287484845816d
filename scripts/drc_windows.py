# Our own DRC of the change's windows: revision 2 against revision 3, by new markers.
# Run as: klayout -zz -r scripts/drc_windows.py -rd before=GDS -rd after=GDS -rd windows=FILE -rd out=DIR
#   [-rd top=lmu_top] [-rd threads=4] [-rd klayout=klayout] [-rd defect=m2]

import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

import pya

settings = {"top": "lmu_top", "threads": "4", "klayout": "klayout", "defect": ""}
for name in ("before", "after", "windows", "out", "top", "threads", "klayout", "defect"):
    if name in globals():
        settings[name] = str(globals()[name])

lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish(failures):
    if failures:
        say(f"FAIL drc-windows: {'; '.join(failures)}")
    else:
        say("PASS drc-windows: no new marker in the windows")
    if settings.get("out"):
        os.makedirs(settings["out"], exist_ok=True)
        with open(os.path.join(settings["out"], "drc_windows.txt"), "w", encoding="utf-8") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


start = time.time()
missing = [name for name in ("before", "after", "windows", "out") if name not in settings]
if missing:
    say(f"drc-windows: missing parameter {', '.join(missing)}")
    finish(["parameters missing"])
if settings["defect"] not in ("", "m2"):
    say(f"drc-windows: unknown defect {settings['defect']}")
    finish(["parameters wrong"])
# The deck takes relative paths from the layout's folder
output_folder = os.path.abspath(settings["out"])
os.makedirs(output_folder, exist_ok=True)

# Windows
# One window a line, x1 y1 x2 y2 in microns. Blank lines and lines starting
# with # are skipped; anything else that does not parse stops the check.
windows = []
number = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
window_pattern = re.compile(rf"\s*({number})\s+({number})\s+({number})\s+({number})\s*")
try:
    with open(settings["windows"], encoding="utf-8") as window_file:
        for line_number, line in enumerate(window_file, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = window_pattern.fullmatch(line.rstrip("\n"))
            if not match:
                say(f"drc-windows: {settings['windows']} line {line_number} is not x1 y1 x2 y2: {line.strip()}")
                finish(["windows file unreadable"])
            left, bottom, right, top = (float(value) for value in match.groups())
            if right <= left or top <= bottom:
                say(f"drc-windows: {settings['windows']} line {line_number} is an empty window: {line.strip()}")
                finish(["windows file unreadable"])
            windows.append(pya.DBox(left, bottom, right, top))
except OSError as error:
    say(f"drc-windows: cannot read the windows file: {error}")
    finish(["windows file missing"])
if not windows:
    say(f"drc-windows: no window in {settings['windows']}")
    finish(["no windows"])

window_region = pya.Region()
for window in windows:
    window_region.insert(pya.Box.from_dbox(window * (1 / 0.00025)))
window_region.merge()
window_area = window_region.area() * 0.00025 * 0.00025

say(f"DRC of the change's windows in {settings['top']}")
say(f"before {settings['before']}")
say(f"after  {settings['after']}")
say(f"windows {settings['windows']}: {len(windows)}, {window_area:.1f} um2 in all")
say(f"deck {os.path.join('$FLOW_HOME', 'platforms', 'asap7', 'drc', 'asap7.lydrc')} in flat mode, "
    f"up to {settings['threads']} runs at once")


# Chunks
# Flat mode runs on one core, so the windows are shared out among as many
# chunks a side as there are threads, and the runs go that many at once.
# Windows that touch stay in one chunk, so that no wire is cut where two
# of them meet.
group_of = list(range(len(windows)))


def group_root(index):
    while group_of[index] != index:
        index = group_of[index]
    return index


for first_index, first_window in enumerate(windows):
    for second_index in range(first_index):
        if first_window.touches(windows[second_index]):
            group_of[group_root(first_index)] = group_root(second_index)
groups = {}
for index in range(len(windows)):
    groups.setdefault(group_root(index), []).append(index)
chunks = [[] for _ in range(min(int(settings["threads"]), len(groups)))]
chunk_areas = [0.0] * len(chunks)
for members in sorted(groups.values(), key=lambda members: -sum(windows[index].area() for index in members)):
    lightest = chunk_areas.index(min(chunk_areas))
    chunks[lightest].extend(members)
    chunk_areas[lightest] += sum(windows[index].area() for index in members)
say(f"{len(groups)} groups of touching windows in {len(chunks)} chunks a side")


# Clips
# Each chunk's windows are clipped out with their hierarchy, and one top
# cell holds them at their places, so markers keep the full layout's
# coordinates.
def clip(side):
    layout = pya.Layout()
    try:
        layout.read(settings[side])
    except RuntimeError as error:
        say(f"drc-windows: cannot read {side} {settings[side]}: {error}")
        return None
    top_cell = layout.cell(settings["top"])
    if top_cell is None:
        say(f"drc-windows: {side} {settings[side]} has no cell {settings['top']}")
        return None
    if abs(layout.dbu - 0.00025) > 1e-9:
        say(f"drc-windows: {side} {settings[side]} has a database unit of {layout.dbu} um, not 0.00025")
        return None

    boxes = [pya.Box.from_dbox(window * (1 / layout.dbu)) for window in windows]
    outline = top_cell.bbox()
    outside = [index + 1 for index, box in enumerate(boxes) if not box.overlaps(outline)]
    if outside:
        say(f"drc-windows: {side} windows {', '.join(map(str, outside))} lie outside {settings['top']} {top_cell.dbbox()}")
        return None

    # Layers go across by index, so each clip gets the same table
    clipped_chunks = []
    empty = []
    for members in chunks:
        clipped = pya.Layout()
        clipped.dbu = layout.dbu
        for layer_index in layout.layer_indexes():
            clipped.insert_layer_at(layer_index, layout.get_info(layer_index))
        clip_top = clipped.create_cell(f"{settings['top']}_windows")
        cell_indexes = layout.multi_clip_into(top_cell.cell_index(), clipped, [boxes[index] for index in members])
        for index, cell_index in zip(members, cell_indexes):
            if clipped.cell(cell_index).is_empty():
                empty.append(index + 1)
            clip_top.insert(pya.CellInstArray(cell_index, pya.Trans()))
        clipped_chunks.append((clipped, clip_top))
    if empty:
        say(f"drc-windows: {side} windows {', '.join(map(str, sorted(empty)))} hold no shape")
        return None
    return clipped_chunks


failures = []
clips = {}
for side in ("before", "after"):
    clips[side] = clip(side)
    if clips[side] is None:
        failures.append(f"{side} not clipped")
if failures:
    finish(failures)
say(f"clipped both in {time.time() - start:.0f} s")

# Planted defect
# For the check's own test: one M2 rectangle, 40 nm by 200 nm, goes 9 nm
# above an M2 wire of the first window, where nothing else lies within 30 nm.
# Its long edges are kept over 36 nm because the deck's M2.S.1 drops markers
# that touch a short edge.
defect_box = None
if settings["defect"] == "m2":
    clipped, clip_top = next(clips["after"][number] for number, members in enumerate(chunks) if 0 in members)
    m2_layer = clipped.find_layer(20, 0)
    m2 = pya.Region() if m2_layer is None else pya.Region(clip_top.begin_shapes_rec(m2_layer))
    m2.merge()
    first = pya.Box.from_dbox(windows[0] * (1 / clipped.dbu))
    gap, height, length, clearance = (round(size / clipped.dbu) for size in (0.009, 0.040, 0.200, 0.030))
    inside = first.enlarged(-clearance, -clearance)
    for polygon in m2.each():
        wire = polygon.bbox()
        if wire.width() < length + 2 * clearance or not inside.overlaps(wire):
            continue
        middle = wire.center().x
        candidate = pya.Box(middle - length // 2, wire.top + gap, middle + length // 2, wire.top + gap + height)
        if not inside.contains(candidate.p1) or not inside.contains(candidate.p2):
            continue
        if m2.interacting(pya.Region(candidate.enlarged(clearance, clearance))).count() == 1:
            defect_box = candidate
            break
    if defect_box is None:
        say("drc-windows: no room for the planted M2 rectangle in the first window")
        finish(["defect not planted"])
    if m2_layer is None:
        m2_layer = clipped.layer(20, 0)
    clip_top.shapes(m2_layer).insert(defect_box)
    say(f"defect: M2 rectangle {defect_box.to_dtype(clipped.dbu)} planted in the after clip, 9 nm from a wire")

jobs = [(side, number) for number in range(len(chunks)) for side in ("before", "after")]
clip_files = {}
for side, number in jobs:
    clip_files[(side, number)] = os.path.join(output_folder, f"{side}_clip{number + 1}.gds")
    clips[side][number][0].write(clip_files[(side, number)])
clips.clear()

# Deck
# As it lies, the deck runs in deep mode, where its latch-up rule sizes
# every cell's active area by 30 um across the hierarchy. That took over 40
# minutes on three 20 um windows of the slice without finishing, so the
# deck runs from a copy with deep changed to flat, in a temporary folder
# that is removed afterwards. Nothing else in it changes.
deck = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "drc", "asap7.lydrc")
try:
    with open(deck, encoding="utf-8") as deck_file:
        deck_text = deck_file.read()
except OSError as error:
    say(f"drc-windows: cannot read the deck: {error}")
    finish(["deck missing"])
mode_lines = re.findall(r"^deep$", deck_text, re.MULTILINE)
if len(mode_lines) != 1:
    say(f"drc-windows: the deck has {len(mode_lines)} lines that set deep mode, expected one")
    finish(["deck changed"])
deck_folder = tempfile.mkdtemp(prefix="drc_windows_")
deck_copy = os.path.join(deck_folder, "asap7.lydrc")
with open(deck_copy, "w", encoding="utf-8") as deck_file:
    deck_file.write(re.sub(r"^deep$", "flat", deck_text, flags=re.MULTILINE))


# DRC of every clip, as many at once as there are threads
def report_of(side, number):
    return os.path.join(output_folder, f"{side}{number + 1}.lyrdb")


statuses = {}
running = {}
waiting = list(jobs)
try:
    while waiting or running:
        while waiting and len(running) < int(settings["threads"]):
            side, number = waiting.pop(0)
            if os.path.exists(report_of(side, number)):
                os.remove(report_of(side, number))
            log = open(os.path.join(output_folder, f"{side}{number + 1}_drc.log"), "w", encoding="utf-8")
            process = subprocess.Popen([settings["klayout"], "-b", "-r", deck_copy,
                                        "-rd", f"in_gds={clip_files[(side, number)]}",
                                        "-rd", f"report_file={report_of(side, number)}"],
                                       stdout=log, stderr=subprocess.STDOUT)
            running[(side, number)] = (process, log, time.time())
        time.sleep(1)
        for job, (process, log, job_start) in list(running.items()):
            if process.poll() is not None:
                log.close()
                statuses[job] = process.returncode
                say(f"DRC of {job[0]} chunk {job[1] + 1} (windows {', '.join(str(index + 1) for index in chunks[job[1]])}): "
                    f"exit {process.returncode}, {time.time() - job_start:.0f} s")
                del running[job]
finally:
    shutil.rmtree(deck_folder)
failures = [f"DRC of {side} chunk {number + 1} exited {status}" for (side, number), status in sorted(statuses.items())
            if status]


# Markers
# Items in subcells are placed at every placement of their cell in the
# clip, so a marker is always compared by its box in the top.
def read_markers(side, number, markers):
    path = report_of(side, number)
    database = pya.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        say(f"drc-windows: cannot read the report {path}: {error}")
        return False
    if database.top_cell_name != f"{settings['top']}_windows":
        say(f"drc-windows: the report {path} is for {database.top_cell_name or 'no cell'}")
        return False
    rule_count = sum(1 for _ in database.each_category())
    if rule_count == 0:
        say(f"drc-windows: the report {path} has no rule")
        return False

    # Every placement of each cell in the clip, by name. The report keeps
    # only one sample placement of a cell, which differs between the two
    # clips, so it cannot place the markers.
    layout = pya.Layout()
    layout.read(clip_files[(side, number)])
    top = layout.cell(f"{settings['top']}_windows")
    placements = {top.name: [pya.DCplxTrans()]}
    for cell_index in layout.each_cell_top_down():
        cell = layout.cell(cell_index)
        for parent in placements.get(cell.name, []):
            for instance in cell.each_inst():
                for member in instance.cell_inst.each_cplx_trans():
                    placements.setdefault(instance.cell.name, []).append(parent * member.to_itrans(layout.dbu))

    for category in database.each_category():
        markers.setdefault(category.name(), [])
        labels.setdefault(category.name(), rule_label(category.name(), category.description))
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = pya.DBox()
        for value in item.each_value():
            for kind in ("box", "polygon", "edge", "edge_pair", "path"):
                if getattr(value, f"is_{kind}")():
                    box += getattr(value, kind)().bbox()
                    break
            else:
                say(f"drc-windows: the report {path} has an item of rule {rule} that is not a shape: {value}")
                return False
        cell = database.cell_by_id(item.cell_id())
        name = cell.layout_name() or cell.name()
        if name not in placements:
            say(f"drc-windows: the report {path} has markers in cell {name}, which the clip does not place")
            return False
        for transformation in placements[name]:
            markers[rule].append(transformation * box)
    return True


# Rule names as shown
# The deck names M1.S.2 "  ", and a few rules get their name and description
# run together, so such names are shown by the rule at the head of the text.
def rule_label(name, description):
    text = name.strip() or description
    text = text.split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text or "unnamed"


labels = {}
marker_sets = {"before": {}, "after": {}}
for side, number in jobs:
    if statuses.get((side, number)) == 0 and not read_markers(side, number, marker_sets[side]):
        failures.append(f"{side} chunk {number + 1} report unreadable")
if failures:
    finish(failures)
for side in ("before", "after"):
    say(f"{side}: {sum(len(boxes) for boxes in marker_sets[side].values())} markers in {len(marker_sets[side])} rules")

# Matching by rule and box within 1 nm
tolerance = 0.001 + 1e-9
bucket = 0.002


def bucket_of(box):
    return (math.floor(box.left / bucket), math.floor(box.bottom / bucket))


def close(first, second):
    return (abs(first.left - second.left) <= tolerance and abs(first.bottom - second.bottom) <= tolerance
            and abs(first.right - second.right) <= tolerance and abs(first.top - second.top) <= tolerance)


new_markers = {}
for rule, boxes in marker_sets["after"].items():
    buckets = {}
    for box in marker_sets["before"].get(rule, []):
        buckets.setdefault(bucket_of(box), []).append(box)
    for box in boxes:
        column, row = bucket_of(box)
        found = False
        for key in ((column + x, row + y) for x in (-1, 0, 1) for y in (-1, 0, 1)):
            candidates = buckets.get(key, [])
            for index, candidate in enumerate(candidates):
                if close(box, candidate):
                    del candidates[index]
                    found = True
                    break
            if found:
                break
        if not found:
            new_markers.setdefault(rule, []).append(box)

rules = sorted(set(marker_sets["before"]) | set(marker_sets["after"]), key=lambda rule: labels[rule])
say("")
say(f"{'before':>8} {'after':>8} {'new':>6}  rule")
quiet = 0
for rule in rules:
    before_count = len(marker_sets["before"].get(rule, []))
    after_count = len(marker_sets["after"].get(rule, []))
    new_count = len(new_markers.get(rule, []))
    if before_count or after_count:
        say(f"{before_count:>8} {after_count:>8} {new_count:>6}  {labels[rule]}")
    else:
        quiet += 1
say(f"{quiet} other rules have no marker in either clip")
say("")

new_total = sum(len(boxes) for boxes in new_markers.values())
shown = 0
for rule in sorted(new_markers, key=lambda rule: labels[rule]):
    for box in new_markers[rule]:
        if shown < 20:
            say(f"new {labels[rule]} at {box}")
        shown += 1
if shown > 20:
    say(f"and {shown - 20} more new markers")
if defect_box is not None:
    planted = defect_box.to_dtype(0.00025).enlarged(tolerance, tolerance)
    found_by = sorted({labels[rule] for rule, boxes in new_markers.items() for box in boxes if box.overlaps(planted)})
    say(f"defect found by {', '.join(found_by)}" if found_by else "defect not found by any rule")
say(f"time {time.time() - start:.0f} s")
if new_total:
    failures.append(f"{new_total} new marker{'s' if new_total > 1 else ''} ("
                    + ", ".join(f"{labels[rule]} {len(new_markers[rule])}"
                                for rule in sorted(new_markers, key=lambda rule: labels[rule])) + ")")
finish(failures)
