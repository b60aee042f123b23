# Netlist simulation with Poppy: make scan-sim bist-sim xsim sim-fails

SIM_DIR := build/sim
NETLIST_SIM ?= $(SIM_DIR)/placed.v
SIM_OUT ?= $(SIM_DIR)
SIM_EXTRA ?=
SIM_SEED ?= 1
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

.PHONY: scan-sim bist-sim xsim sim-fails

# Netlists of saved stages, without bond pads, corner cells and pad fillers
$(SIM_DIR)/placed.v: $(RESULTS)/3_place.odb
$(SIM_DIR)/routed.v: $(RESULTS)/5_route.odb
$(SIM_DIR)/final.v: $(RESULTS)/6_final.odb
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
	$(call sim_run,scan,tb/netlist/scan_shift_tb.sv,scan_shift_tb,+flops=$(SCAN_FLOPS),SCAN)

bist-sim: $(NETLIST_SIM)
	$(call sim_run,bist,tb/spi_master.sv tb/netlist/bist_tb.sv,bist_tb,,BIST)

xsim: $(NETLIST_SIM)
	$(call sim_run,xsim,tb/spi_master.sv tb/netlist/power_up_tb.sv,power_up_tb,,XSIM)

# Faults the three runs must find, each in a copy under build/sim/fault: chain 3's output
# tied low, read bit 0 of the Y peak list's SRAM stuck at 1, and the seed clock divider
# without its reset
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
	! $(FAULT_MAKE) bist-sim NETLIST_SIM=$(FAULT_DIR)/stuck_list_y.v SIM_EXTRA=$(FAULT_DIR)/sram_stuck.v
	grep -q '^BIST_FAIL 0x800' $(FAULT_DIR)/bist.log
	! $(FAULT_MAKE) xsim NETLIST_SIM=$(FAULT_DIR)/reset_cut.v
	grep -q '^XSIM seed_clk unknown after reset' $(FAULT_DIR)/xsim.log
	@echo "sim-fails: each fault found"
