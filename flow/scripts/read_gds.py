# ==============================================================================
# read_gds.py
# Read-back of the hand-off GDS in KLayout
# ==============================================================================

import os
import sys

import klayout.db as db

gds_file = os.environ["VIEW_GDS"]
design = os.environ.get("VIEW_DESIGN", "skylark_dmc")
failures = []

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    print(f"FAIL gds: {gds_file} cannot be read: {error}")
    sys.exit(1)

# Top cell
top_names = [cell.name for cell in layout.top_cells()]
top = layout.cell(design)
if top is None or design not in top_names:
    print(f"FAIL gds: no top cell {design}, top cells {top_names[:5]}")
    sys.exit(1)
box = top.dbbox()
if top.is_empty() or box.width() == 0 or box.height() == 0:
    failures.append(f"top cell {design} is empty")
print(f"gds: top cell {design}, {box.width():.3f} by {box.height():.3f} um")

# Layers of the ASAP7 stream map, drawn somewhere below the top cell
drawn = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
    "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0),
    "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0),
    "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0),
}
missing = []
for name, (layer, datatype) in drawn.items():
    index = layout.find_layer(layer, datatype)
    if index is None or top.begin_shapes_rec(index).at_end():
        missing.append(name)
if missing:
    failures.append("layers without shapes: " + " ".join(missing))
else:
    print("gds: M1 to M9 and V1 to V8 drawn")

# Pin shapes of the block's ports on M4, M5 and M9
pins = 0
for layer in (40, 50, 90):
    index = layout.find_layer(layer, 251)
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            pins += 1
            iterator.next()
print(f"gds: {pins} pin shapes on M4, M5 and M9")
if pins == 0:
    failures.append("no pin shapes")

# Fill and macro cells among the top cell's instances
filler = 0
macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("FILLER"):
        filler += instance.size()
    elif instance.cell.name.startswith("fake"):
        macros += instance.size()
print(f"gds: {filler} filler cells, {macros} macros")
if filler == 0:
    failures.append("no filler cells")
if macros != 10:
    failures.append(f"{macros} macro instances, not 10")

for failure in failures:
    print(f"FAIL gds: {failure}")
sys.exit(1 if failures else 0)
