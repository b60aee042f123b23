#!/usr/bin/env python3
"""Core utilization of a DEF: standard cells and SRAMs over the core, held to the
specification's 53% on the final layout."""

import argparse
import os
import re
import sys

from check_floorplan import read_def, read_lef_sizes, read_make_variables

TARGET_PCT = 53.0
# Two points of this core are 34 um of its height, nine rows: a miss beyond that
# means the growth allowed for after placement was wrong and the core height is redone.
TOLERANCE_PCT = 2.0
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)|tap", re.I)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]
    sizes, classes = read_lef_sizes(lefs)
    _, rows, components, _, _, _ = read_def(args.def_file)

    # Core from the settings, checked against the rows
    core = [float(v) for v in read_make_variables(args.config)["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if rows:
        outline = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
        if outline[0] < core[0] - 1 or outline[1] < core[1] - 1 or outline[2] > core[2] + 1 or outline[3] > core[3] + 1:
            print(f"FAIL rows reach outside the core {core}: {outline}")
            return 1

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        print(f"FAIL masters with no LEF size: {', '.join(unknown[:5])}")
        return 1
    macros = [c for c in components.values() if classes.get(c["master"]) == "BLOCK"]
    core_cells = [c for c in components.values() if classes.get(c["master"]) == "CORE"]
    cells = [c for c in core_cells if not NOT_LOGIC.search(c["master"])]
    unplaced = [c for c in cells + macros if c["x"] is None]
    if unplaced:
        print(f"FAIL {len(unplaced)} cells or macros unplaced")
        return 1

    def area(group):
        return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in group)

    cell_area = area(cells)
    macro_area = area(macros)
    other_area = area(core_cells) - cell_area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"{args.def_file}")
    print(f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um = {core_area / 1e6:.4f} mm2")
    print(f"standard cells {len(cells)}, {cell_area / 1e6:.4f} mm2 "
          f"(fill and decap left out: {len(core_cells) - len(cells)}, {other_area / 1e6:.4f} mm2)")
    print(f"SRAMs {len(macros)}, {macro_area / 1e6:.4f} mm2")
    print(f"utilization {utilization:.2f}% (target {args.target:g}% +/- {args.tolerance:g} points)")
    if abs(utilization - args.target) > args.tolerance:
        print(f"FAILED: {utilization:.2f}% lies outside {args.target - args.tolerance:g} to "
              f"{args.target + args.tolerance:g}%")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
