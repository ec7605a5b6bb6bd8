"""Every n-well of a GDS must reach a tap cell.

Usage: klayout -b -r scripts/check_wells.py -rd gds=FILE [-rd top=CELL] [-rd drop_taps=1]

drop_taps=1 removes every tap cell first, which must fail.
"""

import sys

import pya

WELL = (1, 0)
TAP_PREFIX = "TAPCELL"


def give_up(text):
    print(f"check_wells: FAIL ({text})")
    sys.exit(1)


options = globals()
gds = options.get("gds")
if not gds:
    give_up("no gds given")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    give_up(f"cannot read {gds}: {error}")

top = layout.cell(options["top"]) if options.get("top") else layout.top_cell()
if top is None:
    give_up("no top cell")

well_layer = layout.find_layer(*WELL)
if well_layer is None:
    give_up(f"no well layer {WELL[0]}/{WELL[1]}")

taps = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(TAP_PREFIX)]
if not taps:
    give_up("no tap cell in the layout")

# TAPS
# The boxes of every tap instance, in the top cell's coordinates.
tap_boxes = pya.Region()
if options.get("drop_taps") != "1":
    for tap in taps:
        box = layout.cell(tap).bbox()
        iterator = pya.RecursiveInstanceIterator(layout, top)
        iterator.targets = [tap]
        while not iterator.at_end():
            tap_boxes.insert((iterator.trans() * iterator.inst_trans()) * box)
            iterator.next()

# WELLS
wells = pya.Region(top.begin_shapes_rec(well_layer))
wells.merge()
untied = wells.not_interacting(tap_boxes)

count = wells.count()
missing = untied.count()
print(f"{gds}: {count} n-wells, {len(taps)} tap cells, {tap_boxes.count()} tap instances")
for polygon in list(untied.each())[:5]:
    center = polygon.bbox().center()
    print(f"untied n-well at {center.x * layout.dbu:.3f} {center.y * layout.dbu:.3f} um")
status = "PASS" if count and not missing else "FAIL"
print(f"n-wells without a tap {missing}  limit 0  {'pass' if not missing else 'FAIL'}")
print(f"check_wells {top.name}: {status}")
sys.exit(0 if status == "PASS" else 1)
