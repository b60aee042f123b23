# Release 1.3: release 1.2's routed database with the scan enable ECO
# (eco/scan_enable.tcl), signed off against the same limits
include = ["signoff/partridge.limits.toml", "signoff/partridge_design.toml"]

[vars]
layout = "build/flow/results/ihp-sg13g2/partridge/scan"

# The ECO puts a chain of five delay cells and a buffer between the scan_en
# pad and the distribution that the pad drove, in the free row under the pad,
# where eight decap cells made way and two fill cells close the gaps. It
# routes the chain and the distribution's first net again, and lays the metal
# fill of Metal1 to Metal5 again by the flow's rules. Everything else is
# release 1.2's: every other cell and its place, ports, pins, outline, clock
# tree, and the supply grid's TopVia1 to TopMetal2 with their fill.
[frozen]
start = "build/flow/results/ihp-sg13g2/partridge/eco/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a cell ECO on the scan enable's root: the router and the metal fill change Metal1 to Metal5 and their vias, and nothing above; eight decap cells in the row under the scan_en pad make way for the chain (physical cells, which the placement item does not count)"

# Release 1.3's drop target where the command has the figure: the worst
# static drop of either rail under the virus no higher than release 1.2's,
# 3.355 mV on VDD (4.19 mV at 1.25 times). The VSS figure, 2.99 mV (3.74 mV at
# 1.25 times), the pads' shares and the current density are the project's own
# checks (make ir-record, make em-check).
[[goal]]
figure = "ir_drop_mv"
max = 3.355
