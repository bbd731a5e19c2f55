# Activ fill in a layout's own top cell, in tiles, and the density of every
# layer that the kit's density rules measure

import math
import re
import sys
import time

import pya

FILL_DATATYPE = 22
SLIT_DATATYPE = 24
GRID = 0.005

# Filled layers: GDS layer, keep-out to the cells and macros (um), and
# passes of rectangles (width, height, gap to other fill), largest first.
# The kit's rules take Activ fill 1 to 5 um wide and 0.42 um apart. The
# metal layers are filled by the router in the database.
FILLED = {
    "Activ": (1, 1.1, [(5.0, 5.0, 0.42), (5.0, 2.0, 0.42), (2.0, 5.0, 0.42), (2.0, 2.0, 0.42), (1.0, 1.0, 0.42)]),
}

# Layers that the kit's density deck measures: drawn layers, and its bounds
# on the whole die and on any 800 um window (step 400 um)
MEASURED = {
    "Activ": ([(1, 0), (1, 20)], (0.35, 0.55), (0.25, 0.65)),
    "GatPoly": ([(5, 0)], (0.15, None), None),
    "Metal1": ([(8, 0)], (0.35, 0.60), (0.25, 0.75)),
    "Metal2": ([(10, 0)], (0.35, 0.60), (0.25, 0.75)),
    "Metal3": ([(30, 0)], (0.35, 0.60), (0.25, 0.75)),
    "Metal4": ([(50, 0)], (0.35, 0.60), (0.25, 0.75)),
    "Metal5": ([(67, 0)], (0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": ([(126, 0)], (0.25, 0.70), None),
    "TopMetal2": ([(134, 0)], (0.25, 0.70), None),
}
WINDOW, STEP = 800.0, 400.0
TILE = 200.0

# Front-end layers: a cell that draws any of them is kept clear of Activ fill
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
             (31, 0), (32, 0), (44, 0), (46, 21)]
TRANS = (26, 0)


def um(value, layout):
    return int(round(value / layout.dbu))


def region_of(layout, cell, layers, box):
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec_overlapping(index, box))
    return region


def outlines(layout, top, pattern):
    """Boxes of the top's instances of matching cells."""
    region = pya.Region()
    for instance in top.each_inst():
        if pattern.fullmatch(instance.cell.name):
            region.insert(instance.bbox())
    return region.merged()


def cell_outlines(layout, top):
    front = [index for index in layout.layer_indexes()
             if (layout.get_info(index).layer, layout.get_info(index).datatype) in FRONT_END]
    with_devices = {}
    region = pya.Region()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in with_devices:
            with_devices[index] = any(not instance.cell.bbox(layer).empty() for layer in front)
        if with_devices[index]:
            region.insert(instance.bbox())
    return region.merged()


def make_fill_cells(scratch, passes):
    """A scratch cell for each pass, its box inside a footprint that holds
    half the gap on every side."""
    layer = scratch.layer(0, 0)
    cells = []
    for width, height, gap in passes:
        cell = scratch.create_cell(f"fill_{width:g}x{height:g}")
        half = um(gap / 2, scratch)
        cell.shapes(layer).insert(pya.Box(half, half, half + um(width, scratch), half + um(height, scratch)))
        cells.append((cell, pya.Box(0, 0, um(width, scratch) + 2 * half, um(height, scratch) + 2 * half), half))
    return layer, cells


def fill_tile(scratch_top, scratch_layer, fill_cells, room, blocked, keep):
    """Fill boxes in one tile. Every footprint lies inside the tile, so fill
    in the next tile keeps its gap too. Each polygon of free room gets its
    own origin at a corner, which stays on the grid of the drawn shapes."""
    placed = pya.Region()
    for cell, footprint, half in fill_cells:
        free = room - blocked.sized(keep - half) - placed.sized(2 * half)
        if free.is_empty():
            continue
        scratch_top.fill_region(free, cell.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                                pya.Vector(0, footprint.height()), None, None, pya.Vector(), None, pya.Box())
        placed = pya.Region()
        placed.insert(scratch_top.begin_shapes_rec(scratch_layer))
    scratch_top.clear_insts()
    return placed


def fill(layout, top, die, names, macros):
    """Fill the named layers in the top cell: {layer: shapes added}."""
    scratch = pya.Layout()
    scratch.dbu = layout.dbu
    scratch_top = scratch.create_cell("scratch")
    devices = cell_outlines(layout, top)
    for number, datatype in FRONT_END:
        index = layout.find_layer(number, datatype)
        if index is not None:
            devices.insert(top.shapes(index))
    macro_boxes = outlines(layout, top, macros)
    tile = um(TILE, layout)
    columns, rows = math.ceil(die.width() / tile), math.ceil(die.height() / tile)
    added = {}

    for name in names:
        number, keep_um, passes = FILLED[name]
        started = time.time()
        keep, trans_keep = um(keep_um, layout), um(1.0, layout)
        scratch_layer, fill_cells = make_fill_cells(scratch, passes)
        target = top.shapes(layout.layer(number, FILL_DATATYPE))
        fixed = (devices + macro_boxes).merged()
        inside = pya.Region(die.enlarged(pya.Vector(-keep, -keep)))
        off_grid = count = 0

        for column in range(columns):
            for row in range(rows):
                box = pya.Box(die.left + column * tile, die.bottom + row * tile,
                              min(die.left + (column + 1) * tile, die.right),
                              min(die.bottom + (row + 1) * tile, die.top))
                search = box.enlarged(pya.Vector(keep + trans_keep, keep + trans_keep))
                near = fixed & pya.Region(search)
                room = (pya.Region(box) & inside) - near.sized(keep)
                if room.is_empty():
                    continue
                blocked = near.dup()
                blocked += region_of(layout, top, [TRANS], search).sized(trans_keep - keep)
                boxes = fill_tile(scratch_top, scratch_layer, fill_cells, room, blocked, keep)
                off_grid += sum(1 for shape in boxes.each()
                                if shape.bbox().left % um(GRID, layout) or shape.bbox().bottom % um(GRID, layout))
                target.insert(boxes)
                count += boxes.count()

        if off_grid:
            raise RuntimeError(f"{name}: {off_grid} fill shapes off the {GRID * 1000:g} nm grid")
        added[name] = count
        print(f"[INFO] {name}: {count} fill shapes in {time.time() - started:.1f} s", flush=True)
    return added


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = value


def tile_areas(layout, top, name, origin, counts, threads):
    """Drawn area and area with fill (um2) in each 400 um tile of a grid."""
    drawn, _, _ = MEASURED[name]
    number = drawn[0][0]
    processor = pya.TilingProcessor()
    for at, (layer, datatype) in enumerate(drawn):
        processor.input(f"d{at}", pya.RecursiveShapeIterator(layout, top, layout.layer(layer, datatype)))
    processor.input("f", pya.RecursiveShapeIterator(layout, top, layout.layer(number, FILL_DATATYPE)))
    processor.input("s", pya.RecursiveShapeIterator(layout, top, layout.layer(number, SLIT_DATATYPE)))
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(STEP, STEP)
    processor.tile_origin(*origin)
    processor.tiles(*counts)
    bare, filled = Areas(), Areas()
    processor.output("bare", bare)
    processor.output("filled", filled)
    union = " + ".join(f"d{at}" for at in range(len(drawn)))
    processor.queue(f"var t = _tile.bbox; var d = ({union}) & t; "
                    "_output(bare, to_f((d - s).area)); _output(filled, to_f(((d + (f & t)) - s).area))")
    processor.execute(f"{name} density")
    scale = layout.dbu ** 2
    return ({key: value * scale for key, value in bare.values.items()},
            {key: value * scale for key, value in filled.values.items()})


def window_starts(length):
    """Window offsets along one axis as the density deck places them, with a
    last one that ends on the far edge where the steps fall short."""
    count = max(1 + math.floor((length - WINDOW) / STEP), 1)
    starts = [k * STEP for k in range(count)]
    if length > WINDOW + (count - 1) * STEP + 1e-6:
        starts.append(length - WINDOW)
    return starts


def densities(layout, top, die, name, threads):
    """(global density without and with fill, window densities with fill)."""
    width, height = die.width() * layout.dbu, die.height() * layout.dbu
    left, bottom = die.left * layout.dbu, die.bottom * layout.dbu
    columns, rows = max(math.ceil(width / STEP - 1e-9), 2), max(math.ceil(height / STEP - 1e-9), 2)
    bare, filled = tile_areas(layout, top, name, (left, bottom), (columns, rows), threads)
    grids = {(None, None): filled}
    windows = []
    for x in window_starts(width) if MEASURED[name][2] else []:
        for y in window_starts(height):
            # A window off the 400 um grid gets a grid of its own
            odd_x = x if abs(x / STEP - round(x / STEP)) > 1e-9 else None
            odd_y = y if abs(y / STEP - round(y / STEP)) > 1e-9 else None
            if (odd_x, odd_y) not in grids:
                origin = (left + (odd_x or 0), bottom + (odd_y or 0))
                counts = (columns if odd_x is None else 2, rows if odd_y is None else 2)
                grids[(odd_x, odd_y)] = tile_areas(layout, top, name, origin, counts, threads)[1]
            ix = 0 if odd_x is not None else round(x / STEP)
            iy = 0 if odd_y is not None else round(y / STEP)
            total = sum(grids[(odd_x, odd_y)].get((ix + i, iy + j), 0.0) for i in (0, 1) for j in (0, 1))
            windows.append(total / (min(WINDOW, width - x) * min(WINDOW, height - y)))
    return sum(bare.values()) / (width * height), sum(filled.values()) / (width * height), windows


def report(layout, top, die, threads):
    """Print each layer's density against the kit's bounds: the number of
    layers that miss them."""
    print(f"[INFO] {top.name} density over {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")
    print(f"{'layer':<10} {'drawn':>7} {'filled':>7} {'bounds':>10} "
          f"{'window min':>11} {'window max':>11} {'bounds':>10}")
    misses = 0

    def bounds(pair):
        return f"{pair[0] * 100:.0f} to {pair[1] * 100:.0f}" if pair[1] else f"{pair[0] * 100:.0f} up"

    for name, (_, whole, window) in MEASURED.items():
        bare, filled, windows = densities(layout, top, die, name, threads)
        ok = filled >= whole[0] and (whole[1] is None or filled <= whole[1])
        line = f"{name:<10} {bare:7.2%} {filled:7.2%} {bounds(whole):>10}"
        if window:
            ok = ok and window[0] <= min(windows) and max(windows) <= window[1]
            line += f" {min(windows):11.2%} {max(windows):11.2%} {bounds(window):>10}"
        print(line + ("" if ok else "  misses"), flush=True)
        misses += not ok
    return misses


def main():
    started = time.time()
    threads = int(globals().get("threads", 4))
    layout = pya.Layout()
    layout.read(in_gds)  # noqa: F821, set by -rd
    top = layout.top_cell()
    die = top.bbox()
    if any(not top.shapes(index).is_empty() for index in layout.layer_indexes()
           if layout.get_info(index).datatype == FILL_DATATYPE):
        print(f"[ERROR] {top.name} already holds fill")
        return 1

    names = globals().get("layers", " ".join(FILLED)).split()
    added = fill(layout, top, die, names, re.compile(macros))  # noqa: F821
    print(f"[INFO] {sum(added.values())} fill shapes in {time.time() - started:.0f} s", flush=True)
    misses = report(layout, top, die, threads)

    layout.write(out_gds)  # noqa: F821
    print(f"[INFO] wrote {out_gds} in {time.time() - started:.0f} s")  # noqa: F821
    if misses and globals().get("bounds") == "check":
        print(f"[ERROR] {misses} layers miss the kit's density bounds")
        return 1
    return 0


sys.exit(main())
