import os

import pya

TEXT_SIZE = 4.0
LEGEND_GAP = 8.0
LEGEND_WIDTH = 80.0
SWATCH = (8.0, 5.0)

# DRAWING STYLES
# Each entry: kinds, legend text, fill, frame, dither pattern, frame width.
# Entries are listed from the bottom of the stack to the top.
FLOORPLAN_STYLES = [
    (("die",), None, "#ffffff", "#000000", 1, 2),
    (("partition",), "Partition", "#dbe7f5", "#3d6aa8", 0, 2),
    (("macro",), "SRAM macro", "#6f8fbf", "#22406e", 0, 1),
    (("cell",), "Top standard cell", "#202020", "#202020", 0, 1),
    (("halo", "blockage"), "Sensor keep-out", "#f08000", "#e06000", 6, 2),
    (("sensor",), "Sensor", "#d62020", "#800000", 0, 2),
    (("spare",), "Spare cell", "#00a040", "#00a040", 0, 1),
    (("island",), "Spare cell island", "#ffffff", "#00a040", 1, 3),
]

# The partition outlines are drawn again above the wires, which hide them.
ROUTING_STYLES = [
    (("die",), None, "#ffffff", "#000000", 1, 2),
    (("partition",), None, "#e8eef7", "#e8eef7", 0, 1),
    (("supply",), "{layer} supply strap", "#d8d8d8", "#d8d8d8", 0, 1),
    (("wire",), "{layer} signal wire", "#b0106a", "#b0106a", 0, 1),
    (("partition",), "Partition", "#ffffff", "#1f4f99", 1, 3),
    (("sensor",), "Sensor", "#ffffff", "#e01010", 1, 3),
]

shapes = {}
layers_seen = set()
with open(os.environ["PICTURE_SHAPES"]) as listing:
    for line in listing:
        kind, name, *corners = line.split()
        shapes.setdefault(kind, []).append((name, pya.DBox(*(float(value) for value in corners))))
        if kind in ("wire", "supply"):
            layers_seen.add(name)
routing_layers = "/".join(sorted(layers_seen)) or "Routing"
styled = {kind for styles in (FLOORPLAN_STYLES, ROUTING_STYLES) for entry in styles for kind in entry[0]}
if set(shapes) - styled:
    raise RuntimeError("No style for shapes of kind " + " ".join(sorted(set(shapes) - styled)))
die = shapes["die"][0][1]


def draw(png, styles, labelled):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(TEXT_SIZE))

    # SHAPES AND LEGEND
    legend_x = die.right + LEGEND_GAP
    legend_y = die.top - SWATCH[1]
    text_layer = layout.layer(100, 0)
    for number, (kinds, legend, fill, frame, dither, width) in enumerate(styles):
        layer = layout.layer(number + 1, 0)
        for kind in kinds:
            for name, box in shapes.get(kind, []):
                top.shapes(layer).insert(box)
                if kind in labelled:
                    label = pya.DText(name, pya.DTrans(pya.DVector(box.right - 2.0, box.center().y)))
                    label.size = TEXT_SIZE
                    label.halign = pya.HAlign.HAlignRight
                    label.valign = pya.VAlign.VAlignCenter
                    top.shapes(text_layer).insert(label)
        if legend is None:
            continue
        swatch = pya.DBox(legend_x, legend_y, legend_x + SWATCH[0], legend_y + SWATCH[1])
        top.shapes(layer).insert(swatch)
        text = pya.DText(legend.format(layer=routing_layers), pya.DTrans(pya.DVector(swatch.right + 3.0, swatch.center().y)))
        text.size = TEXT_SIZE
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
        legend_y -= 2.0 * SWATCH[1]

    size = pya.DText("Die %.1f x %.1f um" % (die.width(), die.height()), pya.DTrans(pya.DVector(legend_x, legend_y - SWATCH[1])))
    size.size = TEXT_SIZE
    size.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(size)

    view.show_layout(layout, False)
    view.clear_layers()

    for number, (kinds, legend, fill, frame, dither, width) in enumerate(styles):
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@1" % (number + 1)
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    text_properties = pya.LayerPropertiesNode()
    text_properties.source = "100/0@1"
    text_properties.frame_color = 0x000000
    text_properties.width = 0
    view.insert_layer(view.end_layers(), text_properties)

    view.max_hier()
    margin = 3.0
    area = pya.DBox(die.left - margin, die.bottom - margin, die.right + LEGEND_GAP + LEGEND_WIDTH, die.top + margin)
    view.zoom_box(area)
    width = int(os.environ.get("PICTURE_WIDTH", "1000"))
    height = int(round(width * area.height() / area.width()))
    view.save_image(png, width, height)


# Labels go at the east end of each partition, clear of its macros.
draw(os.environ["PICTURE_FLOORPLAN_PNG"], FLOORPLAN_STYLES, ("partition",))
draw(os.environ["PICTURE_ROUTING_PNG"], ROUTING_STYLES, ())
