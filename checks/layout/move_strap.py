# Copy of a GDS with the TopMetal2 strap of the closest pair of long lines
# moved to a given gap from its neighbour
# klayout -zz -r move_strap.py -rd gds=IN -rd out=OUT -rd gap_um=4

import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))
layer = layout.find_layer(134, 0)

metal = db.Region(top.begin_shapes_rec(layer)).merged()
long_lines = db.Region([polygon for polygon in metal.each()
                        if max(polygon.bbox().width(), polygon.bbox().height()) > um(50)])
runs = sorted(long_lines.space_check(um(60), False, db.Metrics.Projection, None, um(50) + 1, None).each(),
              key=lambda pair: pair.distance())
if not runs:
    sys.exit("no two TopMetal2 lines run side by side")
pair = runs[0]

# Shift the shapes that carry the second edge across the gap.
edge = pair.second
middle = edge.bbox().center()
probe = db.Box(middle.x - 1, middle.y - 1, middle.x + 1, middle.y + 1)
shift = um(float(gap_um)) - pair.distance()
if edge.dx() == 0:
    step = db.Vector(-shift if pair.first.p1.x > edge.p1.x else shift, 0)
else:
    step = db.Vector(0, -shift if pair.first.p1.y > edge.p1.y else shift)
moved = [shape for shape in top.shapes(layer).each_touching(probe)]
if not moved:
    sys.exit(f"no TopMetal2 shape of the top cell at {middle}")
for shape in moved:
    shape.transform(db.Trans(step))
print(f"moved {len(moved)} TopMetal2 shapes near ({middle.x * layout.dbu:.2f}, {middle.y * layout.dbu:.2f}) "
      f"by ({step.x * layout.dbu:.3f}, {step.y * layout.dbu:.3f}) um, from {pair.distance() * layout.dbu:.3f} "
      f"to {gap_um} um beside the neighbouring line")
layout.write(out)
