# Release 2.0 at the 150 MHz grade, the grade that the layout is made for
include = ["signoff/partridge_150.limits.toml", "signoff/partridge_design.toml"]

[vars]
design = "design_150.json"
layout = "build/flow/results/ihp-sg13g2/partridge/final"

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
