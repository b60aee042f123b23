# The project's own measurements, beside the sign-off command's

MEASURE_DIR := build/measure
TOPMETAL_LAYOUT ?= $(FINAL_RESULTS)/6_final.gds
UTILIZATION_DEF ?= $(FINAL_RESULTS)/6_final.def
IR_DIR ?= build/signoff/partridge_150/ir
IR_DEF ?= $(FINAL_RESULTS)/6_final.def
IR_SCALE := 1.25
MEASURE_THREADS ?= 4
IR_SOLVE ?= openroad -no_splash -threads $(MEASURE_THREADS) -exit
POWER_NETLIST ?= build/synth/partridge.v
POWER_SPEF ?=
POWER_DESIGN ?= design.json
# Runs that release 1.0's bench did not have, named as the table names them
POWER_NEW_RUNS ?=
POWER_DIR ?= $(MEASURE_DIR)/power
MEASURE_JOBS ?= 3
GATES_DEF ?= $(FINAL_RESULTS)/6_final.def
GATES_NETLIST ?= build/sim/final.v

.PHONY: topmetal-spacing utilization ir-maps ir-record em-check power-table signal-layers gate-picture measure-fails \
  topmetal-spacing-fails utilization-fails ir-maps-fails ir-record-fails em-check-fails power-table-fails \
  signal-layers-fails gate-picture-fails

# TopMetal2 wide-line spacing, rule TM2.bR
topmetal-spacing:
	$(PYTHON) scripts/measure_topmetal.py $(TOPMETAL_LAYOUT)

# Core utilization
utilization:
	$(PYTHON) scripts/measure_utilization.py --def $(UTILIZATION_DEF) --config flow/config.mk

# IR drop maps of VDD and VSS
ir-maps:
	$(PYTHON) scripts/measure_ir.py --ir $(IR_DIR) --def $(IR_DEF) --out $(MEASURE_DIR)/ir

# IR drop record: the sign-off figures, and the grid solved again at 1.25 times the sign-off loads
ir-record: $(MEASURE_DIR)/ir_scaled/VDD.voltage.csv $(MEASURE_DIR)/ir_scaled/VSS.voltage.csv
	$(PYTHON) scripts/ir_record.py --ir $(IR_DIR) --def $(IR_DEF) --scale $(IR_SCALE) \
	  --solved $(MEASURE_DIR)/ir_scaled --rst $(MEASURE_DIR)/ir_record.rst

$(MEASURE_DIR)/ir_scaled/%.voltage.csv: $(IR_DIR)/%.tcl $(IR_DEF) flow/ir_solve.tcl
	$(PYTHON) scripts/ir_record.py --ir $(IR_DIR) --nets $* --scale $(IR_SCALE) --write-loads $(@D)
	DEF=$(IR_DEF) NET=$* SUPPLY=1.2 POWER=$(@D)/$*.power.tsv OUT=$(@D)/$* \
	  $(IR_SOLVE) flow/ir_solve.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	grep -E '^(Total power|Worstcase IR drop)' $(@D)/$*.log

# Current of every supply wire and via at 1.25 times the virus power, from the sign-off currents
em-check:
	@mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/measure_em.py --ir $(IR_DIR) --def $(IR_DEF) --scale $(IR_SCALE) --rst $(MEASURE_DIR)/em_check.rst

# Signal wires and vias up to Metal5, signal ports above it only on bond pads
signal-layers:
	$(PYTHON) scripts/check_signal_layers.py $(UTILIZATION_DEF)

# Power of each bench run
power-table:
	$(PYTHON) scripts/measure_power.py --netlist $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --design $(POWER_DESIGN) $(foreach run,$(POWER_NEW_RUNS),--new-run $(run)) --out $(POWER_DIR) --jobs $(MEASURE_JOBS)

# Clock gates and the flip-flops behind them, over the routed layout
gate-picture:
	$(PYTHON) scripts/gate_picture.py --def $(GATES_DEF) --netlist $(GATES_NETLIST) --svg $(FLOW_DIR)/gates.svg
	convert $(FLOW_DIR)/gates.svg -depth 8 $(FLOW_DIR)/gates.png

# Bad inputs
measure-fails: topmetal-spacing-fails utilization-fails ir-maps-fails ir-record-fails em-check-fails \
  power-table-fails signal-layers-fails gate-picture-fails

# Runs a check that must fail, and looks for the reason in its output
define expect_failure
	$(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -ne 0 && grep -q '$(3)' $(2)
endef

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
	$(PYTHON) scripts/measure_ir.py --ir $(MEASURE_DIR)/ir_good --def $(IR_DEF) --out $(MEASURE_DIR)/ir_good/maps
	$(call synthetic_ir,$(MEASURE_DIR)/ir_bad,8,0,VDD)
	$(call synthetic_ir,$(MEASURE_DIR)/ir_bad,25,1,VSS)
	! $(PYTHON) scripts/measure_ir.py --ir $(MEASURE_DIR)/ir_bad --def $(IR_DEF) --out $(MEASURE_DIR)/ir_bad/maps

# Copies of the sign-off IR folder, each with one fault: a VDD source moved onto an IOVDD bond pad, VSS
# drop scaled to 30 mV at its worst (its log too), the same without the log, VDD power doubled in the log, the
# first VDD source given half of the rail's current (the rows across its edge scaled to half of the sources'
# current and those across the other sources' edges to the other half, so that the sum still holds); and the
# sign-off folder itself given as the run at 1.25 times the power
IR_BAD = $(MEASURE_DIR)/bad/ir
BAD_RECORD = $(PYTHON) scripts/ir_record.py --def $(IR_DEF)
FIRST_SOURCE = \[list \"TopMetal2\" \[list [^]]*\]\]
IR_FILES = VDD.voltage.csv VDD.current.csv VDD.log VDD.tcl VSS.voltage.csv VSS.current.csv VSS.log VSS.tcl
ir-record-fails: $(IR_DEF)
	rm -rf $(IR_BAD)
	for case in feed drop drop_log power share; do \
	  mkdir -p $(IR_BAD)/$$case; \
	  for file in $(IR_FILES); do ln -s $(abspath $(IR_DIR))/$$file $(IR_BAD)/$$case/; done; \
	done
	box=$$(awk '$$2 ~ /^IO_BOND_.*iovdd/ { \
	    printf "\"%d\" \"%d\" \"%d\" \"%d\"", $$7, $$8, $$7 + 70000, $$8 + 70000; exit }' $(IR_DEF)); \
	  test -n "$$box" || exit 1; \
	  rm $(IR_BAD)/feed/VDD.tcl; \
	  sed "/^set ::so::sources/ s/$(FIRST_SOURCE)/[list \"TopMetal2\" [list $$box]]/" $(IR_DIR)/VDD.tcl \
	    > $(IR_BAD)/feed/VDD.tcl
	rm $(IR_BAD)/drop/VSS.voltage.csv $(IR_BAD)/drop/VSS.log $(IR_BAD)/drop_log/VSS.voltage.csv
	scale=$$(awk -F, 'NR > 1 && $$6 > worst { worst = $$6 } END { if (worst > 0) printf "%.6f", 0.030 / worst }' \
	    $(IR_DIR)/VSS.voltage.csv); \
	  test -n "$$scale" || exit 1; \
	  awk -F, -v OFS=, -v scale=$$scale 'NR > 1 { $$6 = sprintf("%.6f", $$6 * scale) } 1' $(IR_DIR)/VSS.voltage.csv \
	    > $(IR_BAD)/drop/VSS.voltage.csv
	cp $(IR_BAD)/drop/VSS.voltage.csv $(IR_BAD)/drop_log/
	worst=$$(awk -F, 'NR > 1 && $$6 > worst { worst = $$6 } END { printf "%.2e", worst }' \
	    $(IR_BAD)/drop/VSS.voltage.csv); \
	  sed "s/^Worstcase IR drop: .*/Worstcase IR drop: $$worst V/" $(IR_DIR)/VSS.log > $(IR_BAD)/drop/VSS.log
	rm $(IR_BAD)/power/VDD.log
	awk '/^Total power/ { $$4 = sprintf("%.2e", $$4 * 2) } 1' $(IR_DIR)/VDD.log > $(IR_BAD)/power/VDD.log
	rm $(IR_BAD)/share/VDD.current.csv
	boxes=$$(sed -n 's/^set ::so::sources //p' $(IR_DIR)/VDD.tcl | grep -o '"-\?[0-9][0-9]*"' | tr -d '"' | tr '\n' ' '); \
	  test -n "$$boxes" || exit 1; \
	  awk -F, -v OFS=, -v boxes="$$boxes" ' \
	    function inside(k, x, y) { \
	      return x >= b[4 * k + 1] / 1000 - 0.001 && x <= b[4 * k + 3] / 1000 + 0.001 && \
	        y >= b[4 * k + 2] / 1000 - 0.001 && y <= b[4 * k + 4] / 1000 + 0.001 } \
	    function source(  k) { \
	      for (k = 0; k < count; k++) if (inside(k, $$2, $$3) != inside(k, $$5, $$6)) return k; \
	      return -1 } \
	    BEGIN { count = split(boxes, b, " ") / 4 } \
	    NR == FNR { if (FNR > 1 && (k = source()) >= 0) sum[k == 0] += $$7 < 0 ? -$$7 : $$7; next } \
	    FNR > 1 && (k = source()) >= 0 { $$7 = sprintf("%.4e", $$7 * (sum[0] + sum[1]) / 2 / sum[k == 0]) } \
	    { print } \
	    END { exit !(sum[0] > 0 && sum[1] > 0) }' \
	    $(IR_DIR)/VDD.current.csv $(IR_DIR)/VDD.current.csv > $(IR_BAD)/share/VDD.current.csv
	$(call expect_failure,$(BAD_RECORD) --ir $(IR_BAD)/feed,$(IR_BAD)/feed.log,FAIL VDD: 6 sources on 5)
	$(call expect_failure,$(BAD_RECORD) --ir $(IR_BAD)/drop,$(IR_BAD)/drop.log,FAIL VSS: .* is over 24.0 mV)
	grep -q 'keeps less than 25%' $(IR_BAD)/drop.log
	$(call expect_failure,$(BAD_RECORD) --ir $(IR_BAD)/drop_log,$(IR_BAD)/drop_log.log,FAIL VSS: the node voltages give)
	$(call expect_failure,$(BAD_RECORD) --ir $(IR_BAD)/power,$(IR_BAD)/power.log,FAIL VDD: the sources carry)
	$(call expect_failure,$(BAD_RECORD) --ir $(IR_BAD)/share,$(IR_BAD)/share.log,FAIL VDD: .* carries 50.0% of the rail)
	$(call expect_failure,$(BAD_RECORD) --ir $(IR_DIR) --solved $(IR_DIR),$(IR_BAD)/solved.log,FAIL VDD: the solver gives)
	grep -q 'other sources than the sign-off run' $(IR_BAD)/solved.log

# Copies of the sign-off IR folder with a bad VDD.current.csv: one TopMetal2 row at 100 A, which no
# TopMetal2 shape can carry; one Metal1 row moved off the die, where no shape holds it; and the file
# cut off in the middle of a row. Only VDD is checked, to save time.
EM_BAD = $(MEASURE_DIR)/bad/em
BAD_EM = $(PYTHON) scripts/measure_em.py --def $(IR_DEF) --nets VDD
em-check-fails: $(IR_DEF)
	rm -rf $(EM_BAD)
	for case in over unassigned cut; do mkdir -p $(EM_BAD)/$$case; ln -s $(abspath $(IR_DIR))/VDD.log $(EM_BAD)/$$case/; done
	awk -F, -v OFS=, '!done && NR > 1 && $$1 == "TopMetal2" && $$4 == "TopMetal2" { $$7 = "1.000e+02"; done = 1 } \
	  { print } END { exit !done }' $(IR_DIR)/VDD.current.csv > $(EM_BAD)/over/VDD.current.csv
	awk -F, -v OFS=, '!done && NR > 1 && $$1 == "Metal1" && $$4 == "Metal1" { \
	    $$3 = sprintf("%.4f", $$3 - 5000); $$6 = sprintf("%.4f", $$6 - 5000); done = 1 } \
	  { print } END { exit !done }' $(IR_DIR)/VDD.current.csv > $(EM_BAD)/unassigned/VDD.current.csv
	awk 'NR <= 1000 { print } NR == 1001 { printf "%s", substr($$0, 1, 20); exit }' $(IR_DIR)/VDD.current.csv \
	  > $(EM_BAD)/cut/VDD.current.csv
	$(call expect_failure,$(BAD_EM) --ir $(EM_BAD)/over,$(EM_BAD)/over.log,FAIL VDD: TopMetal2 carries)
	grep -q '^EM FAIL' $(EM_BAD)/over.log
	$(call expect_failure,$(BAD_EM) --ir $(EM_BAD)/unassigned,$(EM_BAD)/unassigned.log,FAIL VDD: 1 of .* rows have no width)
	$(call expect_failure,$(BAD_EM) --ir $(EM_BAD)/cut,$(EM_BAD)/cut.log,could not read the inputs fully: .*cannot read the row)

# The spi run's activity given as the virus run's, so that other runs draw more; the virus
# report without its SRAM row, so that the parts miss the total; the virus run's activity and
# report given as the spi run's, so that spi misses its target; and a netlist with one clock gate
# swapped for the kit's sighold cell, which has no model
BAD_POWER = $(PYTHON) scripts/measure_power.py --netlist $(POWER_NETLIST) --design $(POWER_DESIGN) \
  $(foreach run,$(POWER_NEW_RUNS),--new-run $(run)) --jobs $(MEASURE_JOBS)
BAD_TABLE = $(MEASURE_DIR)/bad/power
BAD_GROUPS = $(MEASURE_DIR)/bad/power_groups
BAD_TARGET = $(MEASURE_DIR)/bad/power_target
BAD_MODEL = $(MEASURE_DIR)/bad/power_model
BAD_MODEL_POWER = $(PYTHON) scripts/measure_power.py --netlist $(BAD_MODEL)/netlist.v --design $(POWER_DESIGN) \
  $(foreach run,$(POWER_NEW_RUNS),--new-run $(run)) --out $(BAD_MODEL)
power-table-fails:
	@test -f $(POWER_DIR)/test=virus.saif || { echo "run make power-table first"; exit 1; }
	@mkdir -p $(BAD_TABLE) $(BAD_GROUPS)
	for saif in $(abspath $(POWER_DIR))/*.saif; do ln -sf $$saif $(BAD_TABLE)/; done
	ln -sf $(abspath $(POWER_DIR))/test=spi.saif $(BAD_TABLE)/test=virus.saif
	$(call expect_failure,$(BAD_POWER) --out $(BAD_TABLE) --power-only,$(BAD_TABLE)/check.log,more than the test=virus run)
	for file in $(abspath $(POWER_DIR))/*.saif $(abspath $(POWER_DIR))/*.power.rpt; do \
	  ln -sf $$file $(BAD_GROUPS)/; done
	rm $(BAD_GROUPS)/test=virus.power.rpt
	grep -v '^Macro ' $(POWER_DIR)/test=virus.power.rpt > $(BAD_GROUPS)/test=virus.power.rpt
	$(call expect_failure,$(BAD_POWER) --out $(BAD_GROUPS) --reuse-reports,$(BAD_GROUPS)/check.log,parts add to)
	@mkdir -p $(BAD_TARGET)
	for file in $(abspath $(POWER_DIR))/*.saif $(abspath $(POWER_DIR))/*.power.rpt; do \
	  ln -sf $$file $(BAD_TARGET)/; done
	ln -sf $(abspath $(POWER_DIR))/test=virus.saif $(BAD_TARGET)/test=spi.saif
	ln -sf $(abspath $(POWER_DIR))/test=virus.power.rpt $(BAD_TARGET)/test=spi.power.rpt
	$(call expect_failure,$(BAD_POWER) --out $(BAD_TARGET) --reuse-reports,$(BAD_TARGET)/check.log,spi draws .* over its)
	@mkdir -p $(BAD_MODEL)
	sed '0,/^\(\s*\)sg13g2_slgcp_1 /s//\1sg13g2_sighold /' $(POWER_NETLIST) > $(BAD_MODEL)/netlist.v
	$(call expect_failure,$(BAD_MODEL_POWER),$(BAD_MODEL)/check.log,no model from Liberty for sg13g2_sighold)

# The final DEF with the first routed signal wire on TopMetal1
signal-layers-fails: $(UTILIZATION_DEF)
	@mkdir -p $(MEASURE_DIR)/bad
	awk '/^NETS /{nets=1} nets && !done && sub(/ROUTED Metal2/, "ROUTED TopMetal1") {done=1} {print}' $< \
	  > $(MEASURE_DIR)/bad/wire_on_topmetal1.def
	! $(PYTHON) scripts/check_signal_layers.py $(MEASURE_DIR)/bad/wire_on_topmetal1.def

# The final netlist with every gate output moved to a net of its own, which drives nothing
gate-picture-fails:
	@mkdir -p $(MEASURE_DIR)/bad
	sed 's/\.GCLK(/.GCLK(dangling_/' $(GATES_NETLIST) > $(MEASURE_DIR)/bad/dangling_gates.v
	$(call expect_failure,$(PYTHON) scripts/gate_picture.py --def $(GATES_DEF) \
	  --netlist $(MEASURE_DIR)/bad/dangling_gates.v,$(MEASURE_DIR)/bad/dangling_gates.log,reaches no flip-flop)
