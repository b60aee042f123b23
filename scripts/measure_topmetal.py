#!/usr/bin/env python3
"""Check IHP rule TM2.bR on a DEF or a GDS: lines wider than 5 um that run beside
another TopMetal2 line for more than 50 um must keep 5 um from it."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
REPORT_UM = 20.0
LAYER_NAME = "TopMetal2"
GDS_LAYER = (134, 0)
# DEF orientation as KLayout's quarter turns, after a mirror at the x axis
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    return match.group(1).split(";") if match else []


def via_shapes(text, layer):
    # Only generated vias name their layers and enclosures; fixed ones list RECTs.
    shapes = {}
    for statement in statements(text, "VIAS"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        rects = [tuple(int(v) for v in m) for m in re.findall(
            rf"\+\s*RECT\s+{layer}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers and layer in (layers.group(1), layers.group(3)):
            cut = [int(v) for v in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", statement).groups()]
            spacing = [int(v) for v in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", statement).groups()]
            enclosure = [int(v) for v in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement).groups()]
            rows, columns = (1, 1)
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", statement)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            offset = [0, 0, 0, 0]
            found = re.search(r"OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
            if found:
                offset = [int(v) for v in found.groups()]
            top = layer == layers.group(3)
            enclosure_x, enclosure_y = enclosure[2:4] if top else enclosure[0:2]
            offset_x, offset_y = offset[2:4] if top else offset[0:2]
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) // 2 + enclosure_x
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) // 2 + enclosure_y
            rects.append((offset_x - half_x, offset_y - half_y, offset_x + half_x, offset_y + half_y))
        if rects:
            shapes[name.group(1)] = rects
    return shapes


def wire_rects(statement, layer, vias):
    # Each ROUTED or NEW part is one path on one layer, or a via at its last point.
    rects = []
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\b", statement)[1:]:
        words = part.split()
        if not words:
            continue
        kind = re.search(r"\+\s*SHAPE\s+(\w+)", part)
        kind = kind.group(1).lower() if kind else "wire"
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        via = re.search(r"\)\s*([A-Za-z_]\S*)\s*$", part.strip())
        if via and via.group(1) in vias and points:
            x, y = points[-1]
            for x0, y0, x1, y1 in vias[via.group(1)]:
                rects.append((kind, (x + x0, y + y0, x + x1, y + y1)))
        if words[0] != layer:
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        if rect and points:
            x, y = points[0]
            x0, y0, x1, y1 = (int(v) for v in rect.groups())
            rects.append((kind, (x + x0, y + y0, x + x1, y + y1)))
            continue
        width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            if xa == xb:
                rects.append((kind, (xa - width // 2, min(ya, yb), xa + width // 2, max(ya, yb))))
            else:
                rects.append((kind, (min(xa, xb), ya - width // 2, max(xa, xb), ya + width // 2)))
    return rects


def read_def(path, layer, signal_width):
    # Special wires carry no end extension, as OpenDB writes them. Signal wires on the
    # layer have its default width and half of it beyond each end.
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = via_shapes(text, layer)
    shapes = defaultdict(list)
    for statement in statements(text, "SPECIALNETS"):
        for kind, rect in wire_rects(statement, layer, vias):
            shapes[kind].append(db.Box(*rect))
    half = int(round(signal_width * units)) // 2
    for statement in statements(text, "NETS"):
        for kind, (x0, y0, x1, y1) in wire_rects(statement, layer, vias):
            if x0 == x1 or y0 == y1:
                x0, y0, x1, y1 = x0 - half, y0 - half, x1 + half, y1 + half
            shapes["signal"].append(db.Box(x0, y0, x1, y1))
    for statement in statements(text, "PINS"):
        for rect in re.finditer(rf"LAYER\s+{layer}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                statement):
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not place:
                continue
            x0, y0, x1, y1 = (int(v) for v in rect.groups())
            rotation, mirror = ORIENTATIONS[place.group(3)]
            box = db.Trans(rotation, mirror, int(place.group(1)), int(place.group(2))) * db.Box(x0, y0, x1, y1)
            shapes["pin"].append(box)

    # Stripes that leave the ring's outline join it to the pads
    if shapes["ring"]:
        outline = db.Region(shapes["ring"]).bbox()
        shapes["pad link"] = [box for box in shapes["stripe"] if not outline.contains(box.p1) or
                              not outline.contains(box.p2)]
        shapes["strap"] = [box for box in shapes["stripe"] if outline.contains(box.p1) and
                           outline.contains(box.p2)]
        del shapes["stripe"]
    regions = {kind: db.Region(boxes) for kind, boxes in shapes.items() if boxes}
    return 1.0 / units, regions


def read_gds(path, layer, datatype):
    # The region reads the layout lazily, so it is copied into plain polygons before the layout goes.
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is not None:
        for top in layout.top_cells():
            for polygon in db.Region(top.begin_shapes_rec(index)).each():
                region.insert(polygon)
    return layout.dbu, {"all": region}


def checks(region, other, distance, run, space):
    options = dict(metrics=db.Metrics.Projection, min_projection=run, max_projection=None,
                   whole_edges=False)
    if other is None:
        return region.space_check(distance, **options) if space else region.width_check(distance, **options)
    return region.separation_check(other, distance, **options)


def histogram(edge_pairs, dbu):
    counts = Counter(round(pair.distance() * dbu, 3) for pair in edge_pairs.each())
    return ", ".join(f"{value:g} um x{count}" for value, count in sorted(counts.items())) or f"none over {RUN_UM:g} um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or GDS")
    parser.add_argument("--layer", default=LAYER_NAME, help="DEF layer name")
    parser.add_argument("--signal-width", type=float, default=2.0, help="DEF layer's default width, um")
    parser.add_argument("--gds-layer", default=f"{GDS_LAYER[0]}/{GDS_LAYER[1]}", help="GDS layer/datatype")
    parser.add_argument("--write-gds", help="write the shapes read to this GDS and check nothing")
    args = parser.parse_args()

    if args.layout.lower().endswith((".def", ".def.gz")):
        dbu, regions = read_def(args.layout, args.layer, args.signal_width)
    else:
        layer, datatype = (int(v) for v in args.gds_layer.split("/"))
        dbu, regions = read_gds(args.layout, layer, datatype)
    wide = int(round(WIDE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    space = int(round(SPACE_UM / dbu))
    report = int(round(REPORT_UM / dbu))
    everything = db.Region()
    for region in regions.values():
        everything += region
    everything.merge()
    if everything.is_empty():
        print(f"FAIL no {args.layer} shapes in {args.layout}")
        return 1
    if args.write_gds:
        layer, datatype = (int(v) for v in args.gds_layer.split("/"))
        layout = db.Layout()
        layout.dbu = dbu
        top = layout.create_cell("TOP")
        top.shapes(layout.layer(layer, datatype)).insert(everything)
        layout.write(args.write_gds)
        print(f"wrote {everything.count()} shapes to {args.write_gds}")
        return 0

    print(f"{args.layout}: {everything.count()} merged {args.layer} shapes, "
          f"{sum(r.count() for r in regions.values())} drawn")

    # Widths and spacings of long lines, by kind
    kinds = sorted(regions)
    for kind in kinds:
        merged = regions[kind].merged()
        print(f"width {kind}: {histogram(checks(merged, None, report, run, False), dbu)}")
    for first_index, first in enumerate(kinds):
        for second in kinds[first_index:]:
            if first == second:
                pairs = checks(regions[first].merged(), None, report, run, True)
            else:
                pairs = checks(regions[first].merged(), regions[second].merged(), report, run, True)
            if pairs.count():
                print(f"spacing {first} to {second}: {histogram(pairs, dbu)}")

    # TM2.bR: lines wider than 5 um are what survives an opening by half that width.
    # The check runs unshielded, because each wide edge also lies in the full layer and would
    # shield itself; no third line fits into a gap under 5 um.
    wide_lines = everything.sized(-(wide // 2)).sized(wide // 2) & everything
    faults = everything.separation_check(wide_lines, space, metrics=db.Metrics.Projection,
                                         min_projection=run, max_projection=None, shielded=False)
    print(f"lines wider than {WIDE_UM:g} um: {wide_lines.count()} shapes")
    places = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top, pair.distance())
                     for pair in faults.each()})
    for left, bottom, right, top, distance in places[:20]:
        print(f"FAIL TM2.bR: {distance * dbu:.3f} um between ({left * dbu:.2f} {bottom * dbu:.2f}) and "
              f"({right * dbu:.2f} {top * dbu:.2f})")
    if places:
        print(f"FAILED: {len(places)} places under {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um "
              f"over more than {RUN_UM:g} um")
        return 1
    print(f"PASSED: no TopMetal2 line wider than {WIDE_UM:g} um lies under {SPACE_UM:g} um from another "
          f"over more than {RUN_UM:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
