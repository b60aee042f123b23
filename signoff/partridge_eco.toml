# Release 1.2: release 1.1's routed database with the supply feed ECO
# (eco/supply_feed.tcl), signed off against the same limits
include = ["signoff/partridge.limits.toml", "signoff/partridge_design.toml"]

[vars]
layout = "build/flow/results/ihp-sg13g2/partridge/eco"

# The ECO changes TopMetal1, TopVia2 and TopMetal2 of VDD and VSS, and the
# TopMetal2 fill beside the new straps. It joins the north and south pad
# busses to the core ring, takes out the VSS pad connections beside
# u_pad_vss_3 and carries short core TopMetal2 straps on to the ring, so
# that every supply pad takes its share of the current. Everything else is
# release 1.1's: cells, places, nets, clock tree, pins, outline, and the
# wires, vias and fill of every layer up to TopVia1.
[frozen]
start = "build/flow/results/ihp-sg13g2/partridge/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]
reason = "a metal-only change of the supply feed on TopMetal1, TopVia2 and TopMetal2; the base layers are fixed as they are once release 1.1's masks are made"

# Release 1.2's own target where the command has the figure: the worst static
# drop of either rail under the virus stays at or below release 1.1's, 6.35 mV
# on VDD (7.93 mV at 1.25 times). The VSS figure, 4.74 mV, and the supply
# pads' shares and current density are the project's own checks (make
# ir-record, make em-check).
[[goal]]
figure = "ir_drop_mv"
max = 6.35
