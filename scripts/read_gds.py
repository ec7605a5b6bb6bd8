"""The engine's GDS holds each partition as signed off and an empty sensor cell.

Usage: klayout -b -r scripts/read_gds.py -rd gds=FILE -rd partitions="NAME=GDS ..."
"""

import sys

import pya

TOP = "stripe_recovery"
EMPTY = ["thermal_droop_sensor"]


def give_up(text):
    print(f"read_gds: FAIL ({text})")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"cannot read {path}: {error}")
    return layout


def contents(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances()


options = globals()
layout = read(options.get("gds", ""))
tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    give_up(f"top cells {tops}, expected {TOP}")
print(f"read_gds: top {TOP}, {layout.cells()} cells, {contents(layout, TOP)[0]} shapes of its own")

# PARTITIONS
# Each partition's cell carries exactly the shapes and instances of its own
# signed-off GDS.
failures = 0
for entry in options.get("partitions", "").split():
    name, path = entry.split("=", 1)
    merged = contents(layout, name)
    signed_off = contents(read(path), name)
    same = merged is not None and merged == signed_off
    failures += not same
    print(f"read_gds: {name} {merged} in the engine, {signed_off} signed off: {'same' if same else 'FAIL'}")

# BLACK BOXES
for name in EMPTY:
    found = contents(layout, name)
    empty = found == (0, 0)
    failures += not empty
    print(f"read_gds: {name} {'empty' if empty else f'FAIL, not empty or missing: {found}'}")
for cell in layout.each_cell():
    if cell.name.startswith("fake") and contents(layout, cell.name) == (0, 0):
        print(f"read_gds: {cell.name} empty, as the kit gives the store macros no layout")

if failures:
    give_up(f"{failures} cells differ")
print("read_gds: PASS")
