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

# Each supply pad alone on its rail, and each rail with all its pads, with the drop of every grid node
# above Metal1. OpenROAD's Python runs flow/ir_solve.tcl and then reads the nodes, which the solve's own
# files leave out.
DIAGNOSIS_DIR ?= $(MEASURE_DIR)/supply_diagnosis
DIAGNOSIS_SOLVE := openroad -python -no_splash -threads 4 -exit scripts/supply_diagnosis.py solve
DIAGNOSIS_REPORT = $(PYTHON) scripts/supply_diagnosis.py --pads $(SUPPLY_PADS) --scale $(IR_SCALE) --def $(IR_DEF)

.PHONY: supply-diagnosis supply-diagnosis-solves supply-diagnosis-fails

# Three solves at a time, as for pad-open
supply-diagnosis:
	$(MAKE) --no-print-directory -j$(PAD_OPEN_JOBS) supply-diagnosis-solves
	$(DIAGNOSIS_REPORT) --solved $(DIAGNOSIS_DIR) --rst $(MEASURE_DIR)/supply_diagnosis.rst

supply-diagnosis-solves: $(foreach case,VDD VSS $(SUPPLY_PADS),$(DIAGNOSIS_DIR)/$(case).nodes.csv)

$(DIAGNOSIS_DIR)/%.power.tsv: $(IR_DIR)/%.tcl
	$(PYTHON) scripts/ir_record.py --ir $(IR_DIR) --nets $* --scale $(IR_SCALE) --write-loads $(@D)

define diagnosis_solve
	@mkdir -p $(@D)
	DEF=$(IR_DEF) NET=$(1) SUPPLY=1.2 POWER=$(DIAGNOSIS_DIR)/$(1).power.tsv OUT=$(@D)/$(2) ONLY_PAD=$(3) \
	  $(DIAGNOSIS_SOLVE) > $(@D)/$(2).log 2>&1 || { tail -20 $(@D)/$(2).log; exit 1; }
	@echo "$(2): $$(grep '^Worstcase IR drop' $(@D)/$(2).log)"
endef

# The solves leave scripts/supply_diagnosis.py out of their inputs, so that a change to the tables does
# not redo them. Remove the folder after a change to the node output.
DIAGNOSIS_INPUTS = $(IR_DEF) flow/ir_solve.tcl

$(DIAGNOSIS_DIR)/u_pad_vdd_%.nodes.csv: $(DIAGNOSIS_DIR)/VDD.power.tsv $(DIAGNOSIS_INPUTS)
	$(call diagnosis_solve,VDD,u_pad_vdd_$*,u_pad_vdd_$*)

$(DIAGNOSIS_DIR)/u_pad_vss_%.nodes.csv: $(DIAGNOSIS_DIR)/VSS.power.tsv $(DIAGNOSIS_INPUTS)
	$(call diagnosis_solve,VSS,u_pad_vss_$*,u_pad_vss_$*)

$(DIAGNOSIS_DIR)/VDD.nodes.csv $(DIAGNOSIS_DIR)/VSS.nodes.csv: $(DIAGNOSIS_DIR)/%.nodes.csv: \
  $(DIAGNOSIS_DIR)/%.power.tsv $(DIAGNOSIS_INPUTS)
	$(call diagnosis_solve,$*,$*,)

# Bad inputs: a VSS pad alone on VDD, both pad variables set, and copies of the results with one case's
# grid nodes missing, node voltages cut short, the all-pads solve in place of a pad alone, a failed
# solve's log and an unreadable grid node
DIAGNOSIS_BAD = $(DIAGNOSIS_DIR)/bad
DIAGNOSIS_CHECK = $(DIAGNOSIS_REPORT) --solved $(DIAGNOSIS_BAD)
ALONE_WRONG_RAIL = DEF=$(IR_DEF) NET=VDD SUPPLY=1.2 POWER=$(DIAGNOSIS_DIR)/VDD.power.tsv OUT=$(DIAGNOSIS_BAD)/wrong_rail \
  ONLY_PAD=u_pad_vss_2 $(DIAGNOSIS_SOLVE)
OPEN_AND_ONLY = DEF=$(IR_DEF) NET=VDD SUPPLY=1.2 POWER=$(DIAGNOSIS_DIR)/VDD.power.tsv OUT=$(DIAGNOSIS_BAD)/open_and_only \
  OPEN_PAD=u_pad_vdd_1 ONLY_PAD=u_pad_vdd_2 $(PAD_OPEN_SOLVE) flow/ir_solve.tcl
supply-diagnosis-fails:
	@test -f $(DIAGNOSIS_DIR)/u_pad_vss_5.nodes.csv || { echo "run make supply-diagnosis first"; exit 1; }
	rm -rf $(DIAGNOSIS_BAD)
	@mkdir -p $(DIAGNOSIS_BAD)
	$(call expect_failure,$(ALONE_WRONG_RAIL),$(DIAGNOSIS_BAD)/wrong_rail.log,u_pad_vss_2 is not a supply pad of VDD)
	$(call expect_failure,$(OPEN_AND_ONLY),$(DIAGNOSIS_BAD)/open_and_only.log,OPEN_PAD and ONLY_PAD cannot both be set)
	for case in missing short sources failed unreadable; do \
	  mkdir -p $(DIAGNOSIS_BAD)/$$case; \
	  for file in $(abspath $(DIAGNOSIS_DIR))/*.*; do ln -s $$file $(DIAGNOSIS_BAD)/$$case/; done; \
	done
	rm $(DIAGNOSIS_BAD)/missing/u_pad_vdd_3.nodes.csv
	rm $(DIAGNOSIS_BAD)/short/u_pad_vss_4.voltage.csv
	head -c -3 $(DIAGNOSIS_DIR)/u_pad_vss_4.voltage.csv > $(DIAGNOSIS_BAD)/short/u_pad_vss_4.voltage.csv
	for type in log voltage.csv current.csv nodes.csv; do \
	  ln -sf $(abspath $(DIAGNOSIS_DIR))/VDD.$$type $(DIAGNOSIS_BAD)/sources/u_pad_vdd_0.$$type; done
	ln -sf $(abspath $(DIAGNOSIS_BAD))/wrong_rail.log $(DIAGNOSIS_BAD)/failed/u_pad_vss_2.log
	rm $(DIAGNOSIS_BAD)/unreadable/u_pad_vss_1.nodes.csv
	sed '100s/,[^,]*$$/,none/' $(DIAGNOSIS_DIR)/u_pad_vss_1.nodes.csv > $(DIAGNOSIS_BAD)/unreadable/u_pad_vss_1.nodes.csv
	$(call expect_failure,$(DIAGNOSIS_CHECK)/missing,$(DIAGNOSIS_BAD)/missing.log,no grid nodes .*u_pad_vdd_3)
	$(call expect_failure,$(DIAGNOSIS_CHECK)/short,$(DIAGNOSIS_BAD)/short.log,u_pad_vss_4.voltage.csv is empty or cut short)
	$(call expect_failure,$(DIAGNOSIS_CHECK)/sources,$(DIAGNOSIS_BAD)/sources.log,u_pad_vdd_0: 6 sources)
	$(call expect_failure,$(DIAGNOSIS_CHECK)/failed,$(DIAGNOSIS_BAD)/failed.log,u_pad_vss_2.log has no net line)
	$(call expect_failure,$(DIAGNOSIS_CHECK)/unreadable,$(DIAGNOSIS_BAD)/unreadable.log,u_pad_vss_1.nodes.csv line 100 cannot be read)
