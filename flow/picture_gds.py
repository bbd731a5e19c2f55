# Picture of a merged, routed GDS with its regions marked, drawn by KLayout:
# klayout -zz -r flow/picture_gds.py -rd level=top|port -rd gds=... -rd def_file=... -rd image=...
# (-rd region_def=... for the partition's placed DEF, which still holds the framer region)
import re
import sys

import pya

# Overlay layers. The cells are drawn as a density map, because at a few
# microns a pixel every row of cells, fill included, covers its pixels.
DENSITY = [(1010 + level, 0) for level in range(5)]
REGION = (1001, 0)
MACRO = (1002, 0)
CHANNEL = (1003, 0)
BUS = (1004, 0)
PIN = (1005, 0)
LABEL = (1006, 0)

shades = [0xeef1f4, 0xdce2e8, 0xc8d0d9, 0xb2bdc9, 0x9aa8b7]
palette = [(key, f"cell density {level}", shade, shade, 0) for level, (key, shade) in enumerate(zip(DENSITY, shades))]
palette += [
    (CHANNEL, "channels", 0x3a9a4a, 0x3a9a4a, 0),
    (REGION, "regions", 0x1f5fa8, 0x1f5fa8, 0),
    (BUS, "bus stages", 0xc8302c, 0xc8302c, 9),
    (MACRO, "SRAMs", 0xe39a2d, 0x8a5a10, 0),
    (PIN, "pins", 0x7a2c9a, 0x7a2c9a, 0),
    (LABEL, "labels", 0x101010, 0x101010, 1),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_components(path, prefixes):
    """Placed origins of the components whose names start with each prefix."""
    found = {prefix: [] for prefix in prefixes}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as channel:
        for line in channel:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            for prefix in prefixes:
                if name.startswith(prefix):
                    found[prefix].append((int(match.group(2)), int(match.group(3))))
    for prefix, points in found.items():
        if not points:
            fail(f"{path}: no placed component named {prefix}*")
    return found


def read_region(path, name):
    """The first box of a placement region in the DEF's REGIONS section."""
    text = open(path).read()
    match = re.search(r"^REGIONS \d+ ;.*?-\s+" + re.escape(name) + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      text, re.M | re.S)
    if not match:
        fail(f"{path}: no region {name}")
    return pya.Box(*(int(value) for value in match.groups()))


def read_pins(path):
    """Signal pin names and placed points from the DEF's PINS section."""
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS section")
    pins = []
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?;", section.group(1), re.S):
        body = match.group(0)
        if "USE SIGNAL" not in body:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if placed:
            pins.append((match.group(1), int(placed.group(1)), int(placed.group(2))))
    if not pins:
        fail(f"{path}: no placed signal pins")
    return pins


def core_box(points, margin):
    """Box around the middle 96% of the points on each axis, so that a few
    cells that the placer pulled far away do not stretch it."""
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    low, high = int(0.02 * (len(xs) - 1)), int(0.98 * (len(xs) - 1))
    return pya.Box(xs[low] - margin, ys[low] - margin, xs[high] + margin, ys[high] + margin)


def label(cell, layer, text, x, y, size):
    shape = pya.Text(text, pya.Trans(pya.Trans.R0, x, y))
    shape.size = size
    shape.halign = pya.Text.HAlignCenter
    shape.valign = pya.Text.VAlignCenter
    cell.shapes(layer).insert(shape)


def outline(cell, layer, box, width):
    corners = [pya.Point(box.left, box.bottom), pya.Point(box.left, box.top), pya.Point(box.right, box.top),
               pya.Point(box.right, box.bottom), pya.Point(box.left, box.bottom)]
    cell.shapes(layer).insert(pya.Path(corners, width))


def is_logic(cell):
    return cell.name.startswith("sg13g2_") and not cell.name.startswith(("sg13g2_fill", "sg13g2_decap"))


def logic_cells(cell):
    """Boxes of every logic cell placed directly in a cell."""
    return [inst.bbox() for inst in cell.each_inst() if is_logic(inst.cell)]


def draw_density(cell, boxes, layers, tile):
    """Logic cell area over each tile's area, in five shades. Each cell is
    shared among the tiles that it overlaps."""
    area = {}
    for box in boxes:
        for column in range(box.left // tile, (box.right - 1) // tile + 1):
            for row in range(box.bottom // tile, (box.top - 1) // tile + 1):
                piece = box & pya.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
                area[(column, row)] = area.get((column, row), 0) + piece.area()
    regions = [pya.Region() for _ in layers]
    for (column, row), size in area.items():
        level = min(len(layers) - 1, int(len(layers) * size / tile ** 2))
        regions[level].insert(pya.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    for layer, region in zip(layers, regions):
        cell.shapes(layer).insert(region.merged())


def instances(cell, name_start):
    return [inst for inst in cell.each_inst() if inst.cell.name.startswith(name_start)]


view = pya.LayoutView()
view.load_layout(gds, True)
cellview = view.cellview(0)
layout = cellview.layout()
top = layout.top_cell()
if top is None:
    fail(f"{gds}: no single top cell")
layers = {key: layout.layer(*key) for key in [REGION, MACRO, CHANNEL, BUS, PIN, LABEL] + DENSITY}
density_layers = [layers[key] for key in DENSITY]
um = int(round(1 / layout.dbu))
die = top.bbox()
text_size = max(die.width(), die.height()) // 60

if level == "top":
    # Partitions, their SRAMs and the band's
    ports = sorted(instances(top, "ohp_port"), key=lambda inst: inst.bbox().left)
    if len(ports) != 4:
        fail(f"{gds}: {len(ports)} ohp_port instances, not 4")
    placed = logic_cells(top)
    partition_cells = logic_cells(ports[0].cell)
    for inst in ports:
        placed += [box.transformed(inst.trans) for box in partition_cells]
    draw_density(top, placed, density_layers, 16 * um)
    for index, inst in enumerate(ports):
        box = inst.bbox()
        outline(top, layers[REGION], box, 6 * um)
        supply = "VDD_SW" if index >= 2 else "VDD"
        label(top, layers[LABEL], f"port {index} ({supply})", box.center().x, box.center().y, text_size)
    srams = []
    for inst in top.each_inst():
        if inst.cell.name == "ohp_port":
            for sub in inst.cell.each_inst():
                if sub.cell.name.startswith("RM_IHPSG13"):
                    srams.append(sub.bbox().transformed(inst.cplx_trans))
        elif inst.cell.name.startswith("RM_IHPSG13"):
            srams.append(inst.bbox())
    if len(srams) != 10:
        fail(f"{gds}: {len(srams)} SRAMs, not 10")
    for box in srams:
        top.shapes(layers[MACRO]).insert(box)
    for box in srams:
        if box.bottom > ports[0].bbox().top:
            label(top, layers[LABEL], "band SRAM", box.center().x, box.center().y, text_size * 3 // 4)

    # Channels between neighbouring partitions
    for left, right in zip(ports, ports[1:]):
        top.shapes(layers[CHANNEL]).insert(pya.Box(left.bbox().right, left.bbox().bottom,
                                                   right.bbox().left, left.bbox().top))
    middle = (ports[0].bbox().right + ports[1].bbox().left) // 2
    label(top, layers[LABEL], "channel", middle, ports[0].bbox().top + text_size * 3 // 5, text_size * 3 // 4)

    # The bus pipeline's three stages, from the placed registers, each
    # labelled on the side that faces the middle of the die
    stages = read_components(def_file, ["u_bus_pipe.stage_west", "u_bus_pipe.stage_middle", "u_bus_pipe.stage_east"])
    names = {"west": "bus 1", "middle": "bus 2", "east": "bus 3"}
    for prefix, points in stages.items():
        box = core_box(points, 5 * um)
        top.shapes(layers[BUS]).insert(box)
        text = names[prefix.rsplit("_", 1)[1]]
        offset = box.width() // 2 + len(text) * text_size * 3 // 10 + text_size // 2
        if box.center().x > die.center().x + die.width() // 4:
            offset = -offset
        label(top, layers[LABEL], text, box.center().x + offset, box.center().y, text_size * 3 // 4)

elif level == "port":
    draw_density(top, logic_cells(top), density_layers, 8 * um)
    srams = instances(top, "RM_IHPSG13")
    if len(srams) != 2:
        fail(f"{gds}: {len(srams)} SRAMs, not 2")
    for inst in srams:
        box = inst.bbox()
        top.shapes(layers[MACRO]).insert(box)
        kind = "section DCC" if "256x16" in inst.cell.name else "line DCC"
        label(top, layers[LABEL], kind, box.center().x, box.center().y, text_size * 3 // 4)

    # The framer's placement region, with its registers and logic
    # The region is removed before the clock tree, so it comes from the
    # placed DEF
    framer = read_region(globals().get("region_def", def_file), "framer")
    outline(top, layers[REGION], framer, 4 * um)
    label(top, layers[LABEL], "framer region", framer.center().x, framer.top + text_size, text_size)

    # Signal pins, marked where they sit on the edge, with the side's groups
    sides = {"north": [], "south": [], "west": [], "east": []}
    for name, x, y in read_pins(def_file):
        distances = {"south": y - die.bottom, "north": die.top - y, "west": x - die.left, "east": die.right - x}
        side = min(distances, key=distances.get)
        sides[side].append(name)
        mark = 8 * um
        top.shapes(layers[PIN]).insert(pya.Box(x - mark, y - mark, x + mark, y + mark))
    groups = {side: sorted({re.sub(r"\[.*|\d+$", "", name).split("_")[0] for name in names})
              for side, names in sides.items() if names}
    for side, names in groups.items():
        text = f"{side}: {len(sides[side])} pins ({', '.join(names)})"
        if side == "south":
            label(top, layers[LABEL], text, die.center().x, die.bottom + 2 * text_size, text_size * 3 // 4)
        elif side == "north":
            below = min(inst.bbox().bottom for inst in srams)
            label(top, layers[LABEL], text, die.center().x, below - text_size, text_size * 3 // 4)
        else:
            fail(f"{gds}: pins on the {side} edge, which the picture does not place a label for")
else:
    fail(f"level must be top or port, not {level}")

# Layers shown, in drawing order, with a fixed palette
view.clear_layers()
for key, name, fill, frame, pattern in palette:
    node = pya.LayerPropertiesNode()
    node.source = f"{key[0]}/{key[1]}@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 2 if key in (REGION, BUS) else 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "10")
view.max_hier()
frame = die.to_dtype(layout.dbu).enlarged(pya.DVector(5, 5))
view.zoom_box(frame)
view.save_image_with_options(image, int(width), int(height), 0, 3, 0, frame, False)
print(f"{image}: {level} picture of {gds}, {width} x {height}")
