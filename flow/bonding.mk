# Static drop with one supply pad left unbonded

PAD_OPEN_DIR ?= $(MEASURE_DIR)/pad_open
PAD_OPEN_BONDED ?=
PAD_OPEN_JOBS := 3
PAD_OPEN_SOLVE := openroad -no_splash -threads 4 -exit
SUPPLY_PADS := $(foreach rail,vdd vss,$(foreach number,0 1 2 3 4 5,u_pad_$(rail)_$(number)))
BONDED_DIR = $(or $(PAD_OPEN_BONDED),$(PAD_OPEN_DIR)/bonded)
PAD_OPEN_REPORT = $(PYTHON) scripts/pad_open.py --pads $(SUPPLY_PADS) --scale $(IR_SCALE)

.PHONY: pad-open pad-open-solves pad-open-fails

# Each rail with each of its pads open, at 1.25 times the virus power. The solves run three at a
# time whatever -j was given, so that they stay within 12 threads.
pad-open:
	$(MAKE) --no-print-directory -j$(PAD_OPEN_JOBS) pad-open-solves
	$(PAD_OPEN_REPORT) --solved $(PAD_OPEN_DIR) --bonded $(BONDED_DIR) --rst $(MEASURE_DIR)/pad_open.rst

pad-open-solves: $(SUPPLY_PADS:%=$(PAD_OPEN_DIR)/%.voltage.csv) \
  $(if $(PAD_OPEN_BONDED),,$(PAD_OPEN_DIR)/bonded/VDD.voltage.csv $(PAD_OPEN_DIR)/bonded/VSS.voltage.csv)

$(PAD_OPEN_DIR)/%.power.tsv: $(IR_DIR)/%.tcl
	$(PYTHON) scripts/ir_record.py --ir $(IR_DIR) --nets $* --scale $(IR_SCALE) --write-loads $(@D)

define pad_open_solve
	@mkdir -p $(@D)
	DEF=$(IR_DEF) NET=$(1) SUPPLY=1.2 POWER=$(PAD_OPEN_DIR)/$(1).power.tsv OUT=$(@D)/$(2) OPEN_PAD=$(3) \
	  $(PAD_OPEN_SOLVE) flow/ir_solve.tcl > $(@D)/$(2).log 2>&1 || { tail -20 $(@D)/$(2).log; exit 1; }
	@echo "$(2): $$(grep '^Worstcase IR drop' $(@D)/$(2).log)"
endef

$(PAD_OPEN_DIR)/u_pad_vdd_%.voltage.csv: $(PAD_OPEN_DIR)/VDD.power.tsv $(IR_DEF) flow/ir_solve.tcl
	$(call pad_open_solve,VDD,u_pad_vdd_$*,u_pad_vdd_$*)

$(PAD_OPEN_DIR)/u_pad_vss_%.voltage.csv: $(PAD_OPEN_DIR)/VSS.power.tsv $(IR_DEF) flow/ir_solve.tcl
	$(call pad_open_solve,VSS,u_pad_vss_$*,u_pad_vss_$*)

$(PAD_OPEN_DIR)/bonded/%.voltage.csv: $(PAD_OPEN_DIR)/%.power.tsv $(IR_DEF) flow/ir_solve.tcl
	$(call pad_open_solve,$*,$*,)

# Bad inputs: a VSS pad opened on VDD, and copies of the results with one case's node voltages
# missing, cut short in the last line, or solved with all six pads bonded
PAD_OPEN_BAD = $(PAD_OPEN_DIR)/bad
WRONG_RAIL = DEF=$(IR_DEF) NET=VDD SUPPLY=1.2 POWER=$(PAD_OPEN_DIR)/VDD.power.tsv OUT=$(PAD_OPEN_BAD)/wrong_rail \
  OPEN_PAD=u_pad_vss_2 $(PAD_OPEN_SOLVE) flow/ir_solve.tcl
BAD_REPORT = $(PAD_OPEN_REPORT) --bonded $(BONDED_DIR) --solved $(PAD_OPEN_BAD)
pad-open-fails: $(PAD_OPEN_DIR)/VDD.power.tsv
	@test -f $(PAD_OPEN_DIR)/u_pad_vss_5.voltage.csv || { echo "run make pad-open first"; exit 1; }
	rm -rf $(PAD_OPEN_BAD)
	@mkdir -p $(PAD_OPEN_BAD)
	$(call expect_failure,$(WRONG_RAIL),$(PAD_OPEN_BAD)/wrong_rail.log,u_pad_vss_2 is not a supply pad of VDD)
	for case in missing short bonded; do \
	  mkdir -p $(PAD_OPEN_BAD)/$$case; \
	  for file in $(abspath $(PAD_OPEN_DIR))/u_pad_*; do ln -s $$file $(PAD_OPEN_BAD)/$$case/; done; \
	done
	rm $(PAD_OPEN_BAD)/missing/u_pad_vdd_3.voltage.csv
	rm $(PAD_OPEN_BAD)/short/u_pad_vss_4.voltage.csv
	head -c -3 $(PAD_OPEN_DIR)/u_pad_vss_4.voltage.csv > $(PAD_OPEN_BAD)/short/u_pad_vss_4.voltage.csv
	for type in log voltage.csv current.csv; do \
	  ln -sf $(abspath $(BONDED_DIR))/VDD.$$type $(PAD_OPEN_BAD)/bonded/u_pad_vdd_0.$$type; done
	$(call expect_failure,$(BAD_REPORT)/missing,$(PAD_OPEN_BAD)/missing.log,no node voltages .*u_pad_vdd_3)
	$(call expect_failure,$(BAD_REPORT)/short,$(PAD_OPEN_BAD)/short.log,u_pad_vss_4.voltage.csv is empty or cut short)
	$(call expect_failure,$(BAD_REPORT)/bonded,$(PAD_OPEN_BAD)/bonded.log,u_pad_vdd_0: 6 sources)
