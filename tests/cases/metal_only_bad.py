# Copies of a final GDS that a metal-only change could not give, for
# metal_only_check to reject by its base-layer XOR: one standard cell moved
# right by a site, one cell swapped to its LVT twin in place, one V0 cut
# added in the top cell, every V0 shape taken out, and an M1 shape added in
# the top cell away from every V1 via, where M1 may not change.
import os
import re
import sys

import klayout.db as db

good, bad_dir = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(good)
top = layout.top_cells()[0]
site = int(round(0.054 / layout.dbu))


def place(instance):
    return f"({instance.trans.disp.x * layout.dbu:.3f} {instance.trans.disp.y * layout.dbu:.3f})"


# standard cells in the top cell, fill and taps left out
logic = [instance for instance in top.each_inst()
         if re.search(r"_ASAP7_75t_(R|L|SL)$", instance.cell.name)
         and not re.match(r"(FILLER|TAPCELL|DECAP)", instance.cell.name)]
if not logic:
    sys.exit(f"metal_only_bad: no standard cell in the top cell of {good}")

# moved
moved = logic[0]
trans = moved.trans
print(f"metal_only_bad: {moved.cell.name} at {place(moved)} moved right by one site in moved.gds")
moved.trans = db.Trans(trans.rot, trans.is_mirror(), trans.disp.x + site, trans.disp.y)
layout.write(os.path.join(bad_dir, "moved.gds"))
moved.trans = trans

# master
# INVx1_ASAP7_75t_R is taken where the library has its LVT twin, else the
# first cell that has one.
candidates = sorted(logic[1:], key=lambda instance: instance.cell.name != "INVx1_ASAP7_75t_R")
swapped = None
for instance in candidates:
    if instance.cell.name.endswith("_ASAP7_75t_R"):
        twin = layout.cell(instance.cell.name[:-1] + "L")
        if twin is not None:
            swapped = instance
            break
if swapped is None:
    sys.exit(f"metal_only_bad: no cell with an LVT twin in {good}")
master = swapped.cell_index
swapped.cell_index = twin.cell_index()
layout.write(os.path.join(bad_dir, "master.gds"))
print(f"metal_only_bad: {layout.cell(master).name} at {place(swapped)} swapped to {twin.name} in master.gds")
swapped.cell_index = master

# base shape
v0 = layout.layer(18, 0)
box = top.bbox()
centre = box.center()
half = int(round(0.009 / layout.dbu))
top.shapes(v0).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(os.path.join(bad_dir, "base_shape.gds"))
print(f"metal_only_bad: V0 cut added at ({centre.x * layout.dbu:.3f} {centre.y * layout.dbu:.3f}) in base_shape.gds")

# no V0
layout.clear_layer(v0)
layout.write(os.path.join(bad_dir, "no_v0.gds"))
print("metal_only_bad: every V0 shape taken out in no_v0.gds")

# M1 away from the V1 pads: a 36 x 36 nm square in the die's lower left
# corner, where no cell and no via lie
m1 = layout.layer(19, 0)
v1 = layout.layer(21, 0)
corner = db.Box(top.bbox().left + int(round(0.2 / layout.dbu)), top.bbox().bottom + int(round(0.2 / layout.dbu)),
                top.bbox().left + int(round(0.236 / layout.dbu)), top.bbox().bottom + int(round(0.236 / layout.dbu)))
near = db.Region(top.begin_shapes_rec(v1)) & db.Region(corner.enlarged(int(round(0.1 / layout.dbu))))
if not near.is_empty():
    sys.exit("metal_only_bad: a V1 via lies by the corner chosen for m1_shape.gds")
layout = db.Layout()  # the good GDS again, V0 as it was
layout.read(good)
top = layout.top_cells()[0]
top.shapes(layout.layer(19, 0)).insert(corner)
layout.write(os.path.join(bad_dir, "m1_shape.gds"))
print(f"metal_only_bad: M1 square added at ({corner.left * layout.dbu:.3f} {corner.bottom * layout.dbu:.3f}) in m1_shape.gds")
