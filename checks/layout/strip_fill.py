# Copy of a GDS without its metal fill, for the fill step's fault case

import pya

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821, set by -rd
removed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 22 and info.layer != 1:
        for cell in layout.each_cell():
            removed += cell.shapes(index).size()
            cell.shapes(index).clear()
layout.write(out_gds)  # noqa: F821
print(f"[INFO] removed {removed} metal fill shapes")
