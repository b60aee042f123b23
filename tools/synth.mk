# Synthesis with gatesyn: make synth

SYNTH_DIR := build/synth
SYNTH_THREADS := 4
SYNTH_INPUTS = $(sort $(wildcard rtl/*.v)) tools/synth.tcl $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

.PHONY: FORCE
FORCE:

# The stamp holds a hash of the inputs' content and of the tool version. It is
# rewritten only when that changes, so a file that is merely touched reruns nothing.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); gatesyn --version; echo threads $(SYNTH_THREADS) core period $(LAYOUT_PERIOD); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs changed"; fi

$(SYNTH_DIR)/partridge.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	CORE_PERIOD=$(LAYOUT_PERIOD) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@touch $@

include tools/eqcheck/eqcheck.mk
