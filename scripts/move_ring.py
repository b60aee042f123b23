#!/usr/bin/env python3
"""Bad input for the TopMetal2 spacing check: a DEF whose inner (VSS) ring has
its north side moved 1 um towards the VDD ring, 4 um apart instead of 5."""

import re
import sys

RING = re.compile(r"NEW TopMetal2 (\d+) \+ SHAPE RING \( (\d+) (\d+) \) \( (\d+) \3 \)")

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
sides = [(int(m.group(2)), int(m.group(3)), m) for m in RING.finditer(text)]
if not sides:
    sys.exit(f"no horizontal TopMetal2 ring side in {source}")

# The inner ring starts furthest right; its north side is the highest of those.
inner_x = max(x for x, _, _ in sides)
_, north_y, match = max((side for side in sides if side[0] == inner_x), key=lambda side: side[1])
moved = match.group(0).replace(f" {north_y} )", f" {north_y + 1000} )")
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"inner ring's north side moved from {north_y / 1000:.3f} to {(north_y + 1000) / 1000:.3f} um")
