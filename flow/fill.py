# Front-end and metal fill in the top cell
#
# klayout -zz -r flow/fill.py -rd input=GDS -rd output=GDS

import time

import klayout.db as db

start = time.time()
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def report(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


def shapes(layers, within):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layout, top, index, within, True))
    return region


def tiles(region, boxes, pitch):
    pattern = layout.create_cell("FILL_PATTERN")
    footprint = db.Box()
    for layer, datatype, box in boxes:
        shape = db.Box(*[um(value) for value in box])
        pattern.shapes(layout.layer(layer, datatype)).insert(shape)
        footprint += shape
    work = layout.create_cell("FILL_WORK")
    work.fill_region(region, pattern.cell_index(), footprint,
                     db.Vector(um(pitch), 0), db.Vector(0, um(pitch)), db.Point(0, 0))

    # Sign-off allows extra shapes in the top cell but no extra cells, so the
    # fill is copied in as plain shapes.
    placed = []
    for layer, datatype, _ in boxes:
        target = layout.layer(layer, datatype)
        placed.append(db.Region(work.begin_shapes_rec(target)).merged())
        top.shapes(target).insert(placed[-1])
    layout.delete_cell(work.cell_index())
    layout.delete_cell(pattern.cell_index())
    return placed[0]


# Free area
seal_ring = shapes([(39, 0)], top.bbox()).merged()
if seal_ring.is_empty():
    raise SystemExit("fill: no seal ring (39/0) in " + input)
inside = seal_ring.holes().sized(-um(2.0))

# Cell outlines
# Via cells, the router's fill cell and the seal ring are not cells of the
# design, so front-end fill may pass under them.
outlines = db.Region()
pads = db.Region()
core = db.Box()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA_", "sealring")) or name.endswith("_DEF_FILL"):
        continue
    outlines.insert(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "bondpad")):
        pads.insert(instance.bbox())
    elif not name.startswith(("sg13g2_Corner", "sg13g2_Filler")):
        core += instance.bbox()
outlines.merge()
pads.merge()
report(f"core {core.to_dtype(dbu)}")

# Activ and GatPoly
# Each site stacks an Activ square inside a GatPoly square with 0.2 um to
# spare (GFil.j asks 0.18), so both layers gain from the same free area. The
# sites keep 1.2 um from every cell outline (AFil.c, AFil.d, GFil.d and GFil.e
# ask 1.1) and 1.6 um from loose front-end shapes (AFil.i asks 1.5).
front_end = inside - outlines.sized(um(1.2))
loose = db.Region()
for layer, datatype in [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        loose.insert(top.shapes(index))
front_end -= loose.sized(um(1.6)) + shapes([(1, 23), (5, 23)], front_end)
sites = tiles(front_end, [(5, 22, (0.0, 0.0, 4.8, 4.8)), (1, 22, (0.2, 0.2, 4.6, 4.6))], 5.8)
report(f"front end: {sites.count()} sites in {front_end.area() * dbu * dbu / 1e6:.3f} mm2")

# Metal1 to Metal5
# The router's density_fill fills the core, where it knows the nets, and
# this fill covers the rest inside the seal ring: the ring round the core,
# the I/O fillers and the corner cells, whose Metal2 is empty. Pads and bond
# pads are left alone, and other metal keeps 0.6 um (MnFil.c asks 0.42).
# TopMetal1 and TopMetal2 stay well above their 25% without fill.
ring = inside - db.Region(core).sized(um(1.0)) - pads.sized(um(1.0))
near = ring.sized(um(1.0))
for layer in (8, 10, 30, 50, 67):
    blocked = shapes([(layer, 0), (layer, 2), (layer, 22), (layer, 23), (layer, 24), (26, 0), (160, 0)], near)
    free = ring - blocked.sized(um(0.6))
    large = tiles(free, [(layer, 22, (0.0, 0.0, 4.8, 4.8))], 5.4)
    free -= large.sized(um(0.6))
    small = tiles(free, [(layer, 22, (0.0, 0.0, 1.2, 1.2))], 1.8)
    report(f"layer {layer}: {large.count()} large and {small.count()} small tiles")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
report(f"wrote {output}")
