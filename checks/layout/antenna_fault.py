# Bad input for the strict antenna check: an inverter whose input carries a
# 400 um2 Metal2 plate, about 1,650 times its gate area
# klayout -zz -r antenna_fault.py -rd cells=STDCELL.gds -rd out=OUT.gds -rd case=plain|late_diode

import sys

import klayout.db as db

VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA_UM = 0.19
TOP_CELL = "antenna_fault"

if case not in ("plain", "late_diode"):
    sys.exit(f"unknown case {case}")

layout = db.Layout()
layout.read(cells)
um = lambda value: int(round(value / layout.dbu))


def cell(name):
    found = layout.cell(name)
    if found is None:
        sys.exit(f"no {name} in {cells}")
    return found


def box(layer, left, bottom, right, top):
    top_cell.shapes(layout.layer(*layer)).insert(db.Box(um(left), um(bottom), um(right), um(top)))


def via(layer, x, y):
    half = VIA_UM / 2
    box(layer, x - half, y - half, x + half, y + half)


top_cell = layout.create_cell(TOP_CELL)

# Inverter and plate
top_cell.insert(db.CellInstArray(cell("sg13g2_inv_1").cell_index(), db.Trans(0, 0)))
via(VIA1, 0.4675, 1.685)
box(METAL2, 0.3, 1.5, 200.3, 3.5)

# The kit's deck credits this diode at every layer, the strict deck only
# from Metal3 up.
if case == "late_diode":
    diode_x = 210.0
    top_cell.insert(db.CellInstArray(cell("sg13g2_antennanp").cell_index(), db.Trans(um(diode_x), 0)))
    via(VIA1, diode_x + 0.505, 1.9)
    box(METAL2, diode_x + 0.3, 1.6, diode_x + 0.8, 2.2)
    via(VIA2, diode_x + 0.505, 1.9)
    via(VIA2, 199.5, 1.9)
    box(METAL3, 199.3, 1.7, diode_x + 0.7, 2.1)

options = db.SaveLayoutOptions()
options.select_cell(top_cell.cell_index())
layout.write(out, options)
print(f"{out}: {TOP_CELL}, case {case}")
