# Copy of a GDS with one logic cell of the top moved by one site, to which the
# mask list must answer with base layers.
# Run as: klayout -zz -r scripts/mask_list_moved.py -rd input=GDS -rd out=GDS [-rd top=lmu_top]

import os
import re
import sys

import pya

top_name = globals().get("top", "lmu_top")
site_width = 0.054


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given as a number.
def stop(message):
    print(f"mask_list_moved: {message}")
    sys.exit(1)


# input is a builtin until -rd sets it
source = globals().get("input")
if not isinstance(source, str) or not isinstance(globals().get("out"), str):
    stop("give -rd input=GDS -rd out=GDS")

layout = pya.Layout()
layout.read(source)
top_cell = layout.cell(top_name)
if top_cell is None:
    stop(f"no cell {top_name} in {source}")

# Lowest, leftmost logic cell
physical_only = re.compile(r"(FILLER|DECAP|TAPCELL|VIA_|fakeram|lmu_slice)")
candidates = [instance for instance in top_cell.each_inst()
              if instance.cell.name.endswith(("_R", "_L", "_SL")) and not physical_only.match(instance.cell.name)]
if not candidates:
    stop(f"no logic cell in {top_name}")
chosen = min(candidates, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
before = chosen.dbbox()
chosen.transform(pya.Trans(round(site_width / layout.dbu), 0))

os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)  # noqa: F821
layout.write(out)  # noqa: F821
print(f"mask_list_moved: {chosen.cell.name} at {before} moved by {site_width} um to {chosen.dbbox()}, wrote {out}")  # noqa: F821
