# Project checks beside sign-off

include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODEL := rtl/macros/fakeregfile_128x64.sv
CHECK_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY := $(foreach vt,LVT SLVT RVT,$(CHECK_LIBRARY)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_LIBRARY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(CHECK_LIBRARY)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_LIBRARY)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_LIBRARY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(CHECK_LIBRARY)/fakeregfile_128x64.lib

# Check the newest database of each level, so that the routed netlist
# replaces the placed one once the router has written it. Set CHECK_LANE_NETLIST
# or CHECK_TOP_NETLIST to check another netlist.
CHECK_STAGES := 3_place 4_cts 5_route 6_final
CHECK_LANE_RESULTS := $(BUILD)/rast_lane-$(REVISION)/results/asap7/rast_lane/base
CHECK_TOP_RESULTS := $(BUILD)/rast_top-$(REVISION)/results/asap7/rast_top/base
newest_database = $(or $(firstword $(shell ls -t $(wildcard $(foreach stage,$(CHECK_STAGES),$(1)/$(stage).odb)) 2>/dev/null)),$(1)/3_place.odb)
CHECK_LANE_DB ?= $(call newest_database,$(CHECK_LANE_RESULTS))
CHECK_TOP_DB ?= $(call newest_database,$(CHECK_TOP_RESULTS))
CHECK_LANE_NETLIST ?= $(CHECKS_DIR)/rast_lane-$(REVISION).v
CHECK_TOP_NETLIST ?= $(CHECKS_DIR)/rast_top-$(REVISION).v

# Rewrite a netlist whenever its database is missing, so that a stale copy
# never stands in for it.
.PHONY: checks-missing-database
$(CHECKS_DIR)/rast_lane-$(REVISION).v: $(or $(wildcard $(CHECK_LANE_DB)),checks-missing-database)
	$(call write_check_netlist,$(CHECK_LANE_DB),$@)
$(CHECKS_DIR)/rast_top-$(REVISION).v: $(or $(wildcard $(CHECK_TOP_DB)),checks-missing-database)
	$(call write_check_netlist,$(CHECK_TOP_DB),$@)

.PHONY: checks check-scan-lane check-scan-top check-reset check-vt check-equiv-lane check-equiv-top \
	check-bad-inputs

checks: check-scan-lane check-scan-top check-reset check-vt check-equiv-lane check-equiv-top check-bad-inputs

# scan shift through every chain
SCAN_SHIFT = python3 scripts/scan_shift.py --cell-models $(CHECK_CELL_MODELS) --model $(CHECK_MACRO_MODEL) \
	--testbench tb/scan_shift_tb.sv --simulator '$(CHECK_SIM_NETLIST)'

check-scan-lane: $(CHECK_LANE_NETLIST)
	$(SCAN_SHIFT) --netlist $(CHECK_LANE_NETLIST) --top rast_lane --chains 8 --clock clk \
	  --work $(CHECKS_DIR)/scan_lane

# The top runs with the six lanes as their own netlists.
check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	$(SCAN_SHIFT) --netlist $(CHECK_TOP_NETLIST) --top rast_top --chains 9 --block rast_lane=$(CHECK_LANE_NETLIST) \
	  --clock clk --clock ring_clk --hold rst_n=1 --hold ring_rst_n=1 --work $(CHECKS_DIR)/scan_top

# no unknown control output after reset, on the RTL and the netlists
RESET_XPROP = python3 scripts/reset_xprop.py --model $(CHECK_MACRO_MODEL)
RESET_RTL = --simulator '$(CHECK_SIM_RTL)' --rtl $(RTL_FILES)
RESET_NETLIST = --simulator '$(CHECK_SIM_NETLIST)' --cell-models $(CHECK_CELL_MODELS)
RESET_LANE = --testbench tb/rast_lane_reset_tb.sv --bench-top rast_lane_reset_tb
RESET_TOP = --testbench tb/rast_top_reset_tb.sv --bench-top rast_top_reset_tb

check-reset: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	@failed=0; \
	$(RESET_XPROP) --name rast_lane-rtl $(RESET_LANE) $(RESET_RTL) --work $(CHECKS_DIR)/reset_lane_rtl || failed=1; \
	$(RESET_XPROP) --name rast_top-rtl $(RESET_TOP) $(RESET_RTL) --work $(CHECKS_DIR)/reset_top_rtl || failed=1; \
	$(RESET_XPROP) --name rast_lane-netlist $(RESET_LANE) $(RESET_NETLIST) --netlist $(CHECK_LANE_NETLIST) \
	  --top rast_lane --work $(CHECKS_DIR)/reset_lane_netlist || failed=1; \
	$(RESET_XPROP) --name rast_top-netlist $(RESET_TOP) $(RESET_NETLIST) --netlist $(CHECK_TOP_NETLIST) \
	  --top rast_top --block rast_lane=$(CHECK_LANE_NETLIST) --work $(CHECKS_DIR)/reset_top_netlist || failed=1; \
	if [ $$failed = 0 ]; then echo "check-reset: PASS"; else echo "check-reset: FAIL"; fi; \
	exit $$failed

# threshold flavours against the specification's 25% of SLVT cells
check-vt: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	python3 scripts/vt_mix.py --limit 25 --level rast_lane=$(CHECK_LANE_NETLIST) --level rast_top=$(CHECK_TOP_NETLIST)

# equivalence of each level's netlist with its RTL, with scan_en held low
check-equiv-lane: $(CHECK_LANE_NETLIST)
	$(EQUIV_RUN) --top rast_lane --netlist $(CHECK_LANE_NETLIST) --rtl $(RTL_FILES) --lib $(CHECK_LIBERTY) \
	  --job $(EQUIV_LANE_SETTINGS) --hints $(SYNTH_LANE)/rast_lane/stages --work $(CHECKS_DIR)/equiv_lane

check-equiv-top: $(CHECK_TOP_NETLIST)
	$(EQUIV_RUN) --top rast_top --netlist $(CHECK_TOP_NETLIST) --rtl $(RTL_FILES) --lib $(CHECK_LIBERTY) \
	  --job $(EQUIV_TOP_SETTINGS) --hints $(SYNTH_TOP)/rast_top/stages --blackbox rast_lane \
	  --work $(CHECKS_DIR)/equiv_top

# Equivalence of a level's netlist with revision A's scan-inserted netlist,
# which revision B starts from. The scan ports stay and scan_en is free, so
# the proof covers the chain order too. LEVEL is lane or top.
LEVEL ?= lane
SCAN_GOLDEN_LANE := $(BUILD)/rast_lane-a/results/asap7/rast_lane/base/rast_lane_scan.v
SCAN_GOLDEN_TOP := $(BUILD)/rast_top-a/results/asap7/rast_top/base/rast_top_scan.v

.PHONY: check-equiv-scan check-equiv-scan-lane check-equiv-scan-top check-equiv-scan-bad
check-equiv-scan: check-equiv-scan-$(LEVEL)

check-equiv-scan-lane: $(CHECK_LANE_NETLIST)
	$(EQUIV_SCAN_RUN) --top rast_lane --golden $(SCAN_GOLDEN_LANE) --netlist $(CHECK_LANE_NETLIST) \
	  --lib $(CHECK_LIBERTY) --job $(EQUIV_SCAN_LANE_SETTINGS) --work $(CHECKS_DIR)/equiv_scan_lane-$(REVISION)

# The lanes are boxes with the ports of revision A's scan-inserted lane.
check-equiv-scan-top: $(CHECK_TOP_NETLIST)
	$(EQUIV_SCAN_RUN) --top rast_top --golden $(SCAN_GOLDEN_TOP) --netlist $(CHECK_TOP_NETLIST) \
	  --lib $(CHECK_LIBERTY) --job $(EQUIV_SCAN_TOP_SETTINGS) --blackbox rast_lane=$(SCAN_GOLDEN_LANE) \
	  --work $(CHECKS_DIR)/equiv_scan_top-$(REVISION)

# The proof must find the fault in a copy of the lane's netlist with the scan
# inputs of two chain flops swapped, and end with status 1.
check-equiv-scan-bad: $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "check-equiv-scan-bad: swapping the scan inputs of two chain flops"
	python3 $(BAD_CASES)/bad_scan_order/swap_scan_inputs.py $(CHECK_LANE_NETLIST) $(CHECKS_DIR)/bad/scan_order.v
	@$(EQUIV_SCAN_RUN) --top rast_lane --golden $(SCAN_GOLDEN_LANE) --netlist $(CHECKS_DIR)/bad/scan_order.v \
	  --lib $(CHECK_LIBERTY) --job $(EQUIV_SCAN_LANE_SETTINGS) --work $(CHECKS_DIR)/bad/equiv_scan; \
	status=$$?; \
	if [ $$status = 1 ]; then echo "check-equiv-scan-bad: the proof found the swapped chain, as it must"; \
	else echo "check-equiv-scan-bad: the proof ended with status $$status instead of finding the fault"; exit 1; fi

# Run every check on its bad input. A check passes here only when it ends
# with its fault status (1), because status 2 means it could not run.
BAD_CASES := tests/cases
expect_fault = { $(2); status=$$?; \
	if [ $$status = 1 ]; then echo "check-bad-inputs: $(1) found the fault, as it must"; \
	else echo "check-bad-inputs: $(1) ended with status $$status instead of finding the fault"; failed=1; fi; }

check-bad-inputs: $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bad
	@failed=0; \
	echo "check-bad-inputs: scan shift on a lane netlist with one chain cut"; \
	python3 $(BAD_CASES)/bad_scan_chain/break_chain.py $(CHECK_LANE_NETLIST) $(CHECKS_DIR)/bad/scan_chain.v || failed=1; \
	$(call expect_fault,scan shift,$(SCAN_SHIFT) --netlist $(CHECKS_DIR)/bad/scan_chain.v --top rast_lane \
	  --chains 8 --clock clk --work $(CHECKS_DIR)/bad/scan_lane); \
	echo "check-bad-inputs: reset on an RTL copy with a reset removed"; \
	python3 $(BAD_CASES)/bad_reset/drop_reset.py rtl $(CHECKS_DIR)/bad/rtl || failed=1; \
	$(call expect_fault,reset,$(RESET_XPROP) --name rast_top-rtl-bad $(RESET_TOP) --simulator '$(CHECK_SIM_RTL)' \
	  --rtl $(addprefix $(CHECKS_DIR)/bad/,$(RTL_FILES)) --work $(CHECKS_DIR)/bad/reset_top); \
	echo "check-bad-inputs: threshold flavours of a netlist with 33% SLVT cells"; \
	$(call expect_fault,vt mix,python3 scripts/vt_mix.py --limit 25 \
	  --level vt_mix_bad=$(BAD_CASES)/bad_vt_mix/netlist.v); \
	echo "check-bad-inputs: equivalence of a netlist with a wrong gate"; \
	$(call expect_fault,equivalence,$(EQUIV_RUN) --top bad_equiv_parity \
	  --netlist $(BAD_CASES)/bad_equiv/parity_netlist.v --rtl $(BAD_CASES)/bad_equiv/parity.sv \
	  --lib $(CHECK_LIBERTY) --job $(EQUIV_LANE_SETTINGS) --work $(CHECKS_DIR)/bad/equiv); \
	if [ $$failed = 0 ]; then echo "check-bad-inputs: PASS"; else echo "check-bad-inputs: FAIL"; fi; \
	exit $$failed
