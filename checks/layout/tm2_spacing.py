# TopMetal2 spacing by the kit's TM2.bR, on the merged GDS
# klayout -zz -r tm2_spacing.py -rd gds=FILE

import sys

import klayout.db as db

TOPMETAL2 = [(134, 0), (134, 2)]
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SEARCH_UM = 60.0

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))

metal = db.Region()
for layer, datatype in TOPMETAL2:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        metal.insert(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    print(f"no TopMetal2 shapes in {gds}")
    sys.exit(1)

# Only a polygon longer than the run can run beside another for over 50 um.
# The rest are the TopVia2 pads, which the merge leaves as pieces of their own.
long_lines = db.Region([polygon for polygon in metal.each()
                        if max(polygon.bbox().width(), polygon.bbox().height()) > um(RUN_UM)])

# Parts wider than the rule's width survive an opening by half of it.
wide = long_lines.sized(-um(WIDE_UM / 2)).sized(um(WIDE_UM / 2))
wide_edges = wide.edges()

# Every side-by-side run of over 50 um up to the search distance, so that
# the closest pair is reported even when it keeps the rule. A pair counts
# where either side is an edge of a wide part.
runs = long_lines.space_check(um(SEARCH_UM), False, db.Metrics.Projection, None, um(RUN_UM) + 1, None)
pairs = db.EdgePairs([pair for pair in runs.each()
                      if not (db.Edges([pair.first]) & wide_edges).is_empty()
                      or not (db.Edges([pair.second]) & wide_edges).is_empty()])

print(f"{top.name}: {metal.count()} TopMetal2 polygons, {long_lines.count()} lines over {RUN_UM:g} um long, "
      f"{wide.count()} parts wider than {WIDE_UM:g} um, "
      f"{pairs.count()} runs side by side over {RUN_UM:g} um within {SEARCH_UM:g} um")

distances = sorted(((pair.distance(), pair) for pair in pairs.each()), key=lambda item: item[0])
if not distances:
    print(f"no TopMetal2 line runs beside a wide one within {SEARCH_UM:g} um")
else:
    distance, pair = distances[0]
    box = pair.bbox()
    print(f"closest pair: {distance * layout.dbu:.3f} um apart over {pair.first.length() * layout.dbu:.1f} um, "
          f"at ({box.center().x * layout.dbu:.2f}, {box.center().y * layout.dbu:.2f})")

faults = [(distance, pair) for distance, pair in distances if distance < um(SPACE_UM)]
for distance, pair in faults:
    box = pair.bbox()
    gap = distance * layout.dbu
    print(f"FAIL TM2.bR at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}; "
          f"{box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}): {gap:.3f} um apart, "
          f"{SPACE_UM - gap:.3f} um under {SPACE_UM:g} um")
if faults:
    print(f"{len(faults)} TopMetal2 runs closer than {SPACE_UM:g} um")
    sys.exit(1)
