# Tile-rate benches
# Each run renders a case at full rate on one source tree, measures the
# steady tile or tile column period and checks every pixel word against the
# tree's reference model. The cases are generated into the build folder from
# that model.

include tools/rate.mk

RATE_DIR := $(BUILD)/rate
RATE_SRC ?=
RATE_TREE = $(patsubst %/,%,$(RATE_SRC))
RATE_WORK = $(RATE_DIR)/$(subst /,_,$(RATE_TREE))
RATE_RUN = python3 tb/run_rate_bench.py --simulator '$(RATE_SIM)'
RATE_GENERATE = PYTHONDONTWRITEBYTECODE=1 python3 tb/gen_rate_case.py

RATE_LANE_RUNS := lane_l1 lane_l2 lane_after lane_leaving lane_beside lane_small \
	lane_random_1 lane_random_2 lane_random_3 lane_slopes lane_over lane_empty_control
RATE_TOP_RUNS := top_t1 top_t2 top_t3_1 top_t3_2 top_t3_3 top_t4 top_empty_control
RATE_RELEASE_RUNS := lane_l1 lane_l2 top_t1 top_t2

# lane_over has 513 spans in every tile and layer, and the walker emits one span a cycle,
# so it must miss the rate
RATE_SLOW_RUNS := lane_over

# Listed misses of release 2.1. Each tile holds exactly the bound's spans, and an empty
# trapezoid follows each one-span trapezoid of rows 30 and 31. The walker spends a cycle on
# each of those drops. These runs pass only while they miss the rate with every word right,
# so remove a run from this list once the RTL meets the rate on it.
RATE_MISS_RUNS := lane_empty top_empty

# The lane bench starts with as many credits as the lane's input FIFO holds:
# 84 records from release 2.1, 8 in releases 1.0 to 2.0 and 3.0.
RATE_LANE_CREDITS ?= 84

# the tree's own fingerprint where make builds it, its model otherwise
RATE_BUILT_TREES := $(RESPIN_SRC) $(REPAIR_SRC)
RATE_TREE_INPUT = $(if $(filter $(RATE_BUILT_TREES),$(RATE_TREE)),$(RATE_TREE)/inputs.sha256,\
	$(RATE_TREE)/model/rast_model.py)

.PHONY: rate-bench rate-bench-release

# every run on RATE_SRC must render every word right, and all but the slow runs and the listed
# misses must meet the rate
rate-bench: $(RATE_WORK)/cases/done
	$(RATE_RUN) --source $(RATE_TREE) --cases $(RATE_WORK)/cases --work $(RATE_WORK)/runs \
	  --lane-plusargs +credits=$(RATE_LANE_CREDITS) $(addprefix --slow ,$(RATE_SLOW_RUNS)) \
	  $(addprefix --miss ,$(RATE_MISS_RUNS)) $(RATE_LANE_RUNS) $(RATE_TOP_RUNS) $(RATE_MISS_RUNS)

ifeq ($(filter $(RATE_BUILT_TREES),$(RATE_TREE)),)
$(RATE_TREE_INPUT):
	@echo "rate: RATE_SRC='$(RATE_SRC)' names no source tree with model/rast_model.py; build that tree first"
	@exit 2
endif

$(RATE_WORK)/cases/done: tb/gen_rate_case.py $(RATE_TREE_INPUT)
	@rm -rf $(@D)
	$(RATE_GENERATE) --source $(RATE_TREE) --output $(@D)
	@touch $@

# Release 2.0 must miss the rate on these runs while rendering every word right
RATE_RELEASE_WORK := $(RATE_DIR)/release_2.0

rate-bench-release: $(RATE_RELEASE_WORK)/cases/done
	$(RATE_RUN) --expect-slow --source $(RESPIN_SRC) --cases $(RATE_RELEASE_WORK)/cases \
	  --work $(RATE_RELEASE_WORK)/runs --lane-plusargs +credits=8 $(RATE_RELEASE_RUNS)

$(RATE_RELEASE_WORK)/cases/done: tb/gen_rate_case.py $(RESPIN_SRC)/inputs.sha256
	@rm -rf $(@D)
	$(RATE_GENERATE) --source $(RESPIN_SRC) --output $(@D)
	@touch $@
