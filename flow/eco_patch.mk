# Tests of the functional ECO patcher

ECO_PATCHER = python3 scripts/eco_patch.py --liberty $(CHECK_LIBERTY) --top eco_small
ECO_PATCHER_CASES := tests/cases/eco_patch
ECO_PATCHER_WORK := $(BUILD)/eco/patcher_test

.PHONY: check-eco-patch check-eco-patch-bad

# a small block with one register gated by one more input and one taking the
# open sum output of an adder
check-eco-patch:
	@mkdir -p $(ECO_PATCHER_WORK)
	@echo "check-eco-patch: patching the small block"
	@$(ECO_PATCHER) --old $(ECO_PATCHER_CASES)/old.v --new $(ECO_PATCHER_CASES)/new.v \
	  --out $(ECO_PATCHER_WORK)/small.json --report $(ECO_PATCHER_WORK)/small.txt
	@python3 $(ECO_PATCHER_CASES)/expect.py $(ECO_PATCHER_WORK)/small.json
	@echo "check-eco-patch: PASS"

# The patcher must fail (status 1) on a new netlist with a live register that
# the old one lacks, and on a patch corrupted before its own check.
check-eco-patch-bad:
	@mkdir -p $(ECO_PATCHER_WORK)
	@failed=0; \
	echo "check-eco-patch-bad: a new netlist with a register that the old one lacks"; \
	$(ECO_PATCHER) --old $(ECO_PATCHER_CASES)/old.v --new $(ECO_PATCHER_CASES)/new_extra_register.v \
	  --out $(ECO_PATCHER_WORK)/extra.json --report $(ECO_PATCHER_WORK)/extra.txt > $(ECO_PATCHER_WORK)/extra.log; \
	status=$$?; cat $(ECO_PATCHER_WORK)/extra.log; \
	if [ $$status = 1 ] && grep -q "third_reg" $(ECO_PATCHER_WORK)/extra.log; then \
	  echo "check-eco-patch-bad: the extra register was found, as it must"; \
	else echo "check-eco-patch-bad: ended with status $$status without naming the extra register"; failed=1; fi; \
	echo "check-eco-patch-bad: a patch with a changed pin moved to a wrong net"; \
	$(ECO_PATCHER) --old $(ECO_PATCHER_CASES)/old.v --new $(ECO_PATCHER_CASES)/new.v --test-corrupt \
	  --out $(ECO_PATCHER_WORK)/corrupt.json --report $(ECO_PATCHER_WORK)/corrupt.txt > $(ECO_PATCHER_WORK)/corrupt.log; \
	status=$$?; cat $(ECO_PATCHER_WORK)/corrupt.log; \
	if [ $$status = 1 ] && grep -q "still differ" $(ECO_PATCHER_WORK)/corrupt.log; then \
	  echo "check-eco-patch-bad: the self-check found the wrong net, as it must"; \
	else echo "check-eco-patch-bad: ended with status $$status instead of failing its self-check"; failed=1; fi; \
	if [ -f $(ECO_PATCHER_WORK)/corrupt.json ]; then \
	  echo "check-eco-patch-bad: the corrupted patch was written"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "check-eco-patch-bad: PASS"; else echo "check-eco-patch-bad: FAIL"; fi; \
	exit $$failed
