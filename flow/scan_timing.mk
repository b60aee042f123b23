# scan_en at every sink and rst_n's bound in the capture mode, on a routed
# layout with the sign-off command's parasitics: make scan-enable-timing

SCAN_TIMING_ODB ?= $(FINAL_RESULTS)/6_final.odb
SCAN_TIMING_SPEF_DIR ?= build/signoff/partridge_150/parasitics
SCAN_TIMING_SDC ?= constraints/capture.sdc
SCAN_TIMING_DIR ?= $(MEASURE_DIR)/scan_enable
SCAN_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: scan-enable-timing scan-enable-timing-fails

# One session a corner, side by side, since figures mix when one session holds
# several corners. A corner passes with its PASS line and exit 0.
scan_timing_session = CORNER=$(1) SPEF=$(2)/$(1).spef LIB_FILES="$(PORT_LIBS_$(1))" ODB=$(3) \
  SDC_FILE=$(4) PROJECT_ROOT=$(CURDIR) OMP_NUM_THREADS=2 $(PNR_EXE) -threads 2 -exit flow/scan_enable_timing.tcl \
  > $(5)/$(1).log 2>&1; echo "exit $$?" >> $(5)/$(1).log

define scan_timing_runs
	@mkdir -p $(5)
	@rm -f $(foreach corner,$(SCAN_TIMING_CORNERS),$(5)/$(corner).log)
	@$(foreach corner,$(SCAN_TIMING_CORNERS),{ $(call scan_timing_session,$(corner),$(1),$(2),$(3),$(5)); } & ) wait
	@failed=0; \
	for corner in $(SCAN_TIMING_CORNERS); do \
	  log=$(5)/$$corner.log; \
	  grep '^SCAN_EN\|^RST_N\|^Error\|ERROR' $$log; \
	  grep -q "^SCAN_EN $$corner PASS$$" $$log && grep -qx 'exit 0' $$log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(4): FAIL, $$failed of $(words $(SCAN_TIMING_CORNERS)) corners"; exit 1; fi; \
	echo "$(4): PASS at $(words $(SCAN_TIMING_CORNERS)) corners"
endef

scan-enable-timing:
	$(call scan_timing_runs,$(SCAN_TIMING_SPEF_DIR),$(SCAN_TIMING_ODB),$(SCAN_TIMING_SDC),scan-enable-timing,$(SCAN_TIMING_DIR))

# Bad inputs: the routed layout before the delay chain, extracted, where
# scan_en's hold fails at the scan flip-flops, and the final layout with
# capture constraints that hold scan_en at 0, so that no path leaves it.
SCAN_TIMING_BAD = $(SCAN_TIMING_DIR)/bad
scan-enable-timing-fails:
	@mkdir -p $(SCAN_TIMING_BAD)/no_chain
	@{ sed 's/^set_input_delay .*scan_en.*$$//' $(SCAN_TIMING_SDC); echo 'set_case_analysis 0 [get_ports scan_en]'; } \
	  > $(SCAN_TIMING_BAD)/held.sdc
	DEF=$(RESULTS)/6_final.def SPEF=$(SCAN_TIMING_BAD)/no_chain/extracted.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	  > $(SCAN_TIMING_BAD)/no_chain/extract.log 2>&1
	sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(SCAN_TIMING_BAD)/no_chain/extracted.spef \
	  > $(SCAN_TIMING_BAD)/no_chain/slow_1p08V_125C.spef
	sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(SCAN_TIMING_BAD)/no_chain/extracted.spef \
	  > $(SCAN_TIMING_BAD)/no_chain/fast_1p32V_m40C.spef
	! $(MAKE) --no-print-directory scan-enable-timing SCAN_TIMING_ODB=$(RESULTS)/6_final.odb \
	  SCAN_TIMING_SPEF_DIR=$(SCAN_TIMING_BAD)/no_chain SCAN_TIMING_DIR=$(SCAN_TIMING_BAD)/no_chain/timing \
	  > $(SCAN_TIMING_BAD)/no_chain.log 2>&1
	grep -q '^SCAN_EN slow_1p08V_125C FAIL hold of scan_flop_SCE: -' $(SCAN_TIMING_BAD)/no_chain.log
	grep -q '^SCAN_EN fast_1p32V_m40C FAIL hold of scan_flop_SCE: -' $(SCAN_TIMING_BAD)/no_chain.log
	! $(MAKE) --no-print-directory scan-enable-timing SCAN_TIMING_SDC=$(SCAN_TIMING_BAD)/held.sdc \
	  SCAN_TIMING_DIR=$(SCAN_TIMING_BAD)/held > $(SCAN_TIMING_BAD)/held.log 2>&1
	grep -q '^SCAN_EN slow_1p08V_125C FAIL setup: no timed path from scan_en' $(SCAN_TIMING_BAD)/held.log
	@echo "scan-enable-timing-fails: each bad input fails for its reason"
