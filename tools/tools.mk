# Tool settings

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

FLOW_THREADS ?= 8

# The layout's hook that estimates parasitics from the extraction rules
export ESTIMATE_RULES_HOOK := $(CURDIR)/tools/estimate_rules.tcl

# $(call synthesize,SCRIPT,NETLIST,REPORT_DIR,SDC): one level from rtl/
define synthesize
	mkdir -p $(3)
	LANE_COLUMNS=$(LANE_COLUMNS) $(SYNTH_EXE) --run-record $(3)/run.json tools/$(1) $(2) $(3) $(4) $(RTL_FILES) 2>&1 | tee $(3)/synth.log
endef

# Run the stock flow's stages with laypnr in place of openroad, since it
# reads the same commands and Tcl.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)
