# Release 2.2 at the 150 MHz grade: release 2.1's layout with the BIST
# restart ECO, signed off against the limits of the 150 MHz grade
include = ["signoff/partridge_150.limits.toml", "signoff/partridge_restart_design.toml"]

[vars]
design = "design_restart_150.json"
layout = "build/flow/results/ihp-sg13g2/partridge/restart"

# Modes, with the grade's core period for the functional constraints. The test
# modes and BIST are timed at the slow and fast corners only.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "6.667" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD = "6.667" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "6.667" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

# The ECO starts from release 2.1's final layout and keeps its ports, pins,
# outline, the place of every cell and the supply grid above Metal5.
[frozen]
start = "build/flow/results/ihp-sg13g2/partridge/mask/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a functional ECO: new cells in free sites, their nets routed on Metal2 to Metal5 and the fill of Metal1 to Metal5 laid again; the fill and decap cells under the new cells make way (physical cells, which the placement item does not count)"

# The patch needs three gates; the repair may add a few buffers.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
