"""Picture of an ECO's patch: its nets' wires over the cells around them.

Usage: python3 eco/patch_image.py ECO.def TOUCHED.txt SPARES.txt OUT.png LEF...

Reads the ECO top's final DEF, the touched nets and the spare cells that the
ECO used (eco_touched.txt and eco_spares.txt of its build folder), and the
LEFs for the cells' sizes. It draws, over the touched nets' area with a
margin of 3 um, every cell's outline in grey, the used spares filled, and
the touched nets' wires and vias in one colour per layer, and writes a PNG
through KLayout's layout view (the klayout Python module). A DEF without the
named nets or a cell without a size in the LEFs stops it.
"""

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

LAYER_COLOURS = {"M1": 0x808080, "M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c,
                 "M5": 0x9467bd, "M6": 0xff7f0e, "M7": 0x8c564b}
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}


def fail(message):
    sys.exit(f"patch_image: {message}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 6:
        fail("usage: patch_image.py ECO.def TOUCHED.txt SPARES.txt OUT.png LEF...")
    def_path, touched_path, spares_path, out = sys.argv[1:5]
    sizes = lef_sizes(sys.argv[5:])
    touched = {line.strip() for line in open(touched_path) if line.strip()}
    spares = {line.strip() for line in open(spares_path) if line.strip()}

    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"cell {master} has no size in the LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        cells.append((name, x, y, int(x + width * units), int(y + height * units)))

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = []
    for entry in nets.split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in touched:
            continue
        touched.discard(name)
        if "+ ROUTED" not in entry:
            continue
        body = entry[entry.index("+ ROUTED") + len("+ ROUTED"):].replace(";", " ")
        for chunk in body.split(" NEW "):
            words = chunk.split()
            layer = words[0]
            x = y = None
            points = []
            position = 1
            while position < len(words):
                if words[position] == "(":
                    close = words.index(")", position)
                    values = words[position + 1:close]
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    position = close + 1
                elif words[position] == "RECT":
                    position += 7
                else:
                    if words[position].startswith("VIA"):
                        wires.append(("via", x - 12, y - 12, x + 12, y + 12))
                    position += 1
            width = WIDTHS.get(layer, 18)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                wires.append((layer, min(x1, x2) - width // 2, min(y1, y2) - width // 2,
                              max(x1, x2) + width // 2, max(y1, y2) + width // 2))
    if touched:
        fail(f"{len(touched)} touched nets are not in the DEF, such as {sorted(touched)[0]}")
    if not wires:
        fail("the touched nets have no wires")

    margin = 3 * units
    x1 = min(wire[1] for wire in wires) - margin
    y1 = min(wire[2] for wire in wires) - margin
    x2 = max(wire[3] for wire in wires) + margin
    y2 = max(wire[4] for wire in wires) + margin

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("patch")
    cell_layer = layout.layer(1, 0)
    spare_layer = layout.layer(2, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYER_COLOURS)}
    via_layer = layout.layer(30, 0)
    for name, cx1, cy1, cx2, cy2 in cells:
        if cx2 < x1 or cx1 > x2 or cy2 < y1 or cy1 > y2:
            continue
        top.shapes(spare_layer if name in spares else cell_layer).insert(kdb.Box(cx1, cy1, cx2, cy2))
    for layer, wx1, wy1, wx2, wy2 in wires:
        target = via_layer if layer == "via" else wire_layers[layer]
        top.shapes(target).insert(kdb.Box(wx1, wy1, wx2, wy2))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add(layer_index, colour, dither, frame=None):
        node = klay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    add(cell_layer, 0xe8e8e8, 0, 0xa0a0a0)
    add(spare_layer, 0xffd24d, 0, 0xb08000)
    for name, index in wire_layers.items():
        add(index, LAYER_COLOURS[name], 0)
    add(via_layer, 0x000000, 0)
    view.zoom_box(kdb.DBox(x1 / units, y1 / units, x2 / units, y2 / units))
    width = 2000
    height = int(width * (y2 - y1) / (x2 - x1))
    view.save_image(out, width, height)
    print(f"patch_image: wrote {out}, ({x1 / units:.1f}, {y1 / units:.1f}) to "
          f"({x2 / units:.1f}, {y2 / units:.1f}) um, {len(wires)} wire and via shapes")


main()
