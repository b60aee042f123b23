# Activ and GatPoly fill inside the seal ring
#
# klayout -zz -r flow/fill.py -rd input=GDS -rd output=GDS

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is not None:
        region.insert(db.Region(top.begin_shapes_rec(index)))
    region.merge()
    return region


# Free area inside the seal ring, clear of every cell and pad. A bond pad has
# neither Activ nor GatPoly, so they fill under it. The rows' filler cells hold
# Activ and GatPoly of their own and take no fill.
seal = shapes(39, 0)
inside = seal.holes()
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sealring") and not name.startswith("bondpad"):
        outlines.insert(instance.bbox())
outlines.merge()
free = inside - outlines.sized(um(2.0))
print(f"free area {free.area() * dbu * dbu / 1e6:.3f} mm2")


def fill(name, region, layer, datatype, width, height, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, um(width), um(height)))
    top.fill_region(region, cell.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)),
                    db.Point(0, 0), None, db.Vector(), None)
    count = len([1 for _ in top.each_inst() if _.cell_index == cell.cell_index()])
    print(f"{name}: {count} tiles of {width} x {height} um")


# Activ and GatPoly in a checkerboard: each tile keeps 1.2 um from the other
# kind (AFil.c, GFil.d: 1.1) and from its own (AFil.b, GFil.c).
tile = 4.8
pitch = tile + 1.2
step = um(pitch)
box = free.bbox()
board = db.Region()
for row, y in enumerate(range(box.bottom // step * step, box.top, step)):
    for column, x in enumerate(range(box.left // step * step, box.right, step)):
        if (row + column) % 2 == 0:
            board.insert(db.Box(x, y, x + step, y + step))
board.merge()
fill("FILL_ACTIV", free & board, 1, 22, tile, tile, pitch, pitch)
fill("FILL_GATPOLY", free - board, 5, 22, tile, tile, pitch, pitch)

layout.write(output)
