# partridge build: synthesis, floorplan, placement

FLOW_DIR := build/flow
NETLIST ?= build/synth/partridge.v
SDC ?= constraints/func.sdc
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/partridge/base
STAMPS := $(FLOW_DIR)/stamps
PYTHON ?= python3

# Core clock period in ns, read by the functional constraints. The layout is
# made at 150 MHz whatever CORE_PERIOD says; CORE_PERIOD = 7.5 times the
# measurements at 133.3 MHz.
LAYOUT_PERIOD := 6.667
CORE_PERIOD ?= $(LAYOUT_PERIOD)
export CORE_PERIOD

-include tools/synth.mk
include tools/flow.mk

.PHONY: all synth floorplan place cts route gds final final-picture scan-picture path-classes clock-report clock-report-fails layout-timing timing picture routed-picture check check-fails check-placed port-compare port-compare-fails ci signoff clean views views-fails FORCE
.DELETE_ON_ERROR:
all: place

synth: $(NETLIST)

# A stage is redone when the hash of its inputs changes. The hash file is rewritten
# only then, so make sees no change when a file is merely touched.
define inputs_hash
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(2); echo "$(NETLIST) $(SDC) $(THREADS) $(LAYOUT_PERIOD)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FLOOR_INPUTS := $(NETLIST) $(SDC) flow/config.mk tools/flow.mk flow/pads.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/supply_feed.tcl \
  flow/layer_rc.tcl
PLACE_INPUTS := $(STAMPS)/floorplan.hash flow/scan_stitch.tcl
CTS_INPUTS := $(STAMPS)/place.hash flow/layout.mk flow/post_cts.tcl
ROUTE_INPUTS := $(STAMPS)/cts.hash flow/global_route.tcl flow/post_global_route.tcl flow/fill_cells.tcl flow/bond_pads.tcl
GDS_INPUTS := $(STAMPS)/route.hash flow/fill_rules.json flow/fill.py

$(eval $(call inputs_hash,floorplan,$(FLOOR_INPUTS)))
$(eval $(call inputs_hash,place,$(PLACE_INPUTS)))
$(eval $(call inputs_hash,cts,$(CTS_INPUTS)))
$(eval $(call inputs_hash,route,$(ROUTE_INPUTS)))
$(eval $(call inputs_hash,gds,$(GDS_INPUTS)))

# Floorplan: pads, scan flops, SRAMs, rows and power grid
floorplan: $(FLOW_DIR)/floorplan.def
$(FLOW_DIR)/floorplan.def: $(STAMPS)/floorplan.hash
	rm -rf $(RESULTS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(ORFS) do-yosys do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl

# Placement: global, scan stitching, repair and detailed, then timing repair on
# the legal placement. The clock tree starts from the repaired database.
place: $(FLOW_DIR)/placed.def
$(FLOW_DIR)/placed.def: $(STAMPS)/place.hash $(FLOW_DIR)/floorplan.def
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	ODB=$(RESULTS)/3_3_place_gp.odb DEF=$(FLOW_DIR)/global_placed.def $(PNR_SCRIPT) flow/write_def.tcl
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl

# Clock tree onward. flow/config.mk is an input of the floorplan, so these
# stages take their settings from flow/layout.mk, which includes it.
LAYOUT_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/layout.mk

cts: $(FLOW_DIR)/cts.def
$(FLOW_DIR)/cts.def: $(STAMPS)/cts.hash $(FLOW_DIR)/placed.def
	$(LAYOUT_ORFS) do-cts
	ODB=$(RESULTS)/4_cts.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl

route: $(FLOW_DIR)/routed.def
$(FLOW_DIR)/routed.def: $(STAMPS)/route.hash $(FLOW_DIR)/cts.def
	$(LAYOUT_ORFS) do-route
	ODB=$(RESULTS)/5_1_grt.odb DEF=$(FLOW_DIR)/global_routed.def $(PNR_SCRIPT) flow/write_def.tcl
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl

# core_clk insertion delay and skew against the specification's limits, from
# the tree's database at the slow corner in mode func and, once routed, from the
# routed DEF in OpenROAD at every mode and corner. Every run is a session of its
# own, because figures mix when one session holds several corners.
SLOW_LIBS = $$($(ORFS) -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')
TYPICAL_LIBS = $$($(ORFS) -s print-SLOW_LIB_FILES | \
  sed 's/^SLOW_LIB_FILES: //; s/_slow_1p08V_3p0V_125C/_typ_1p2V_3p3V_25C/g; s/_slow_1p08V_125C/_typ_1p20V_25C/g')
CLOCK_REPORT = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 OMP_NUM_THREADS=2
CLOCK_DIR ?= $(FLOW_DIR)
CLOCK_CTS = ODB=$(RESULTS)/4_cts.odb PARASITICS=estimated $(CLOCK_REPORT) $(PNR_EXE) -threads 2 -exit flow/clock_report.tcl
# The extraction rules hold one process corner and extraction reads no Liberty
# data, so the slow func session extracts once and the other routed sessions
# read its SPEF.
CLOCK_DEF ?= $(FLOW_DIR)/routed.def
CLOCK_ROUTED = DEF=$(CLOCK_DEF) SPEF=$(CLOCK_DIR)/clock_routed.spef SINK_LIST=$(CLOCK_DIR)/clock_sinks.txt \
  $(CLOCK_REPORT) openroad -no_splash -threads 2 -exit flow/clock_report.tcl
CLOCK_RUNS = func:fast func:typical shift:slow shift:fast capture:slow capture:fast bist:slow bist:fast
clock-report: $(FLOW_DIR)/cts.def
	@slow="$(SLOW_LIBS)"; fast="$(FAST_LIBS)"; typical="$(TYPICAL_LIBS)"; \
	measure() { \
	  case $$3 in slow) libs=$$slow ;; fast) libs=$$fast ;; typical) libs=$$typical ;; esac; \
	  report=$(CLOCK_DIR)/clock_$$1_$$2_$$3.rpt; mode=$$2; corner=$$3; shift 3; \
	  env MODE=$$mode CORNER=$$corner LIB_FILES="$$libs" SDC_FILE=constraints/$$mode.sdc "$$@" > $$report 2>&1; \
	  echo "exit $$?" >> $$report; \
	}; \
	mkdir -p $(CLOCK_DIR); \
	rm -f $(CLOCK_DIR)/clock_cts_*.rpt $(CLOCK_DIR)/clock_routed_*.rpt $(CLOCK_DIR)/clock_routed.spef \
	  $(CLOCK_DIR)/clock_sinks.txt $(CLOCK_DIR)/clock_cts_sinks.txt; \
	runs=cts:func:slow; \
	measure cts func slow FIND_SINKS=1 SINK_LIST=$(CLOCK_DIR)/clock_cts_sinks.txt $(CLOCK_CTS) & \
	if [ -f $(CLOCK_DEF) ]; then \
	  runs="$$runs routed:func:slow"; \
	  measure routed func slow PARASITICS=extracted FIND_SINKS=1 $(CLOCK_ROUTED); \
	  wait; count=0; \
	  for run in $(CLOCK_RUNS); do \
	    runs="$$runs routed:$$run"; \
	    measure routed $${run%:*} $${run#*:} PARASITICS=spef $(CLOCK_ROUTED) & \
	    count=$$((count + 1)); [ $$((count % 4)) -ne 0 ] || wait; \
	  done; \
	fi; \
	wait; failed=0; total=0; table=$(CLOCK_DIR)/clock_report.rpt; : > $$table; \
	for run in $$runs; do \
	  view=$${run%%:*}; report=$(CLOCK_DIR)/clock_$$(echo $$run | tr : _).rpt; total=$$((total + 1)); \
	  case $$run in *:func:slow) grep '^sram\|^clock source\|^gates ' $$report | sed "s/^/$$view: /" ;; esac; \
	  grep '^CLOCK' $$report | sed "s/^/$$view: /"; \
	  grep -q '^core_clk .*, pass$$' $$report && grep -q '^GATE_ENABLE .*, pass$$' $$report && grep -qx 'exit 0' $$report \
	    || failed=$$((failed + 1)); \
	  { grep '^core_clk ' $$report || echo "core_clk $$(echo $${run#*:} | tr : ' ') not measured, see $$report"; } \
	    | sed "s/^/$$view: /" >> $$table; \
	  { grep '^GATE_ENABLE ' $$report || echo "GATE_ENABLE $$(echo $${run#*:} | tr : ' ') not measured, see $$report"; } \
	    | sed "s/^/$$view: /" >> $$table; \
	done; \
	awk -v failed=$$failed -v total=$$total ' \
	  $$5 == "insertion" { \
	    run = $$1 " " $$3 " " $$4; sub(":", "", run); \
	    if ($$7 > insertion) { insertion = $$7; insertion_run = run } \
	    if ($$14 > skew) { skew = $$14; skew_run = run } \
	  } \
	  $$2 == "GATE_ENABLE" && $$5 == "setup" && $$7 == "hold" && $$6 != "none" && $$8 != "none" { \
	    run = $$1 " " $$3 " " $$4; sub(":", "", run); \
	    if (setup_run == "" || $$6 < setup) { setup = $$6; setup_run = run } \
	    if (hold_run == "" || $$8 < hold) { hold = $$8; hold_run = run } \
	  } \
	  { print } \
	  END { \
	    printf "CLOCK %s %d of %d runs within the limits", failed ? "FAIL" : "PASS", total - failed, total; \
	    if (insertion_run != "") \
	      printf ", worst insertion %.3f ns (%s), worst skew %.3f ns (%s)", insertion, insertion_run, skew, skew_run; \
	    if (setup_run != "") \
	      printf ", worst gate enable setup %.3f ns (%s), hold %.3f ns (%s)", setup, setup_run, hold, hold_run; \
	    printf "\n" \
	  }' $$table | tee $$table.new; \
	mv $$table.new $$table; \
	[ $$failed -eq 0 ]

# Bad inputs: a skew limit of 0.1 ns; a macro required 0.3 ns ahead of its read
# registers; copies of the func constraints in which one clock gate's
# enable gets 8 ns more setup uncertainty, its gating check is disabled, or every gate enable is
# a false path; and sink lists without the gates or without the registers of that gate's module.
# The gate is one without brackets in its name, which the timer would take as wildcards.
CLOCK_BAD = $(CLOCK_DIR)/bad
CLOCK_BAD_CASES = tight_gate:'gate enable setup -' disabled_gate:'set_disable_clock_gating_check in' \
  false_enables:'no setup or hold check' no_gates:'0 of [0-9]* clock gates on the core_clk tree' \
  missing_register:'.* behind gate .* is not a sink'
clock-report-fails: $(FLOW_DIR)/cts.def
	@mkdir -p $(CLOCK_BAD)
	CLOCK_MAX_SKEW=0.1 $(MAKE) --no-print-directory -o $(FLOW_DIR)/cts.def clock-report CLOCK_DIR=$(CLOCK_BAD)/skew \
	  > $(CLOCK_BAD)/skew.log 2>&1; \
	  status=$$?; grep '^CLOCK .* runs within the limits' $(CLOCK_BAD)/skew.log; \
	  test $$status -ne 0 && grep -q 'CLOCK FAIL .*, skew .* over 0.100 ns' $(CLOCK_BAD)/skew.log
	CLOCK_MAX_SRAM_LATE=-0.3 $(MAKE) --no-print-directory -o $(FLOW_DIR)/cts.def clock-report CLOCK_DIR=$(CLOCK_BAD)/sram \
	  > $(CLOCK_BAD)/sram.log 2>&1; \
	  status=$$?; grep '^CLOCK .* runs within the limits' $(CLOCK_BAD)/sram.log; \
	  test $$status -ne 0 && grep -q 'CLOCK FAIL .*, u_core.*u_macro clocked .* after its earliest read register, over -0.300 ns' \
	    $(CLOCK_BAD)/sram.log
	sinks=$(CLOCK_BAD)/skew/clock_cts_sinks.txt; \
	  gate=$$(sed -n '/\[/d; s|^gate \(.*\)/CLK$$|\1|p' $$sinks | head -n 1); \
	  test -n "$$gate" || { echo "no clock gate in $$sinks"; exit 1; }; \
	  module=$${gate%.*}; module=$${module%.*}; \
	  for case in $(CLOCK_BAD_CASES); do \
	    cp constraints/func.sdc $(CLOCK_BAD)/$${case%%:*}.sdc; cp $$sinks $(CLOCK_BAD)/$${case%%:*}.sinks; done; \
	  echo "set_clock_uncertainty -setup 8.0 [get_pins {$$gate/CLK}]" >> $(CLOCK_BAD)/tight_gate.sdc; \
	  echo "set_disable_clock_gating_check [get_cells {$$gate}]" >> $(CLOCK_BAD)/disabled_gate.sdc; \
	  echo 'set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *]' \
	    '-filter "lib_pin_name == GATE"]' >> $(CLOCK_BAD)/false_enables.sdc; \
	  grep -v '^gate ' $$sinks > $(CLOCK_BAD)/no_gates.sinks; \
	  grep -v -F "sink $$module." $$sinks > $(CLOCK_BAD)/missing_register.sinks
	@libs="$(SLOW_LIBS)"; \
	for case in $(CLOCK_BAD_CASES); do \
	  name=$${case%%:*}; \
	  env MODE=func CORNER=slow LIB_FILES="$$libs" SDC_FILE=$(CLOCK_BAD)/$$name.sdc SINK_LIST=$(CLOCK_BAD)/$$name.sinks \
	    $(CLOCK_CTS) > $(CLOCK_BAD)/$$name.rpt 2>&1; \
	  status=$$?; grep '^GATE_ENABLE\|^gates \|^CLOCK FAIL' $(CLOCK_BAD)/$$name.rpt | head -n 6 | sed "s/^/$$name: /"; \
	  if [ $$status -eq 0 ] || ! grep -q "^CLOCK FAIL func slow, $${case#*:}" $(CLOCK_BAD)/$$name.rpt; then \
	    echo "clock-report-fails: $$name did not fail for its reason"; exit 1; fi; \
	done
	@echo "clock-report-fails: every bad input fails for its reason"

# Setup and hold of the tree's database and of the routed DEF, one corner a session
FAST_LIBS = $$($(ORFS) -s print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')
LAYOUT_TIMING = SDC_FILE=$(SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
TIMING_LINES = '^corner\|^worst\|^tns'
layout-timing: $(FLOW_DIR)/cts.def
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  ODB=$(RESULTS)/4_cts.odb PARASITICS=estimated CORNER=$$corner LIB_FILES="$$libs" $(LAYOUT_TIMING) \
	    $(PNR_SCRIPT) flow/layout_timing.tcl > $(FLOW_DIR)/timing_cts_$$corner.rpt || exit 1; \
	  grep $(TIMING_LINES) $(FLOW_DIR)/timing_cts_$$corner.rpt | sed 's/^/cts: /'; \
	  if [ -f $(FLOW_DIR)/routed.def ]; then \
	    DEF=$(FLOW_DIR)/routed.def PARASITICS=extracted SPEF=$(FLOW_DIR)/timing_routed.spef CORNER=$$corner \
	      LIB_FILES="$$libs" $(LAYOUT_TIMING) openroad -no_splash -threads $(THREADS) -exit flow/layout_timing.tcl \
	      > $(FLOW_DIR)/timing_routed_$$corner.rpt || exit 1; \
	    grep $(TIMING_LINES) $(FLOW_DIR)/timing_routed_$$corner.rpt | sed 's/^/routed: /'; \
	  fi; \
	done

# Finishing: metal fill and final report, then the seal ring, the GDS with
# pads, bond pads and SRAMs, and Activ and GatPoly fill
IHP_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
IHP_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
SEAL_RING = $(CURDIR)/$(FLOW_DIR)/objects/sealring.gds
# The seal ring cell's width runs along y, so the die's height is given as width.
DIE_SIZE := $(shell awk '$$2 == "DIE_AREA" { print $$6, $$7 }' flow/config.mk)

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/gds.hash $(FLOW_DIR)/routed.def
	$(LAYOUT_ORFS) do-finish
	cp $(RESULTS)/6_final.def $(FLOW_DIR)/final.def
	$(IHP_KLAYOUT) -r $(IHP_SCRIPTS)/sealring.py -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) \
	  -rd output=$(SEAL_RING)
	$(LAYOUT_ORFS) SEAL_GDS=$(SEAL_RING) do-gds
	klayout -zz -r flow/fill.py -rd input=$(RESULTS)/6_1_merged.gds -rd output=$@

# Last stage: the scan enable's delay chain on the routed database, then the
# GDS with pads, bond pads, seal ring and fill as above. The chain grows from
# SCAN_EN_FIRST_CELLS delay cells, one at a time, until scan_en holds by
# SCAN_EN_HOLD_MARGIN at every sink in the capture mode at the slow and fast
# corners, on the routed trial extracted as sign-off extracts it.
FINAL_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/partridge/final
FINAL_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/partridge/final
FINAL_INPUTS := $(STAMPS)/gds.hash flow/scan_enable.tcl flow/layer_rc.tcl flow/fastroute.tcl flow/fill_rules.json flow/extract.tcl \
  flow/scan_enable_timing.tcl constraints/capture.sdc constraints/test.tcl constraints/board.tcl
$(eval $(call inputs_hash,final,$(FINAL_INPUTS)))
SCAN_EN_FIRST_CELLS ?= 3
SCAN_EN_LAST_CELLS ?= 9
SCAN_EN_HOLD_MARGIN ?= 0.25

final: $(FINAL_RESULTS)/6_final.gds
$(FINAL_RESULTS)/6_final.gds: $(STAMPS)/final.hash $(RESULTS)/6_final.gds
	rm -rf $(FINAL_RESULTS) $(FINAL_REPORTS)
	mkdir -p $(FINAL_RESULTS) $(FINAL_REPORTS) $(FLOW_DIR)/logs/ihp-sg13g2/partridge/final
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: layer for name, layer in rules["layers"].items() if not name.startswith("Top")}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=1)' flow/fill_rules.json $(FINAL_RESULTS)/fill_rules_metal1_5.json
	@cells=$(SCAN_EN_FIRST_CELLS); \
	while :; do \
	  trial=$(FINAL_RESULTS)/trial_$$cells; mkdir -p $$trial; \
	  START_ODB=$(RESULTS)/6_final.odb ECO_ODB=$$trial/6_final.odb ECO_DEF=$$trial/6_final.def \
	    ECO_NETLIST=$$trial/6_final.v FILL_RULES=$(FINAL_RESULTS)/fill_rules_metal1_5.json \
	    ECO_REPORTS=$$trial LIB_FILES="$(SLOW_LIBS)" PROJECT_ROOT=$(CURDIR) SCAN_EN_DELAY_CELLS=$$cells \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(PNR_SCRIPT) flow/scan_enable.tcl > $$trial/scan_enable.log 2>&1 \
	    || { tail -n 20 $$trial/scan_enable.log; exit 1; }; \
	  DEF=$$trial/6_final.def SPEF=$$trial/extracted.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $$trial/extract.log 2>&1 \
	    || { tail -n 20 $$trial/extract.log; exit 1; }; \
	  sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $$trial/extracted.spef > $$trial/slow_1p08V_125C.spef; \
	  sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $$trial/extracted.spef > $$trial/fast_1p32V_m40C.spef; \
	  grep -q '^\*C_UNIT 1.12 PF$$' $$trial/slow_1p08V_125C.spef && grep -q '^\*C_UNIT 0.88 PF$$' $$trial/fast_1p32V_m40C.spef \
	    || { echo "no C_UNIT line in $$trial/extracted.spef"; exit 1; }; \
	  $(MAKE) --no-print-directory scan-enable-timing SCAN_TIMING_ODB=$$trial/6_final.odb \
	    SCAN_TIMING_SPEF_DIR=$$trial SCAN_TIMING_DIR=$$trial/timing > $$trial/timing.log 2>&1; \
	  worst=$$(awk '$$1 == "SCAN_EN" && $$3 == "hold" && $$5 == "endpoints" { print $$8 }' $$trial/timing/*.log \
	    | sort -g | head -n 1); \
	  echo "scan_en chain of $$cells delay cells: worst hold $${worst:-none} ns at its sinks (margin $(SCAN_EN_HOLD_MARGIN))"; \
	  corners=$$(grep -l '^SCAN_EN [A-Za-z0-9_]* hold scan_flop_SCE ' $$trial/timing/*.log | wc -l); \
	  [ -n "$$worst" ] && [ $$corners -eq 2 ] || { cat $$trial/timing.log; exit 1; }; \
	  if awk -v worst=$$worst -v margin=$(SCAN_EN_HOLD_MARGIN) 'BEGIN { exit !(worst >= margin) }'; then break; fi; \
	  [ $$cells -lt $(SCAN_EN_LAST_CELLS) ] || { echo "no chain up to $(SCAN_EN_LAST_CELLS) cells holds"; exit 1; }; \
	  cells=$$((cells + 1)); \
	done; \
	grep '^SCAN_ECO' $$trial/scan_enable.log | grep -v '^SCAN_ECO removed'; \
	cp $$trial/6_final.odb $$trial/6_final.def $$trial/6_final.v $(FINAL_RESULTS)/; \
	echo $$cells > $(FINAL_RESULTS)/scan_en_delay_cells.txt
	cp $(RESULTS)/6_final.sdc $(FINAL_RESULTS)/
	$(LAYOUT_ORFS) FLOW_VARIANT=final SEAL_GDS=$(SEAL_RING) do-gds
	klayout -zz -r flow/fill.py -rd input=$(FINAL_RESULTS)/6_1_merged.gds -rd output=$@

# Reports on the placed design
timing: $(FLOW_DIR)/placed_timing.rpt
$(FLOW_DIR)/placed_timing.rpt: $(FLOW_DIR)/placed.def
	ODB=$(RESULTS)/3_place.odb SDC_FILE=$(RESULTS)/3_place.sdc \
	  LIB_FILES="$$($(ORFS) -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(PNR_SCRIPT) flow/report_timing.tcl > $@
	tail -n 20 $@

picture: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

routed-picture: $(FLOW_DIR)/routed.png
$(FLOW_DIR)/routed.png: $(FLOW_DIR)/routed.def
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# The final layout, for the README
final-picture: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FINAL_RESULTS)/6_final.gds
	DEF=$(FINAL_RESULTS)/6_final.def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# The scan enable's delay chain near its pad and its nets, highlighted. Highlights
# need the GUI, which runs offscreen; the script ends it.
scan-picture: $(FLOW_DIR)/scan.png
$(FLOW_DIR)/scan.png: $(FINAL_RESULTS)/6_final.gds flow/scan_picture.tcl flow/picture_read.tcl
	DEF=$(FINAL_RESULTS)/6_final.def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui \
	  flow/scan_picture.tcl > $(FLOW_DIR)/scan_picture.log 2>&1
	test -s $@

check: $(FLOW_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk

clean:
	rm -rf $(FLOW_DIR)

# The check must fail on a floorplan with one bank turned upside down.
check-fails: $(FLOW_DIR)/placed.def
	sed -E '0,/u_bank.u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist \+ FIXED \( ([0-9]+) ([0-9]+) \) FS/s//u_bank.u_sram.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( \1 \2 ) N/' \
	  $< > $(FLOW_DIR)/rotated_bank.def
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/rotated_bank.def --config flow/config.mk

# The placed design against each mode's constraints: no unconstrained endpoint,
# no constraint that matches nothing, legal macros and connected supplies
MODES := func shift capture bist
check-placed: $(FLOW_DIR)/placed.def
	@for mode in $(MODES); do \
	  ODB=$(RESULTS)/3_place.odb SDC_FILE=constraints/$$mode.sdc CHECK_REPORT=$(FLOW_DIR)/check_setup_$$mode.txt \
	    LIB_FILES="$$($(ORFS) -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	    $(PNR_SCRIPT) flow/check_placed.tcl > $(FLOW_DIR)/check_placed_$$mode.log 2>&1; \
	  status=$$?; \
	  if sed -n '/CHECK SDC BEGIN/,/CHECK SDC END/p' $(FLOW_DIR)/check_placed_$$mode.log | grep -E 'WARNING|ERROR|Error'; then \
	    echo "mode $$mode: a constraint matches nothing"; status=1; fi; \
	  grep 'CHECK' $(FLOW_DIR)/check_placed_$$mode.log | grep -v 'SDC' | sed "s/^/$$mode: /"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Every output of the working tree's RTL against release 1.0 at every clock edge and
# output change, in every bench run of design.json
port-compare:
	bash scripts/port_compare.sh

# The comparison must stop at the planted spi_miso fault in every run
PORT_FAULT_DIR := build/port_compare/fault
port-compare-fails:
	! bash scripts/port_compare.sh --fault $(PORT_FAULT_DIR)
	@logs=$$(ls $(PORT_FAULT_DIR)/logs/*.log 2> /dev/null); \
	missed=$$(grep -L '^PORT MISMATCH spi_miso at' $$logs); \
	if [ -z "$$logs" ] || [ -n "$$missed" ]; then echo "port-compare-fails: no spi_miso mismatch in $${missed:-any run}"; exit 1; fi
	@echo "port-compare-fails: every run stops at the planted spi_miso mismatch"

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# Whole sign-off from the committed sources: fails on any miss
signoff:
	bash scripts/signoff.sh

# Sign-off scripts of the project's own
-include tools/sim.mk
-include flow/measure.mk
-include flow/views.mk
-include flow/bonding.mk
-include flow/port_timing.mk
-include flow/scan_timing.mk
-include eco/mask.mk
-include tools/mask.mk
-include eco/bist_restart.mk
-include tools/restart.mk

# Worst setup and hold by class of path (SRAM read data, SRAM inputs, ports,
# crossings, registers by unit) at one corner: make path-classes
# PATH_STAGE=place|cts|routed PATH_CORNER=slow|fast. The routed stage reads
# the SPEF that make layout-timing extracts.
PATH_STAGE ?= place
PATH_CORNER ?= slow
PATH_ODB_place = $(RESULTS)/3_place.odb
PATH_ODB_cts = $(RESULTS)/4_cts.odb
path-classes:
	@libs="$(SLOW_LIBS)"; [ $(PATH_CORNER) = slow ] || libs="$(FAST_LIBS)"; \
	case $(PATH_STAGE) in \
	  place) run="ODB=$(PATH_ODB_place) CLOCKS=ideal PARASITICS=placement $(PNR_SCRIPT)" ;; \
	  cts) run="ODB=$(PATH_ODB_cts) CLOCKS=propagated PARASITICS=placement $(PNR_SCRIPT)" ;; \
	  routed) run="DEF=$(FLOW_DIR)/routed.def SPEF=$(FLOW_DIR)/timing_routed.spef CLOCKS=propagated PARASITICS=spef \
	    openroad -no_splash -threads $(THREADS) -exit" ;; \
	esac; \
	env LIB_FILES="$$libs" SDC_FILE=$(SDC) PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $$run flow/path_classes.tcl > $(FLOW_DIR)/path_classes_$(PATH_STAGE)_$(PATH_CORNER).rpt 2>&1; \
	status=$$?; grep '^CLASS\|^Error\|ERROR' $(FLOW_DIR)/path_classes_$(PATH_STAGE)_$(PATH_CORNER).rpt; exit $$status
