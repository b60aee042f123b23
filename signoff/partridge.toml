# Release 2.0 at the 133.3 MHz grade: the layout made at 150 MHz, signed off
# against the limits of the 133.3 MHz grade
include = ["signoff/partridge.limits.toml", "signoff/partridge_design.toml"]

[vars]
design = "design.json"
layout = "build/flow/results/ihp-sg13g2/partridge/final"

# Modes, with the grade's core period for the functional constraints. The test
# modes and BIST are timed at the slow and fast corners only.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.5" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD = "7.5" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "7.5" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]
