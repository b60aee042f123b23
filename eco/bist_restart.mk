# Release 2.2: the BIST restart patch and its ECO on release 2.1's final database
#
#   make restart-sources   release 2.1's patched sources copied to build/restart/src and patched
#   make restart-eco       the ECO, its GDS and netlist (build/flow/results/.../restart)

RESTART_DIR := build/restart
RESTART_SRC := $(RESTART_DIR)/src
RESTART_SYNTH_DIR := $(RESTART_DIR)/synth
RESTART_PATCH := eco/bist_restart.patch
RESTART_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/partridge/restart
RESTART_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/partridge/restart

.PHONY: restart-sources restart-eco restart-picture

$(RESTART_DIR)/src.sha256: $(MASK_DIR)/src.sha256 FORCE
	@mkdir -p $(@D)
	@sha256sum $(RESTART_PATCH) $(MASK_DIR)/src.sha256 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "restart sources: inputs changed"; fi

restart-sources: $(RESTART_SRC)/patched
$(RESTART_SRC)/patched: $(RESTART_DIR)/src.sha256 $(MASK_SRC)/patched
	rm -rf $(RESTART_SRC)
	mkdir -p $(RESTART_SRC)
	cp -r $(MASK_SRC)/rtl $(MASK_SRC)/model $(MASK_SRC)/tb $(MASK_SRC)/constraints $(RESTART_SRC)/
	patch -d $(RESTART_SRC) -p1 --no-backup-if-mismatch --forward < $(RESTART_PATCH)
	touch $@

# The ECO, on release 2.1's final database: three cells placed and routed,
# then the strip-mask ECO's repair on the routed layout as sign-off extracts
# it, and the fill
RESTART_INPUTS := $(STAMPS)/mask.hash $(RESTART_DIR)/src.sha256 eco/bist_restart.tcl eco/strip_mask_repair.tcl \
  eco/strip_mask_procs.tcl flow/fastroute.tcl flow/fill_rules.json flow/extract.tcl constraints/func.sdc \
  constraints/functional.tcl
$(eval $(call inputs_hash,restart,$(RESTART_INPUTS)))

restart-eco: $(RESTART_RESULTS)/6_final.gds
$(RESTART_RESULTS)/6_final.def: $(STAMPS)/restart.hash $(MASK_RESULTS)/6_final.gds
	rm -rf $(RESTART_RESULTS) $(RESTART_REPORTS)
	mkdir -p $(RESTART_RESULTS)/routed $(RESTART_REPORTS) $(FLOW_DIR)/logs/ihp-sg13g2/partridge/restart
	START_ODB=$(MASK_RESULTS)/6_final.odb ECO_ODB=$(RESTART_RESULTS)/routed/6_final.odb \
	  ECO_DEF=$(RESTART_RESULTS)/routed/6_final.def ECO_REPORTS=$(RESTART_REPORTS) $(MASK_ENV) \
	  $(PNR_SCRIPT) eco/bist_restart.tcl > $(RESTART_REPORTS)/bist_restart.log 2>&1 \
	  || { tail -n 20 $(RESTART_REPORTS)/bist_restart.log; exit 1; }
	DEF=$(RESTART_RESULTS)/routed/6_final.def SPEF=$(RESTART_RESULTS)/routed/extracted.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(RESTART_REPORTS)/extract.log 2>&1 \
	  || { tail -n 20 $(RESTART_REPORTS)/extract.log; exit 1; }
	sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(RESTART_RESULTS)/routed/extracted.spef > $(RESTART_RESULTS)/routed/slow.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(RESTART_RESULTS)/routed/slow.spef || { echo "no C_UNIT line in the extracted SPEF"; exit 1; }
	cp $(FINAL_RESULTS)/fill_rules_metal1_5.json $(RESTART_RESULTS)/
	START_ODB=$(RESTART_RESULTS)/routed/6_final.odb ECO_ODB=$(RESTART_RESULTS)/6_final.odb ECO_DEF=$@.new \
	  ECO_NETLIST=$(RESTART_RESULTS)/6_final.v ECO_REPORTS=$(RESTART_REPORTS) \
	  RELEASE_CELLS=$(RESTART_REPORTS)/release_cells.txt SPEF=$(RESTART_RESULTS)/routed/slow.spef \
	  FILL_RULES=$(RESTART_RESULTS)/fill_rules_metal1_5.json $(MASK_ENV) \
	  $(PNR_SCRIPT) eco/strip_mask_repair.tcl > $(RESTART_REPORTS)/repair.log 2>&1 \
	  || { tail -n 20 $(RESTART_REPORTS)/repair.log; exit 1; }
	@grep -h '^BIST_ECO\|^MASK_ECO' $(RESTART_REPORTS)/bist_restart.log $(RESTART_REPORTS)/repair.log
	mv $@.new $@

$(RESTART_RESULTS)/6_final.gds: $(RESTART_RESULTS)/6_final.def
	cp $(FINAL_RESULTS)/6_final.sdc $(RESTART_RESULTS)/
	$(LAYOUT_ORFS) FLOW_VARIANT=restart SEAL_GDS=$(SEAL_RING) do-gds
	klayout -zz -r flow/fill.py -rd input=$(RESTART_RESULTS)/6_1_merged.gds -rd output=$@

# The ECO's netlist without bond pads, corner cells and pad fillers, for the
# netlist simulations and the power table
$(SIM_DIR)/restart.v: $(RESTART_RESULTS)/6_final.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST_OUT=$@ $(SIM_PNR) flow/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -n 20 $(@:.v=.log); exit 1; }

# The ECO's layout with the sequencer and its new cells highlighted. Highlights
# need the GUI, which runs offscreen; the script ends it.
restart-picture: $(FLOW_DIR)/restart.png
$(FLOW_DIR)/restart.png: $(RESTART_RESULTS)/6_final.gds eco/bist_restart_picture.tcl flow/picture_read.tcl
	DEF=$(RESTART_RESULTS)/6_final.def PNG=$(abspath $@) ZOOM_PNG=$(abspath $(FLOW_DIR)/restart_cells.png) \
	  PROJECT_ROOT=$(CURDIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui \
	  eco/bist_restart_picture.tcl > $(FLOW_DIR)/restart_picture.log 2>&1
	test -s $@ && test -s $(FLOW_DIR)/restart_cells.png
