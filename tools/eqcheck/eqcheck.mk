# Equivalence of the synthesized netlist with the RTL: make eqcheck

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
EQCHECK_DIR = $(shell readlink -f build)/eqcheck
EQCHECK_THREADS := 4

.PHONY: eqcheck
eqcheck: $(SYNTH_DIR)/partridge.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(SYNTH_DIR)/partridge.v $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes \
	  $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/
	sh tools/eqcheck/job.sh $(SYNTH_DIR)/reference.findings $(EQCHECK_THREADS) > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml
