# The project's own measurements, beside the sign-off command's

MEASURE_DIR := build/measure
TOPMETAL_LAYOUT ?= $(RESULTS)/6_final.gds
UTILIZATION_DEF ?= $(RESULTS)/6_final.def
IR_DIR ?= build/signoff/partridge/ir
POWER_NETLIST ?= build/synth/partridge.v
POWER_SPEF ?=
MEASURE_JOBS ?= 3

.PHONY: topmetal-spacing utilization ir-maps power-table signal-layers measure-fails \
  topmetal-spacing-fails utilization-fails ir-maps-fails power-table-fails signal-layers-fails

# TopMetal2 wide-line spacing, rule TM2.bR
topmetal-spacing:
	$(PYTHON) scripts/measure_topmetal.py $(TOPMETAL_LAYOUT)

# Core utilization
utilization:
	$(PYTHON) scripts/measure_utilization.py --def $(UTILIZATION_DEF) --config flow/config.mk

# IR drop maps of VDD and VSS
ir-maps:
	$(PYTHON) scripts/measure_ir.py --ir $(IR_DIR) --out $(MEASURE_DIR)/ir

# Signal wires and vias up to Metal5, signal ports above it only on bond pads
signal-layers:
	$(PYTHON) scripts/check_signal_layers.py $(UTILIZATION_DEF)

# Power of each bench run
power-table:
	$(PYTHON) scripts/measure_power.py --netlist $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --out $(MEASURE_DIR)/power --jobs $(MEASURE_JOBS)

# Bad inputs
measure-fails: topmetal-spacing-fails utilization-fails ir-maps-fails power-table-fails signal-layers-fails

# The placed grid with the inner VSS ring moved 1 um towards the VDD ring, as DEF and as GDS
topmetal-spacing-fails: build/flow/placed.def
	@mkdir -p $(MEASURE_DIR)/bad
	$(PYTHON) scripts/move_ring.py $< $(MEASURE_DIR)/bad/ring_4um.def
	! $(PYTHON) scripts/measure_topmetal.py $(MEASURE_DIR)/bad/ring_4um.def
	$(PYTHON) scripts/measure_topmetal.py $(MEASURE_DIR)/bad/ring_4um.def --write-gds $(MEASURE_DIR)/bad/ring_4um.gds
	! $(PYTHON) scripts/measure_topmetal.py $(MEASURE_DIR)/bad/ring_4um.gds

# The placed design without its SRAMs
utilization-fails: build/flow/placed.def
	@mkdir -p $(MEASURE_DIR)/bad
	grep -v ' RM_IHPSG13_' $< > $(MEASURE_DIR)/bad/no_srams.def
	! $(PYTHON) scripts/measure_utilization.py --def $(MEASURE_DIR)/bad/no_srams.def --config flow/config.mk

# Synthetic node voltages over the core: a bowl of 8 mV passes, one of 25 mV fails
define synthetic_ir
	@mkdir -p $(1)
	awk -v peak=$(2) -v ground=$(3) 'BEGIN { \
	  print "Instance,Terminal,Layer,X location,Y location,Voltage"; \
	  for (x = 350; x <= 2300; x += 10) for (y = 350; y <= 2030; y += 10) { \
	    d = peak / 1000 * (1 - ((x - 1325) / 975) ^ 2) * (1 - ((y - 1190) / 840) ^ 2); \
	    printf ",,Metal1,%.3f,%.3f,%.6f\n", x, y, ground ? d : 1.2 - d } }' > $(1)/$(4).voltage.csv
endef

ir-maps-fails:
	$(call synthetic_ir,$(MEASURE_DIR)/ir_good,8,0,VDD)
	$(call synthetic_ir,$(MEASURE_DIR)/ir_good,8,1,VSS)
	$(PYTHON) scripts/measure_ir.py --ir $(MEASURE_DIR)/ir_good --out $(MEASURE_DIR)/ir_good/maps
	$(call synthetic_ir,$(MEASURE_DIR)/ir_bad,8,0,VDD)
	$(call synthetic_ir,$(MEASURE_DIR)/ir_bad,25,1,VSS)
	! $(PYTHON) scripts/measure_ir.py --ir $(MEASURE_DIR)/ir_bad --out $(MEASURE_DIR)/ir_bad/maps

# The spi run's activity given as the virus run's, so that other runs draw more
power-table-fails:
	@test -f $(MEASURE_DIR)/power/test=virus.saif || { echo "run make power-table first"; exit 1; }
	@mkdir -p $(MEASURE_DIR)/bad/power
	for saif in $(CURDIR)/$(MEASURE_DIR)/power/*.saif; do ln -sf $$saif $(MEASURE_DIR)/bad/power/; done
	ln -sf $(CURDIR)/$(MEASURE_DIR)/power/test=spi.saif $(MEASURE_DIR)/bad/power/test=virus.saif
	! $(PYTHON) scripts/measure_power.py --netlist $(POWER_NETLIST) --out $(MEASURE_DIR)/bad/power \
	  --jobs $(MEASURE_JOBS) --power-only

# The final DEF with the first routed signal wire on TopMetal1
signal-layers-fails: $(UTILIZATION_DEF)
	@mkdir -p $(MEASURE_DIR)/bad
	awk '/^NETS /{nets=1} nets && !done && sub(/ROUTED Metal2/, "ROUTED TopMetal1") {done=1} {print}' $< \
	  > $(MEASURE_DIR)/bad/wire_on_topmetal1.def
	! $(PYTHON) scripts/check_signal_layers.py $(MEASURE_DIR)/bad/wire_on_topmetal1.def
