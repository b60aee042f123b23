# Equivalence of the synthesized netlist with the RTL: make equivalence

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
EQCHECK_DIR = $(shell readlink -f build)/eqcheck
EQCHECK_THREADS := 4

.PHONY: equivalence
equivalence: $(SYNTH_DIR)/partridge.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(SYNTH_DIR)/partridge.v $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes \
	  $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/
	sh tools/eqcheck/job.sh rtl $(SYNTH_DIR)/reference.findings $(EQCHECK_THREADS) > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml

# The placed netlist, with scan flops, chains and repair buffers, against the
# synthesized netlist in functional mode. With make equivalence, which proves the
# synthesized netlist equal to the RTL, this proves the placed netlist equal to
# the RTL.
EQCHECK_PLACED_DIR = $(shell readlink -f build)/eqcheck_placed

.PHONY: equivalence-placed
equivalence-placed: $(FLOW_DIR)/placed.def
	rm -rf $(EQCHECK_PLACED_DIR)
	mkdir -p $(EQCHECK_PLACED_DIR)/in
	ODB=$(RESULTS)/3_place.odb NETLIST_OUT=$(EQCHECK_PLACED_DIR)/in/placed.v OMP_NUM_THREADS=$(EQCHECK_THREADS) \
	  $(PNR_EXE) -threads $(EQCHECK_THREADS) -exit flow/write_netlist.tcl
	cp $(SYNTH_DIR)/partridge.v $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_PLACED_DIR)/in/
	sh tools/eqcheck/job.sh pads > $(EQCHECK_PLACED_DIR)/in/pads.v
	sh tools/eqcheck/job.sh placed $(EQCHECK_THREADS) > $(EQCHECK_PLACED_DIR)/job.yaml
	cd $(EQCHECK_PLACED_DIR) && eqcheck --config job.yaml
