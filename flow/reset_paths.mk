# Reset pin fanout check

RESET_PATHS_DIR := $(BUILD)/reset_paths
RESET_SDC ?= constraints/rast_top_func.sdc
RESET_LOG ?= $(RESET_PATHS_DIR)/reset_paths.log
RESET_BAD_NETLIST := $(RESPIN_DIR)/synth/rast_top.v

# Take RESET_NETLIST from the command line alone, because the four-state reset
# check's include gives a variable of that name a value of its own.
RESET_PATHS_NETLIST := $(if $(filter command line,$(origin RESET_NETLIST)),$(RESET_NETLIST))

# $(call reset_paths_check,NETLIST): the check on one netlist of the top, in OpenSTA
reset_paths_check = RESET_NETLIST=$(1) RESET_SDC=$(RESET_SDC) sta -no_init -no_splash -exit scripts/check_reset_paths.tcl

.PHONY: reset-paths reset-paths-bad

reset-paths:
	@if [ -z "$(RESET_PATHS_NETLIST)" ]; then \
	  echo "reset-paths: cannot run: name the netlist, make reset-paths RESET_NETLIST=FILE"; exit 2; \
	fi
	@mkdir -p $(RESET_PATHS_DIR)
	$(call reset_paths_check,$(RESET_PATHS_NETLIST)) 2>&1 | tee $(RESET_LOG)

# Release 2.0's top must fail on the asynchronous clear of both synchronizers
# and on the clear arc at the ring synchronizer's output. Exit 2 (the check
# could not run) or a failure for another reason does not count. The netlist
# is not remade here, because its prerequisites copy the sources of every
# release again whenever a bench file changes.
reset-paths-bad:
	@if [ ! -f $(RESET_BAD_NETLIST) ]; then \
	  echo "reset-paths-bad: needs $(RESET_BAD_NETLIST), not found (make respin-synth)"; exit 2; \
	fi
	@mkdir -p $(RESET_PATHS_DIR)
	@status=0; \
	$(call reset_paths_check,$(RESET_BAD_NETLIST)) > $(RESET_PATHS_DIR)/reset_paths_bad.log 2>&1 || status=$$?; \
	cat $(RESET_PATHS_DIR)/reset_paths_bad.log; \
	if [ $$status -ne 1 ]; then \
	  echo "reset-paths-bad: the check ended with status $$status, not with its FAIL verdict"; exit 1; \
	fi; \
	for pair in rst_n:u_core_reset ring_rst_n:u_ring_reset; do \
	  port=$${pair%%:*}; sync=$${pair##*:}; \
	  grep -Eq "^reset-paths: $$port endpoint $$sync[./]reset_stage[12]\S* \(asynchronous set or clear\)$$" \
	    $(RESET_PATHS_DIR)/reset_paths_bad.log \
	    || { echo "reset-paths-bad: $$port reaches no asynchronous set or clear pin of $$sync"; exit 1; }; \
	  grep -Eq "^reset-paths: $$port FAIL: asynchronous set or clear pins [1-9]" $(RESET_PATHS_DIR)/reset_paths_bad.log \
	    || { echo "reset-paths-bad: $$port does not fail on its asynchronous set or clear pins"; exit 1; }; \
	done; \
	for target in "hold register" "request flop"; do \
	  grep -Eq "^reset-paths: timing ring_rst_n through the synchronizer output to $$target, set and clear arcs: .*\(Reg Set/Clr\)$$" \
	    $(RESET_PATHS_DIR)/reset_paths_bad.log \
	    || { echo "reset-paths-bad: ring_rst_n does not reach the $$target through a clear arc"; exit 1; }; \
	done
	@echo "reset-paths-bad: PASS, release 2.0's top fails on the asynchronous clear of both reset synchronizers"
