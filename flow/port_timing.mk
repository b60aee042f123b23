# Seed port lag and pad delays of the final layout, with sign-off's parasitics

PORT_DEF ?= $(FINAL_RESULTS)/6_final.def
PORT_SPEF_DIR ?= build/signoff/partridge_150/parasitics
PORT_SDC ?= constraints/func.sdc
PORT_DIR ?= $(MEASURE_DIR)/ports
PORT_THREADS ?= 2
PORT_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: port-delays port-delays-fails

# Libraries of each corner, with the kit's pad views that sign-off reads
PORT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PORT_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
port_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib $(PORT_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach macro,$(PORT_SRAMS),$(PORT_KIT)/sg13g2_sram/lib/$(macro)_$(3).lib)
PORT_LIBS_slow_1p08V_125C = $(call port_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
PORT_LIBS_fast_1p32V_m40C = $(call port_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# One session of flow/port_delays.tcl: corner, SPEF folder, output folder. The
# session's exit status is appended to its output, which the table reads.
port_session = CORNER=$(1) SPEF_DIR=$(2) LIB_FILES="$(PORT_LIBS_$(1))" DEF=$(PORT_DEF) SDC_FILE=$(PORT_SDC) \
  PORT_OUT=$(3)/$(1).txt PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 OMP_NUM_THREADS=$(PORT_THREADS) \
  openroad -no_splash -threads $(PORT_THREADS) -exit flow/port_delays.tcl > $(3)/$(1).log 2>&1; \
  echo "exit $$?" >> $(3)/$(1).txt

PORT_TABLE = $(PYTHON) scripts/port_delays.py

# Both corners side by side, each in a session of its own, because figures
# mix when one session holds several corners
port-delays:
	@mkdir -p $(PORT_DIR)
	@rm -f $(foreach corner,$(PORT_CORNERS),$(PORT_DIR)/$(corner).txt $(PORT_DIR)/$(corner).log)
	@start=$$(date +%s); \
	$(foreach corner,$(PORT_CORNERS),{ $(call port_session,$(corner),$(PORT_SPEF_DIR),$(PORT_DIR)); } & ) \
	wait; echo "port-delays: sessions took $$(($$(date +%s) - start)) s"
	$(PORT_TABLE) --rst $(MEASURE_DIR)/port_delays.rst $(foreach corner,$(PORT_CORNERS),$(PORT_DIR)/$(corner).txt)

# Bad inputs: the fast session's output without seed_data[5], with a garbled
# figure, and with seed_valid changing 0.2 ns before seed_clk's edge; a SPEF
# folder without the fast corner's file, and one whose fast file holds only
# its first 20 nets.
PORT_BAD = $(PORT_DIR)/bad
PORT_SLOW = $(PORT_DIR)/slow_1p08V_125C.txt
PORT_FAST_FILE = fast_1p32V_m40C.txt
PORT_FAST = $(PORT_DIR)/$(PORT_FAST_FILE)
PORT_MISSING = seed_data\[5\] is missing
PORT_GARBLED = line .* does not parse
PORT_EARLY = seed_valid changes 0.2000 ns before
PORT_NO_SPEF = session fast_1p32V_m40C failed.*no parasitics of corner
PORT_THIN_SPEF = session fast_1p32V_m40C failed.*has no parasitics in
port-delays-fails:
	@test -f $(PORT_SLOW) -a -f $(PORT_FAST) || $(MAKE) --no-print-directory port-delays
	@rm -rf $(PORT_BAD); mkdir -p $(addprefix $(PORT_BAD)/,missing garbled early spef thin)
	grep -v -F 'seed_data[5]' $(PORT_FAST) > $(PORT_BAD)/missing/$(PORT_FAST_FILE)
	sed '/^seed seed_data\[7\] /s/ [0-9.-]*$$/ 1.2.3/' $(PORT_FAST) > $(PORT_BAD)/garbled/$(PORT_FAST_FILE)
	awk '$$1 == "seed" && $$2 == "seed_valid" { $$3 = sprintf("%.4f", $$5 - $$7 - 0.2) } { print }' $(PORT_FAST) \
	  > $(PORT_BAD)/early/$(PORT_FAST_FILE)
	$(call expect_failure,$(PORT_TABLE) $(PORT_SLOW) $(PORT_BAD)/missing/$(PORT_FAST_FILE),$(PORT_BAD)/missing.log,$(PORT_MISSING))
	$(call expect_failure,$(PORT_TABLE) $(PORT_SLOW) $(PORT_BAD)/garbled/$(PORT_FAST_FILE),$(PORT_BAD)/garbled.log,$(PORT_GARBLED))
	$(call expect_failure,$(PORT_TABLE) $(PORT_SLOW) $(PORT_BAD)/early/$(PORT_FAST_FILE),$(PORT_BAD)/early.log,$(PORT_EARLY))
	for corner in slow_1p08V_125C typ_1p20V_25C; do \
	  ln -s $(abspath $(PORT_SPEF_DIR))/$$corner.spef $(PORT_BAD)/spef/$$corner.spef; done
	$(call port_session,fast_1p32V_m40C,$(PORT_BAD)/spef,$(PORT_BAD)/spef)
	$(call expect_failure,$(PORT_TABLE) $(PORT_SLOW) $(PORT_BAD)/spef/$(PORT_FAST_FILE),$(PORT_BAD)/spef.log,$(PORT_NO_SPEF))
	awk '/^\*D_NET/ { if (++nets > 20) exit } { print }' $(PORT_SPEF_DIR)/fast_1p32V_m40C.spef \
	  > $(PORT_BAD)/thin/fast_1p32V_m40C.spef
	$(call port_session,fast_1p32V_m40C,$(PORT_BAD)/thin,$(PORT_BAD)/thin)
	$(call expect_failure,$(PORT_TABLE) $(PORT_SLOW) $(PORT_BAD)/thin/$(PORT_FAST_FILE),$(PORT_BAD)/thin.log,$(PORT_THIN_SPEF))
	@echo "port-delays-fails: every bad input fails for its reason"
