# Simulation with Poppy: the netlist runs and the four-state port comparison

SIM_DIR := build/sim
NETLIST_SIM ?= $(SIM_DIR)/placed.v
SIM_OUT ?= $(SIM_DIR)
SIM_EXTRA ?=
SIM_SEED ?= 1
SIM_BENCH ?= tb
SIM_THREADS := 4
SIM_PNR = OMP_NUM_THREADS=2 $(PNR_EXE) -threads 2 -exit

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog
SIM_CELLS := \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

.PHONY: scan-sim entry-sim bist-sim xsim sim-fails port-compare-4state port-compare-4state-fails port-compare-4state-mask

# Netlists of saved stages and of the final layout, without bond pads, corner cells and pad
# fillers
$(SIM_DIR)/placed.v: $(RESULTS)/3_place.odb
$(SIM_DIR)/routed.v: $(RESULTS)/5_route.odb
$(SIM_DIR)/final.v: $(FINAL_RESULTS)/6_final.odb
$(SIM_DIR)/placed.v $(SIM_DIR)/routed.v $(SIM_DIR)/final.v: flow/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$(filter %.odb,$^) NETLIST_OUT=$@ $(SIM_PNR) flow/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -n 20 $(@:.v=.log); exit 1; }

# One run: $(1) log name, $(2) benches, $(3) top, $(4) plusargs, $(5) prefix of the lines shown.
# The kit's cells run without their specify blocks, and the SRAMs as their functional models.
# A run passes only with exit 0 and its PASS line, so a bench that stops early fails too.
define sim_run
	@mkdir -p $(SIM_OUT)
	@printf '%s\n' -nospecify +define+FUNCTIONAL $(SIM_CELLS) $(SIM_EXTRA) $(NETLIST_SIM) $(2) > $(SIM_OUT)/$(1).f
	@echo "$(1): $(NETLIST_SIM)"
	@start=$$(date +%s); \
	poppy sim -f $(SIM_OUT)/$(1).f --top $(3) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) $(4) > $(SIM_OUT)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^$(5)[ _]|^BENCH|error|FATAL' $(SIM_OUT)/$(1).log | head -n 60; \
	echo "$(1): $$(( $$(date +%s) - start )) s, log $(SIM_OUT)/$(1).log"; \
	grep -q '^$(5) PASS' $(SIM_OUT)/$(1).log && [ $$status -eq 0 ]
endef

SCAN_FLOPS = $$(grep -c -E '^ *sg13g2_sdfrbpq?_[0-9]+ ' $(NETLIST_SIM))

scan-sim: $(NETLIST_SIM)
	$(call sim_run,scan,$(SIM_BENCH)/netlist/scan_shift_tb.sv,scan_shift_tb,+flops=$(SCAN_FLOPS),SCAN)

# Test mode entered and reset by the test timing rules, then shifted: every chain
# at its length, known from the reset, and the rules kept
ENTRY_PLUSARGS ?=
entry-sim: $(NETLIST_SIM)
	$(call sim_run,entry,$(SIM_BENCH)/netlist/test_entry_tb.sv,test_entry_tb,+flops=$(SCAN_FLOPS) $(ENTRY_PLUSARGS),ENTRY)

bist-sim: $(NETLIST_SIM)
	$(call sim_run,bist,$(SIM_BENCH)/spi_master.sv $(SIM_BENCH)/netlist/bist_tb.sv,bist_tb,,BIST)

xsim: $(NETLIST_SIM)
	$(call sim_run,xsim,$(SIM_BENCH)/spi_master.sv $(SIM_BENCH)/netlist/power_up_tb.sv,power_up_tb,,XSIM)

# Faults the three runs must find, each in a copy under build/sim/fault: chain 3's output
# tied low, read bit 0 of the Y peak list's SRAM stuck at 1, and the seed clock divider
# without its reset; and a test entry run on the good netlist whose test clock starts half
# a period after rst_n rises, against the test timing rule
FAULT_DIR := $(SIM_DIR)/fault
FAULT_FROM ?= $(NETLIST_SIM)

$(FAULT_DIR)/scan_cut.v: $(FAULT_FROM)
	@mkdir -p $(@D)
	sed '/scan_out_mux_3 /,/;/ s/\.A1([^)]*)/.A1(1'"'"'b0)/' $< > $@

$(FAULT_DIR)/stuck_list_y.v: $(FAULT_FROM)
	@mkdir -p $(@D)
	sed 's/^\( *\)RM_IHPSG13_1P_256x32_c2_bm_bist \(\\u_core\.u_list_y\.\)/\1RM_IHPSG13_1P_256x32_c2_bm_bist_stuck \2/' $< > $@

$(FAULT_DIR)/sram_stuck.v: $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
	@mkdir -p $(@D)
	sed -e 's/module SRAM_1P_behavioral_bm_bist\b/&_stuck/' -e 's/assign A_DOUT= *dr_r;/assign A_DOUT = dr_r | 1;/' $(word 1,$^) > $@
	sed -e 's/\bRM_IHPSG13_1P_256x32_c2_bm_bist\b/&_stuck/' -e 's/SRAM_1P_behavioral_bm_bist\b/&_stuck/' $(word 2,$^) >> $@

$(FAULT_DIR)/reset_cut.v: $(FAULT_FROM)
	@mkdir -p $(@D)
	sed '/u_divider\.divided\$$_DFF/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $< > $@

FAULT_MAKE = $(MAKE) --no-print-directory SIM_OUT=$(FAULT_DIR) FAULT_FROM=$(FAULT_FROM)

sim-fails: $(FAULT_DIR)/scan_cut.v $(FAULT_DIR)/stuck_list_y.v $(FAULT_DIR)/sram_stuck.v $(FAULT_DIR)/reset_cut.v
	rm -f $(FAULT_DIR)/*.log
	! $(FAULT_MAKE) scan-sim NETLIST_SIM=$(FAULT_DIR)/scan_cut.v
	grep -q '^SCAN chain 3: no length' $(FAULT_DIR)/scan.log
	! $(FAULT_MAKE) entry-sim ENTRY_PLUSARGS=+early_clock
	grep -q '^ENTRY rule: core_clk rose 25.0 ns after rst_n changed' $(FAULT_DIR)/entry.log
	! $(FAULT_MAKE) bist-sim NETLIST_SIM=$(FAULT_DIR)/stuck_list_y.v SIM_EXTRA=$(FAULT_DIR)/sram_stuck.v
	grep -q '^BIST_FAIL 0x800' $(FAULT_DIR)/bist.log
	! $(FAULT_MAKE) xsim NETLIST_SIM=$(FAULT_DIR)/reset_cut.v
	grep -q '^XSIM seed_clk unknown after reset' $(FAULT_DIR)/xsim.log
	@echo "sim-fails: each fault found"

# Port comparison with release 1.0 in four states, on the sources of the two-state one.
# $(1) folder, $(2) options of its script. Runs go four at once on one thread each, and each
# gets ten times the bench's own time limit, as in two states.
FOUR_STATE_DIR := build/port_compare/four_state
FOUR_STATE_BENCH := tb/hit_link.sv tb/spi_master.sv tb/partridge_tb.sv
four_state_log = $(1)/logs/$$(echo $(2) | tr -d + | tr = -).log

define four_state_runs
	@mkdir -p $(1)
	@bash scripts/port_compare.sh --sources $(2) $(1) > $(1)/sources.txt || { cat $(1)/sources.txt; exit 1; }
	@printf '%s\n' -nospecify +define+FUNCTIONAL $(SIM_CELLS) $$(cat $(1)/sources.txt) $(FOUR_STATE_BENCH) > $(1)/run.f
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(1)/new/design.json > $(1)/runs.txt && [ -s $(1)/runs.txt ] || { echo "$(1): no bench runs"; exit 1; }
	@limit=$$($(PYTHON) -c 'import json, sys; print(10 * json.load(open(sys.argv[1]))["bench"]["seconds"])' \
	  $(1)/new/design.json) || exit 1; \
	start=$$(date +%s); \
	xargs -P 4 -n 1 sh -c 'log=$(call four_state_log,$(1),$$2); begin=$$(date +%s); \
	  timeout $$1 poppy sim -f $(1)/run.f --top partridge_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 $$2 \
	    > $$log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - begin ))" > $$log.status' run $$limit < $(1)/runs.txt; \
	echo "$(1): ran in $$(( $$(date +%s) - start )) s, at most $$limit s a run"
endef

# A run passes with the bench's PASS line, a sample count, no port mismatch and exit 0.
# $(1) folder; named differences (release 2.1's mask registers) are shown with the counts.
define four_state_verdicts
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  log=$(call four_state_log,$(1),$$plusargs); \
	  read -r status seconds < $$log.status 2> /dev/null || { status=missing; seconds=0; }; \
	  counts=$$(sed -n 's/^PORT COMPARE \([0-9]* samples, [0-9]* [a-z_]* cycles\)$$/\1/p' $$log 2> /dev/null); \
	  named=$$(sed -n 's/^PORT NAMED //p' $$log 2> /dev/null); \
	  if [ $$status = missing ] || [ ! -s $$log ]; then reason="no log"; \
	  elif [ $$status = 124 ]; then reason="timed out"; \
	  elif grep -q '^PORT MISMATCH' $$log; then reason=$$(grep -m 1 '^PORT MISMATCH' $$log); \
	  elif ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then reason="bench did not pass"; \
	  elif [ $$status != 0 ]; then reason="exit $$status"; \
	  elif [ -z "$$counts" ]; then reason="no sample count"; \
	  else reason=; fi; \
	  if [ -z "$$reason" ]; then passed=$$((passed + 1)); echo "PASS $$plusargs: $$counts$${named:+, $$named}, $$seconds s"; \
	  else failed=$$((failed + 1)); echo "FAIL $$plusargs: $$reason, $$seconds s, log $$log"; fi; \
	done < $(1)/runs.txt; \
	echo "port compare in four states: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

port-compare-4state:
	$(call four_state_runs,$(FOUR_STATE_DIR))
	$(call four_state_verdicts,$(FOUR_STATE_DIR))

# Release 2.1's patched RTL against release 2.0 in four states (make port-compare-mask in two)
FOUR_STATE_MASK_DIR := build/port_compare_mask/four_state
port-compare-4state-mask: build/mask/src/patched
	$(call four_state_runs,$(FOUR_STATE_MASK_DIR),--mask)
	$(call four_state_verdicts,$(FOUR_STATE_MASK_DIR))

# Every run must stop at the planted spi_miso delay, after the power-up reset (100 ns)
port-compare-4state-fails:
	$(call four_state_runs,$(FOUR_STATE_DIR)/fault,--fault)
	@missed=0; \
	while read -r plusargs; do \
	  log=$(call four_state_log,$(FOUR_STATE_DIR)/fault,$$plusargs); \
	  read -r status seconds < $$log.status 2> /dev/null || { status=missing; seconds=0; }; \
	  mismatch=$$(grep -m 1 '^PORT MISMATCH' $$log 2> /dev/null); \
	  echo "$$plusargs: $${mismatch:-no mismatch}, exit $$status, $$seconds s"; \
	  echo "$$mismatch" | awk '$$3 == "spi_miso" && $$5 > 100 { found = 1 } END { exit !found }' \
	    && [ $$status != 0 ] && [ $$status != 124 ] || missed=$$((missed + 1)); \
	done < $(FOUR_STATE_DIR)/fault/runs.txt; \
	if [ $$missed -ne 0 ]; then echo "port-compare-4state-fails: $$missed runs missed the late spi_miso"; exit 1; fi
	@echo "port-compare-4state-fails: every run stops at the late spi_miso after reset"
