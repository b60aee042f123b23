# Hand-off views of the final layout: make views views-fails

VIEWS_RESULTS ?= $(RESULTS)
VIEWS_SIGNOFF ?= build/signoff/partridge_150
VIEWS_DIR ?= build/views
VIEWS_TOLERANCE_PS ?= 10

VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
FINAL_ODB = $(VIEWS_RESULTS)/6_final.odb

# Libraries of a corner, by its name
corner_libs = $(if $(filter slow_%,$(1)),$(SLOW_LIBS),$(if $(filter fast_%,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/partridge_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/partridge_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/partridge_$(mode).sdc)
VIEWS := $(VIEWS_DIR)/partridge.gds $(VIEWS_DIR)/partridge.lef $(VIEWS_DIR)/partridge.v \
  $(VIEWS_DIR)/partridge_physical.v $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEW_SDCS)
READ_BACKS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_LOGS)/read_back_$(corner).rpt)
MODEL_LOGS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_LOGS)/model_$(corner).log)

# Both comparisons run, and either fails the target
views: $(VIEWS_DIR)/manifest.txt $(READ_BACKS)
	@status=0; \
	$(PYTHON) scripts/check_view_timing.py --figures $(VIEWS_SIGNOFF)/report.json \
	  --tolerance-ps $(VIEWS_TOLERANCE_PS) $(READ_BACKS) $(MODEL_LOGS) || status=1; \
	$(PYTHON) scripts/check_view_pins.py --lef $(VIEWS_DIR)/partridge.lef --rtl rtl/partridge.v || status=1; \
	exit $$status

# Layout with pads, bond pads, seal ring and fill, as the flow streamed it.
# The views take the layout as it stands, and make gds builds it.
$(VIEWS_DIR)/partridge.gds: $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.gds $@

# Abstract, the netlist for timing and the netlist with every physical-only cell
$(VIEWS_DIR)/partridge.lef $(VIEWS_DIR)/partridge.v $(VIEWS_DIR)/partridge_physical.v &: $(FINAL_ODB) flow/views/physical.tcl
	@mkdir -p $(VIEW_LOGS)
	ODB=$(FINAL_ODB) LEF=$(VIEWS_DIR)/partridge.lef NETLIST=$(VIEWS_DIR)/partridge.v \
	  PHYSICAL_NETLIST=$(VIEWS_DIR)/partridge_physical.v $(PNR_SCRIPT) flow/views/physical.tcl \
	  > $(VIEW_LOGS)/physical.log 2>&1 || { tail -n 20 $(VIEW_LOGS)/physical.log; exit 1; }

# Parasitics are copies of the sign-off command's extraction, so that the
# read-back and the timing models see the RC that sign-off timed.
$(VIEW_SPEFS): $(VIEWS_DIR)/partridge_%.spef: $(VIEWS_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Timing models in mode func, one corner a session. With several corners
# loaded, the fast model gets the slow corner's delays.
$(VIEW_MODELS): $(VIEWS_DIR)/partridge_%.lib: $(FINAL_ODB) $(VIEWS_DIR)/partridge_%.spef $(VIEW_CONSTRAINTS) flow/views/timing_model.tcl
	@mkdir -p $(VIEW_LOGS)
	LIB_FILES="$(call corner_libs,$*)" ODB=$(FINAL_ODB) SDC_FILE=constraints/func.sdc \
	  SPEF=$(VIEWS_DIR)/partridge_$*.spef CORNER=$* LIBRARY_NAME=partridge_$* LIBERTY=$@ \
	  $(PNR_SCRIPT) flow/views/timing_model.tcl > $(VIEW_LOGS)/model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_LOGS)/model_$*.log; exit 1; }
	@grep '^model ' $(VIEW_LOGS)/model_$*.log

# Constraints of each mode as the final timing run reads them
$(VIEW_SDCS): $(VIEWS_DIR)/partridge_%.sdc: constraints/%.sdc $(FINAL_ODB) $(VIEW_CONSTRAINTS) flow/views/constraints.tcl
	@mkdir -p $(VIEW_LOGS)
	LIB_FILES="$(SLOW_LIBS)" ODB=$(FINAL_ODB) MODE_SDC=$< SDC_OUT=$@ \
	  $(PNR_SCRIPT) flow/views/constraints.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }

# Netlist, SPEF and func SDC of the hand-off read back into the timer
$(READ_BACKS): $(VIEW_LOGS)/read_back_%.rpt: $(VIEWS_DIR)/partridge.v $(VIEWS_DIR)/partridge_func.sdc $(VIEWS_DIR)/partridge_%.spef \
  flow/views/read_back.tcl
	@mkdir -p $(@D)
	LIB_FILES="$(call corner_libs,$*)" NETLIST=$(VIEWS_DIR)/partridge.v SDC_FILE=$(VIEWS_DIR)/partridge_func.sdc \
	  SPEF=$(VIEWS_DIR)/partridge_$*.spef CORNER=$* \
	  sta -no_splash -threads $(THREADS) -exit flow/views/read_back.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	mv $@.log $@

# Sources and checksums of the views
$(VIEWS_DIR)/manifest.txt: $(VIEWS)
	{ echo "partridge views, commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  echo "layout $(abspath $(VIEWS_RESULTS))"; \
	  echo "parasitics copied from the sign-off extraction in $(abspath $(VIEWS_SIGNOFF))/parasitics"; \
	  cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS)); } > $@

# Bad inputs: a LEF without spi_miso, a LEF with rst_n as an output, sign-off
# figures with fast hold 11 ps higher, and sign-off figures without slow setup
VIEWS_BAD := $(VIEWS_DIR)/bad

define bad_figures
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; $(2); \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(VIEWS_SIGNOFF)/report.json $(1)
endef

views-fails: $(VIEWS_DIR)/partridge.lef $(READ_BACKS)
	@mkdir -p $(VIEWS_BAD)
	awk '/^ *PIN spi_miso$$/, /^ *END spi_miso$$/ { next } { print }' $(VIEWS_DIR)/partridge.lef > $(VIEWS_BAD)/no_spi_miso.lef
	! $(PYTHON) scripts/check_view_pins.py --lef $(VIEWS_BAD)/no_spi_miso.lef --rtl rtl/partridge.v > $(VIEWS_BAD)/no_spi_miso.txt
	grep '^FAIL spi_miso: RTL output port without a LEF pin' $(VIEWS_BAD)/no_spi_miso.txt
	awk '/^ *PIN rst_n$$/ { pin = 1 } pin && sub(/DIRECTION INPUT/, "DIRECTION OUTPUT") { pin = 0 } { print }' \
	  $(VIEWS_DIR)/partridge.lef > $(VIEWS_BAD)/rst_n_output.lef
	! $(PYTHON) scripts/check_view_pins.py --lef $(VIEWS_BAD)/rst_n_output.lef --rtl rtl/partridge.v > $(VIEWS_BAD)/rst_n_output.txt
	grep '^FAIL rst_n: RTL input, LEF output' $(VIEWS_BAD)/rst_n_output.txt
	$(call bad_figures,$(VIEWS_BAD)/hold_moved.json,figures["hold_slack_func_fast_1p32V_m40C_ns"] += 0.011)
	! $(PYTHON) scripts/check_view_timing.py --figures $(VIEWS_BAD)/hold_moved.json $(READ_BACKS) > $(VIEWS_BAD)/hold_moved.txt
	grep '^FAIL read-back fast_1p32V_m40C hold: ' $(VIEWS_BAD)/hold_moved.txt
	$(call bad_figures,$(VIEWS_BAD)/no_setup.json,del figures["setup_slack_func_slow_1p08V_125C_ns"])
	! $(PYTHON) scripts/check_view_timing.py --figures $(VIEWS_BAD)/no_setup.json $(READ_BACKS) > $(VIEWS_BAD)/no_setup.txt
	grep '^FAIL read-back slow_1p08V_125C setup: no figure' $(VIEWS_BAD)/no_setup.txt
	@echo "views-fails: each bad input failed its check"
