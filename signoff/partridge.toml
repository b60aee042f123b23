# Release 1.1, as routed by the layout scripts
include = ["signoff/partridge.limits.toml", "signoff/partridge_design.toml"]

[vars]
layout = "build/flow/results/ihp-sg13g2/partridge/base"
