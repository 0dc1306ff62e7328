# Continuous integration and full sign-off

CI_DIR := $(BUILD)/ci
CI_THREADS ?= 15

# Give half the threads to the top's sign-off run, whose mutants take longest,
# a quarter to the lane's, and the rest to the layout, less one for the early
# sign-off and floorplan checks beside it.
CI_TOP_SIGNOFF_THREADS := $(shell expr $(CI_THREADS) / 2)
CI_LANE_SIGNOFF_THREADS := $(shell expr $(CI_THREADS) / 4)
CI_FLOW_THREADS := $(shell expr $(CI_THREADS) - $(CI_TOP_SIGNOFF_THREADS) - $(CI_LANE_SIGNOFF_THREADS) - 1)

CI_STEP = python3 scripts/ci_step.py --dir $(CI_DIR)
CI_MAKE = $(MAKE) -j1 --no-print-directory REVISION=a FLOW_THREADS=$(CI_FLOW_THREADS)
CI_ONLY := lock,design,bench,mutants
CI_LANE_DEF := $(BUILD)/rast_lane-a/results/asap7/rast_lane/base/3_place.def
CI_TOP_DEF := $(BUILD)/rast_top-a/results/asap7/rast_top/base/3_place.def

CI_STEPS := signoff-lane signoff-top synth-lane synth-top lane-a lane-abstract top-a \
	early-lane early-top lane-check top-check check-floorplan-bad

.PHONY: ci ci-tools $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)/*.log $(CI_DIR)/*.result $(CI_DIR)/so_*
	@mkdir -p $(CI_DIR)
	@echo "ci: $(CI_THREADS) threads: $(CI_TOP_SIGNOFF_THREADS) for the top's sign-off, $(CI_LANE_SIGNOFF_THREADS) for the lane's, $(CI_FLOW_THREADS) for the layout and 1 for the checks"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS)); \
	python3 scripts/ci_summary.py $(CI_DIR) $(CI_STEPS) --since $$started

# executables that CI calls, for its own check of the machine
ci-tools:
	@echo $(firstword $(SYNTH_EXE)) $(firstword $(PNR_EXE)) signoff python3

# sign-off of the sources
ci-signoff-lane:
	@$(CI_STEP) signoff-lane --report $(CI_DIR)/so_lane -- \
	  signoff run signoff/rast_lane.toml --only $(CI_ONLY) -j $(CI_LANE_SIGNOFF_THREADS) --out $(CI_DIR)/so_lane

ci-signoff-top:
	@$(CI_STEP) signoff-top --report $(CI_DIR)/so_top -- \
	  signoff run signoff/rast_top.toml --only $(CI_ONLY) -j $(CI_TOP_SIGNOFF_THREADS) --out $(CI_DIR)/so_top

# synthesis
# The synthesis script sets its own thread count, so the two levels run one
# after the other to stay within the machine.
ci-synth-lane:
	@$(CI_STEP) synth-lane -- $(CI_MAKE) synth-lane

ci-synth-top: | ci-synth-lane
	@$(CI_STEP) synth-top -- $(CI_MAKE) synth-top

# layout through placement, revision A
ci-lane-a: ci-synth-lane
	@$(CI_STEP) lane-a --needs synth-lane -- $(CI_MAKE) lane-a

ci-lane-abstract: ci-lane-a
	@$(CI_STEP) lane-abstract --needs lane-a=$(dir $(CI_LANE_DEF))3_place.odb -- $(CI_MAKE) lane-abstract

ci-top-a: ci-synth-top ci-lane-abstract
	@$(CI_STEP) top-a --needs synth-top --needs lane-abstract -- $(CI_MAKE) top-a

# early sign-off on the placed DEF
ci-early-lane: ci-lane-a
	@$(CI_STEP) early-lane --needs lane-a=$(CI_LANE_DEF) --report $(CI_DIR)/so_lane_early -- \
	  signoff run signoff/rast_lane.toml --early $(CI_LANE_DEF) -j 1 --out $(CI_DIR)/so_lane_early

ci-early-top: ci-top-a
	@$(CI_STEP) early-top --needs top-a=$(CI_TOP_DEF) --report $(CI_DIR)/so_top_early -- \
	  signoff run signoff/rast_top.toml --early $(CI_TOP_DEF) -j 1 --out $(CI_DIR)/so_top_early

# floorplan checks
ci-lane-check: ci-lane-a
	@$(CI_STEP) lane-check --needs lane-a=$(CI_LANE_DEF) -- $(CI_MAKE) lane-check

ci-top-check: ci-top-a
	@$(CI_STEP) top-check --needs top-a=$(CI_TOP_DEF) -- $(CI_MAKE) top-check

ci-check-floorplan-bad:
	@$(CI_STEP) check-floorplan-bad -- $(CI_MAKE) check-floorplan-bad

# full sign-off, every level and revision, one step at a time
SIGNOFF_THREADS ?= 15
SIGNOFF_LOGS := $(CI_DIR)/signoff
SIGNOFF_STEP = python3 scripts/ci_step.py --dir $(SIGNOFF_LOGS)
SIGNOFF_MAKE = $(MAKE) -j1 --no-print-directory FLOW_THREADS=$(SIGNOFF_THREADS)
SIGNOFF_REVISIONS := a b

SIGNOFF_OWN_CHECKS := check-scan-lane check-scan-top check-reset check-vt check-equiv-lane check-equiv-top

# Revision B's floorplan check compares its pins with revision A's, so every
# revision A step comes first.
SIGNOFF_STEPS := synth-lane synth-top \
	$(foreach revision,$(SIGNOFF_REVISIONS),lane-$(revision) lane-handoff-$(revision) lane-abstract-$(revision) \
	  top-$(revision) lane-check-$(revision) top-check-$(revision) \
	  $(addsuffix -$(revision),$(SIGNOFF_OWN_CHECKS))) \
	check-floorplan-bad check-bad-inputs \
	$(foreach revision,$(SIGNOFF_REVISIONS),signoff-lane-$(revision) signoff-top-$(revision))

# own checks that have no target yet
SIGNOFF_NOT_WRITTEN := flat timing across the hierarchy

.PHONY: signoff signoff-steps

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(SIGNOFF_THREADS) threads, steps one at a time"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 signoff-steps; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  python3 scripts/ci_inputs.py signoff/rast_lane.toml -D revision=$$revision \
	    --results $(BUILD)/rast_lane-$$revision/results/asap7/rast_lane/base; \
	  python3 scripts/ci_inputs.py signoff/rast_top.toml -D revision=$$revision \
	    --results $(BUILD)/rast_top-$$revision/results/asap7/rast_top/base; \
	done; \
	echo "signoff: own checks not written yet: $(SIGNOFF_NOT_WRITTEN)"; \
	python3 scripts/ci_summary.py $(SIGNOFF_LOGS) $(SIGNOFF_STEPS) --since $$started

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff-step-synth-lane:
	@$(SIGNOFF_STEP) synth-lane -- $(SIGNOFF_MAKE) synth-lane

signoff-step-synth-top:
	@$(SIGNOFF_STEP) synth-top -- $(SIGNOFF_MAKE) synth-top

signoff-step-lane-%:
	@$(SIGNOFF_STEP) lane-$* --needs synth-lane -- $(SIGNOFF_MAKE) lane-$*

signoff-step-lane-handoff-%:
	@$(SIGNOFF_STEP) lane-handoff-$* --needs lane-$*=$(BUILD)/rast_lane-$*/results/asap7/rast_lane/base/3_place.odb -- \
	  $(SIGNOFF_MAKE) lane-handoff REVISION=$*

signoff-step-lane-abstract-%:
	@$(SIGNOFF_STEP) lane-abstract-$* --needs lane-$*=$(BUILD)/rast_lane-$*/results/asap7/rast_lane/base/3_place.odb -- \
	  $(SIGNOFF_MAKE) lane-abstract REVISION=$*

signoff-step-top-%:
	@$(SIGNOFF_STEP) top-$* --needs synth-top --needs lane-abstract-$* -- $(SIGNOFF_MAKE) top-$*

signoff-step-lane-check-%:
	@$(SIGNOFF_STEP) lane-check-$* --needs lane-$* -- $(SIGNOFF_MAKE) lane-check REVISION=$*

signoff-step-top-check-%:
	@$(SIGNOFF_STEP) top-check-$* --needs top-$*=$(BUILD)/rast_top-$*/results/asap7/rast_top/base/3_place.def -- \
	  $(SIGNOFF_MAKE) top-check REVISION=$*

signoff-step-check-floorplan-bad:
	@$(SIGNOFF_STEP) check-floorplan-bad -- $(SIGNOFF_MAKE) check-floorplan-bad

signoff-step-check-bad-inputs:
	@$(SIGNOFF_STEP) check-bad-inputs -- $(SIGNOFF_MAKE) check-bad-inputs REVISION=a

# $(call own_check_step,CHECK,REVISION): a project check on the newest database
define own_check_step
signoff-step-$(1)-$(2):
	@$$(SIGNOFF_STEP) $(1)-$(2) -- $$(SIGNOFF_MAKE) $(1) REVISION=$(2) CHECK_THREADS=$$(SIGNOFF_THREADS)
endef
$(foreach revision,$(SIGNOFF_REVISIONS),$(foreach check,$(SIGNOFF_OWN_CHECKS),\
  $(eval $(call own_check_step,$(check),$(revision)))))

signoff-step-signoff-lane-%:
	@$(SIGNOFF_STEP) signoff-lane-$* --report $(BUILD)/signoff/rast_lane-$* -- \
	  signoff run signoff/rast_lane.toml -D revision=$* -j $(SIGNOFF_THREADS)

signoff-step-signoff-top-%:
	@$(SIGNOFF_STEP) signoff-top-$* --report $(BUILD)/signoff/rast_top-$* -- \
	  signoff run signoff/rast_top.toml -D revision=$* -j $(SIGNOFF_THREADS)
