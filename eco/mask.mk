# Release 2.1: the strip-mask patch and its ECO on release 2.0's final database
#
#   make mask-sources   rtl/, model/, tb/ and constraints/ copied to build/mask/src and patched
#   make mask-eco       the ECO, its GDS and netlist (build/flow/results/.../mask)

MASK_DIR := build/mask
MASK_SRC := $(MASK_DIR)/src
MASK_SYNTH_DIR := $(MASK_DIR)/synth
MASK_LOGIC_DIR := $(MASK_DIR)/logic
MASK_PATCH := eco/strip_mask.patch
MASK_SRC_INPUTS = $(MASK_PATCH) $(sort $(wildcard rtl/*.v model/*.py tb/*.sv tb/*.sh tb/netlist/*.sv constraints/*))
MASK_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/partridge/mask
MASK_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/partridge/mask
MASK_CHAIN_MAX := 560

.PHONY: mask-sources mask-eco mask-picture port-compare-mask port-compare-mask-fails

# The copy is made again whenever the patch or a source changes.
$(MASK_DIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(MASK_SRC_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "mask sources: inputs changed"; fi

mask-sources: $(MASK_SRC)/patched
$(MASK_SRC)/patched: $(MASK_DIR)/src.sha256
	rm -rf $(MASK_SRC)
	mkdir -p $(MASK_SRC)
	cp -r rtl model tb constraints $(MASK_SRC)/
	patch -d $(MASK_SRC) -p1 --no-backup-if-mismatch --forward < $(MASK_PATCH)
	touch $@

# The ECO, on release 2.0's final database: cells, places, joins and routes,
# then the repair on the routed layout as sign-off extracts it, and the fill
MASK_INPUTS := $(STAMPS)/final.hash eco/strip_mask.tcl eco/strip_mask_repair.tcl eco/strip_mask_procs.tcl \
  $(MASK_LOGIC_DIR)/strip_mask_registers.v $(MASK_LOGIC_DIR)/strip_mask_match.v flow/fastroute.tcl \
  flow/fill_rules.json flow/extract.tcl constraints/func.sdc constraints/functional.tcl
$(eval $(call inputs_hash,mask,$(MASK_INPUTS)))
MASK_ENV = LIB_FILES="$(SLOW_LIBS)" SDC_FILE=constraints/func.sdc CORE_PERIOD=$(LAYOUT_PERIOD) \
  PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

mask-eco: $(MASK_RESULTS)/6_final.gds
$(MASK_RESULTS)/6_final.def: $(STAMPS)/mask.hash $(FINAL_RESULTS)/6_final.gds
	rm -rf $(MASK_RESULTS) $(MASK_REPORTS)
	mkdir -p $(MASK_RESULTS)/routed $(MASK_REPORTS) $(FLOW_DIR)/logs/ihp-sg13g2/partridge/mask
	START_ODB=$(FINAL_RESULTS)/6_final.odb ECO_ODB=$(MASK_RESULTS)/routed/6_final.odb \
	  ECO_DEF=$(MASK_RESULTS)/routed/6_final.def ECO_REPORTS=$(MASK_REPORTS) \
	  MASK_REGISTERS_NETLIST=$(MASK_LOGIC_DIR)/strip_mask_registers.v MASK_MATCH_NETLIST=$(MASK_LOGIC_DIR)/strip_mask_match.v \
	  SCAN_CHAIN_MAX=$(MASK_CHAIN_MAX) $(MASK_ENV) \
	  $(PNR_SCRIPT) eco/strip_mask.tcl > $(MASK_REPORTS)/strip_mask.log 2>&1 \
	  || { tail -n 20 $(MASK_REPORTS)/strip_mask.log; exit 1; }
	DEF=$(MASK_RESULTS)/routed/6_final.def SPEF=$(MASK_RESULTS)/routed/extracted.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(MASK_REPORTS)/extract.log 2>&1 \
	  || { tail -n 20 $(MASK_REPORTS)/extract.log; exit 1; }
	sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(MASK_RESULTS)/routed/extracted.spef > $(MASK_RESULTS)/routed/slow.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(MASK_RESULTS)/routed/slow.spef || { echo "no C_UNIT line in the extracted SPEF"; exit 1; }
	cp $(FINAL_RESULTS)/fill_rules_metal1_5.json $(MASK_RESULTS)/
	START_ODB=$(MASK_RESULTS)/routed/6_final.odb ECO_ODB=$(MASK_RESULTS)/6_final.odb ECO_DEF=$@.new \
	  ECO_NETLIST=$(MASK_RESULTS)/6_final.v ECO_REPORTS=$(MASK_REPORTS) RELEASE_CELLS=$(MASK_REPORTS)/release_cells.txt \
	  SPEF=$(MASK_RESULTS)/routed/slow.spef FILL_RULES=$(MASK_RESULTS)/fill_rules_metal1_5.json $(MASK_ENV) \
	  $(PNR_SCRIPT) eco/strip_mask_repair.tcl > $(MASK_REPORTS)/strip_mask_repair.log 2>&1 \
	  || { tail -n 20 $(MASK_REPORTS)/strip_mask_repair.log; exit 1; }
	@grep -h '^MASK_ECO' $(MASK_REPORTS)/strip_mask.log $(MASK_REPORTS)/strip_mask_repair.log \
	  | grep -v ' on \|^MASK_ECO join\|new flops ahead'
	mv $@.new $@

$(MASK_RESULTS)/6_final.gds: $(MASK_RESULTS)/6_final.def
	cp $(FINAL_RESULTS)/6_final.sdc $(MASK_RESULTS)/
	$(LAYOUT_ORFS) FLOW_VARIANT=mask SEAL_GDS=$(SEAL_RING) do-gds
	klayout -zz -r flow/fill.py -rd input=$(MASK_RESULTS)/6_1_merged.gds -rd output=$@

# The ECO's layout with its new cells highlighted. Highlights need the GUI,
# which runs offscreen; the script ends it.
mask-picture: $(FLOW_DIR)/mask.png
$(FLOW_DIR)/mask.png: $(MASK_RESULTS)/6_final.gds eco/strip_mask_picture.tcl flow/picture_read.tcl
	DEF=$(MASK_RESULTS)/6_final.def PNG=$(abspath $@) PROJECT_ROOT=$(CURDIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui \
	  eco/strip_mask_picture.tcl > $(FLOW_DIR)/mask_picture.log 2>&1
	test -s $@

# Release 2.1's patched RTL against release 2.0 in every bench run of release 2.0, with every
# mask disabled; spi_miso may differ only in the read frames of the five new registers
port-compare-mask: $(MASK_SRC)/patched
	bash scripts/port_compare.sh --mask build/port_compare_mask

# The comparison must stop at the planted spi_miso fault in every run
port-compare-mask-fails: $(MASK_SRC)/patched
	! bash scripts/port_compare.sh --mask --fault build/port_compare_mask/fault
	@logs=$$(ls build/port_compare_mask/fault/logs/*.log 2> /dev/null); \
	missed=$$(grep -L '^PORT MISMATCH spi_miso at' $$logs); \
	if [ -z "$$logs" ] || [ -n "$$missed" ]; then echo "port-compare-mask-fails: no spi_miso mismatch in $${missed:-any run}"; exit 1; fi
	@echo "port-compare-mask-fails: every run stops at the planted spi_miso mismatch"

# The ECO's netlist without bond pads, corner cells and pad fillers, for the
# netlist simulations and the power table
$(SIM_DIR)/mask.v: $(MASK_RESULTS)/6_final.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST_OUT=$@ $(SIM_PNR) flow/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -n 20 $(@:.v=.log); exit 1; }
