# Functional ECO patch of the routed lane

ECO_DIR := $(BUILD)/eco
ECO_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_LIBRARY)/asap7sc7p5t_*_$(vt)_SS_*.lib*)) \
	$(ECO_LIBRARY)/fakeregfile_128x64.lib
ECO_PATCH = python3 scripts/eco_patch.py --liberty $(ECO_LIBERTY)

# The old netlist is the routed lane of release 1.0, the new one is
# synthesized from the patched RTL.
ECO_OLD_NETLIST ?= $(BUILD)/rast_lane-$(REVISION)/results/asap7/rast_lane/base/6_final.v
ECO_NEW_NETLIST ?= $(ECO_DIR)/synth/rast_lane.v
ECO_LANE_PATCH := $(ECO_DIR)/patch/rast_lane-$(REVISION).json

.PHONY: eco-patch check-eco-patch check-eco-patch-bad

eco-patch: $(ECO_LANE_PATCH)

$(ECO_LANE_PATCH): $(ECO_OLD_NETLIST) $(ECO_NEW_NETLIST) scripts/eco_patch.py
	@$(ECO_PATCH) --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) --top rast_lane \
	  --patch $@ --report $(@:.json=.txt)

# patch of a small block, where one register takes a new function
ECO_CASES := tests/cases/eco_patch
ECO_TEST_DIR := $(ECO_DIR)/test

check-eco-patch:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "check-eco-patch: a block with a register gated by one more input and one taking the open sum of an adder"
	@$(ECO_PATCH) --top eco_small --old $(ECO_CASES)/old.v --new $(ECO_CASES)/new.v \
	  --patch $(ECO_TEST_DIR)/small.json --report $(ECO_TEST_DIR)/small.txt
	@python3 $(ECO_CASES)/expect.py $(ECO_TEST_DIR)/small.json
	@echo "check-eco-patch: PASS"

# The patcher must fail (status 1) on a new netlist with a live register that
# the old one lacks, and on a patch corrupted before its own check.
check-eco-patch-bad:
	@mkdir -p $(ECO_TEST_DIR)
	@failed=0; \
	echo "check-eco-patch-bad: a new netlist with a register that the old one lacks"; \
	$(ECO_PATCH) --top eco_small --old $(ECO_CASES)/old.v --new $(ECO_CASES)/new_extra_register.v \
	  --patch $(ECO_TEST_DIR)/extra.json --report $(ECO_TEST_DIR)/extra.txt > $(ECO_TEST_DIR)/extra.log; \
	status=$$?; cat $(ECO_TEST_DIR)/extra.log; \
	if [ $$status = 1 ] && grep -q "third_reg" $(ECO_TEST_DIR)/extra.log; then \
	  echo "check-eco-patch-bad: the extra register was found, as it must"; \
	else echo "check-eco-patch-bad: ended with status $$status without naming the extra register"; failed=1; fi; \
	echo "check-eco-patch-bad: a patch with a changed pin moved to a wrong net"; \
	$(ECO_PATCH) --top eco_small --old $(ECO_CASES)/old.v --new $(ECO_CASES)/new.v --test-corrupt \
	  --patch $(ECO_TEST_DIR)/corrupt.json --report $(ECO_TEST_DIR)/corrupt.txt > $(ECO_TEST_DIR)/corrupt.log; \
	status=$$?; cat $(ECO_TEST_DIR)/corrupt.log; \
	if [ $$status = 1 ] && grep -q "still differ" $(ECO_TEST_DIR)/corrupt.log; then \
	  echo "check-eco-patch-bad: the self-check found the wrong net, as it must"; \
	else echo "check-eco-patch-bad: ended with status $$status instead of failing its self-check"; failed=1; fi; \
	if [ -f $(ECO_TEST_DIR)/corrupt.json ]; then \
	  echo "check-eco-patch-bad: the corrupted patch was written"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "check-eco-patch-bad: PASS"; else echo "check-eco-patch-bad: FAIL"; fi; \
	exit $$failed
