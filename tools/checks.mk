# Tool commands of the project checks

# Simulate the checks' testbenches in four states. Netlists run without the
# cells' specify blocks, which a zero-delay run has no use for.
CHECK_SIM_RTL = $(SIM_EXE) sim --seed 1 --threads $(CHECK_THREADS) -f {files} --top {top}
CHECK_SIM_NETLIST = $(SIM_EXE) sim --seed 1 --threads $(CHECK_THREADS) -nospecify -f {files} --top {top}

# $(call write_check_netlist,DATABASE,NETLIST): the database's netlist, written by the router
define write_check_netlist
	@test -f $(1) || { echo "checks: $(1) is missing, so no netlist can be written"; exit 2; }
	@mkdir -p $(dir $(2))
	@echo "checks: writing $(2) from $(1)"
	@printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(1)) $(abspath $(2)).tmp > $(2).tcl
	@$(PNR_EXE) -exit -no_splash -threads $(CHECK_THREADS) $(2).tcl > $(2).log 2>&1 || { cat $(2).log; exit 2; }
	@mv $(2).tmp $(2)
endef

# Prove a netlist against the RTL. The reference is written by synthesis,
# and each level's settings are in its own file.
EQUIV_RUN = python3 tools/eqcheck_run.py --synthesis $(SYNTH_EXE) --prover $(EQUIV_EXE) --threads $(CHECK_THREADS)
EQUIV_LANE_SETTINGS := tools/eqcheck_lane.yml
EQUIV_TOP_SETTINGS := tools/eqcheck_top.yml

# Prove a netlist against revision A's scan-inserted netlist of its level,
# with the scan ports kept and scan_en free.
EQUIV_SCAN_RUN = python3 tools/eqcheck_scan.py --prover $(EQUIV_EXE) --threads $(CHECK_THREADS)
EQUIV_SCAN_LANE_SETTINGS := tools/eqcheck_scan_lane.yml
EQUIV_SCAN_TOP_SETTINGS := tools/eqcheck_scan_top.yml
