# Layout tools and the calls into OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
THREADS := 8

ORFS = CORE_PERIOD=$(LAYOUT_PERIOD) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  SDC_FILE=$(abspath $(SDC)) \
  NUM_CORES=$(THREADS)

# Run a Tcl script of OpenROAD commands in the router's shell
PNR_SCRIPT = OMP_NUM_THREADS=$(THREADS) $(PNR_EXE) -threads $(THREADS) -exit
