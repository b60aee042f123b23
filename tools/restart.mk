# Release 2.2: synthesis of the BIST restart patch with gatesyn and its
# equivalence with eqcheck
#
#   make restart-synth             the patched RTL whole (sign-off's synthesized netlist)
#   make restart-equivalence       the patched synthesis against the patched RTL
#   make restart-equivalence-eco   the ECO's final netlist against the patched synthesis

.PHONY: restart-synth restart-equivalence restart-equivalence-eco

restart-synth: $(RESTART_SYNTH_DIR)/partridge.v

$(RESTART_SYNTH_DIR)/partridge.v: $(RESTART_SRC)/patched tools/synth.tcl
	rm -rf $(RESTART_SYNTH_DIR)
	mkdir -p $(RESTART_SYNTH_DIR)
	cd $(RESTART_SRC) && CORE_PERIOD=$(LAYOUT_PERIOD) gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(RESTART_SYNTH_DIR) \
	  $(SYNTH_THREADS) > $(CURDIR)/$(RESTART_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(RESTART_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(RESTART_SYNTH_DIR)/synth.log

RESTART_EQCHECK_DIR = $(shell readlink -f build)/restart_eqcheck
restart-equivalence: $(RESTART_SYNTH_DIR)/partridge.v
	rm -rf $(RESTART_EQCHECK_DIR)
	mkdir -p $(RESTART_EQCHECK_DIR)/in
	cp -r $(RESTART_SYNTH_DIR)/partridge.v $(RESTART_SYNTH_DIR)/reference.v $(RESTART_SYNTH_DIR)/reference.v.boxes \
	  $(RESTART_SYNTH_DIR)/stages $(RESTART_EQCHECK_DIR)/in/
	sh tools/eqcheck/job.sh rtl $(RESTART_SYNTH_DIR)/reference.findings $(EQCHECK_THREADS) > $(RESTART_EQCHECK_DIR)/job.yaml
	cd $(RESTART_EQCHECK_DIR) && eqcheck --config job.yaml

RESTART_EQCHECK_ECO_DIR = $(shell readlink -f build)/restart_eqcheck_eco
restart-equivalence-eco: $(RESTART_RESULTS)/6_final.def $(RESTART_SYNTH_DIR)/partridge.v
	rm -rf $(RESTART_EQCHECK_ECO_DIR)
	mkdir -p $(RESTART_EQCHECK_ECO_DIR)/in
	ODB=$(RESTART_RESULTS)/6_final.odb NETLIST_OUT=$(RESTART_EQCHECK_ECO_DIR)/in/placed.v OMP_NUM_THREADS=$(EQCHECK_THREADS) \
	  $(PNR_EXE) -threads $(EQCHECK_THREADS) -exit flow/write_netlist.tcl
	cp $(RESTART_SYNTH_DIR)/partridge.v $(RESTART_SYNTH_DIR)/reference.v.boxes $(RESTART_EQCHECK_ECO_DIR)/in/
	sh tools/eqcheck/job.sh pads > $(RESTART_EQCHECK_ECO_DIR)/in/pads.v
	sh tools/eqcheck/job.sh placed $(EQCHECK_THREADS) > $(RESTART_EQCHECK_ECO_DIR)/job.yaml
	cd $(RESTART_EQCHECK_ECO_DIR) && eqcheck --config job.yaml
