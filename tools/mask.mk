# Release 2.1: synthesis of the strip-mask patch with gatesyn and its
# equivalence with eqcheck
#
#   make mask-synth             the patched RTL whole (sign-off's synthesized netlist)
#                               and its two new modules alone (the ECO's cells)
#   make mask-equivalence       the patched synthesis against the patched RTL
#   make mask-equivalence-eco   the ECO's final netlist against the patched synthesis

.PHONY: mask-synth mask-equivalence mask-equivalence-eco

MASK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MASK_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_dl* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_* \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_sighold

mask-synth: $(MASK_SYNTH_DIR)/partridge.v $(MASK_LOGIC_DIR)/strip_mask_registers.v $(MASK_LOGIC_DIR)/strip_mask_match.v

# The whole patched RTL, by the release's own script, run in the patched copy
$(MASK_SYNTH_DIR)/partridge.v: $(MASK_SRC)/patched tools/synth.tcl
	rm -rf $(MASK_SYNTH_DIR)
	mkdir -p $(MASK_SYNTH_DIR)
	cd $(MASK_SRC) && CORE_PERIOD=$(LAYOUT_PERIOD) gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(MASK_SYNTH_DIR) \
	  $(SYNTH_THREADS) > $(CURDIR)/$(MASK_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(CURDIR)/$(MASK_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(MASK_SYNTH_DIR)/synth.log

# Each new module alone, with the budget of its place in release 2.0
$(MASK_LOGIC_DIR)/%.v: $(MASK_SRC)/patched eco/%.sdc tools/mask.mk
	@mkdir -p $(@D)
	gatesyn --top $* --lib $(MASK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(MASK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(MASK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --threads $(SYNTH_THREADS) $(foreach cell,$(MASK_DONT_USE),--dont-use '$(cell)') --sdc eco/$*.sdc --same-polarity \
	  -o $@ $(MASK_SRC)/rtl/clock_gate.v $(MASK_SRC)/rtl/$*.v > $(@:.v=.log) 2>&1 || { tail -n 20 $(@:.v=.log); exit 1; }
	@grep -h 'FLOW-040' $(@:.v=.log)

MASK_EQCHECK_DIR = $(shell readlink -f build)/mask_eqcheck
mask-equivalence: $(MASK_SYNTH_DIR)/partridge.v
	rm -rf $(MASK_EQCHECK_DIR)
	mkdir -p $(MASK_EQCHECK_DIR)/in
	cp -r $(MASK_SYNTH_DIR)/partridge.v $(MASK_SYNTH_DIR)/reference.v $(MASK_SYNTH_DIR)/reference.v.boxes \
	  $(MASK_SYNTH_DIR)/stages $(MASK_EQCHECK_DIR)/in/
	sh tools/eqcheck/job.sh rtl $(MASK_SYNTH_DIR)/reference.findings $(EQCHECK_THREADS) > $(MASK_EQCHECK_DIR)/job.yaml
	cd $(MASK_EQCHECK_DIR) && eqcheck --config job.yaml

MASK_EQCHECK_ECO_DIR = $(shell readlink -f build)/mask_eqcheck_eco
mask-equivalence-eco: $(MASK_RESULTS)/6_final.def $(MASK_SYNTH_DIR)/partridge.v
	rm -rf $(MASK_EQCHECK_ECO_DIR)
	mkdir -p $(MASK_EQCHECK_ECO_DIR)/in
	ODB=$(MASK_RESULTS)/6_final.odb NETLIST_OUT=$(MASK_EQCHECK_ECO_DIR)/in/placed.v OMP_NUM_THREADS=$(EQCHECK_THREADS) \
	  $(PNR_EXE) -threads $(EQCHECK_THREADS) -exit flow/write_netlist.tcl
	cp $(MASK_SYNTH_DIR)/partridge.v $(MASK_SYNTH_DIR)/reference.v.boxes $(MASK_EQCHECK_ECO_DIR)/in/
	sh tools/eqcheck/job.sh pads > $(MASK_EQCHECK_ECO_DIR)/in/pads.v
	sh tools/eqcheck/job.sh placed $(EQCHECK_THREADS) > $(MASK_EQCHECK_ECO_DIR)/job.yaml
	cd $(MASK_EQCHECK_ECO_DIR) && eqcheck --config job.yaml
