# Release 2.1 in CI

# Its sources, the locked benches with its bench patch, the tile-rate benches
# on release 2.1 and on release 2.0, synthesis of both levels, the reset-path
# check on both tops, the source sign-off of both configurations and lane A
# placed in the derived outline, with its early sign-off. Mutants and
# coverage of release 2.1, its other layouts and its whole sign-off are left
# to make signoff.
CI_REPAIR_LANE_RESULTS := $(BUILD)/repair/rast_lane-a/results/asap7/rast_lane/base
CI_REPAIR_ONLY := lock,design,bench

ci-repair-sources: ci-respin-sources | ci-grade-sources
	@$(CI_STEP) repair-sources --needs respin-sources -- $(CI_MAKE) repair-sources

ci-repair-bench: ci-repair-sources
	@$(CI_STEP) repair-bench --needs repair-sources -- $(CI_MAKE) repair-bench

ci-rate-bench: ci-repair-sources
	@$(CI_STEP) rate-bench --needs repair-sources -- $(CI_MAKE) rate-bench RATE_SRC=$(REPAIR_SRC)

ci-rate-bench-release: ci-respin-sources | ci-repair-sources
	@$(CI_STEP) rate-bench-release --needs respin-sources -- $(CI_MAKE) rate-bench-release

# Synthesis follows the other releases' synthesis, one run at a time.
ci-repair-synth: ci-repair-sources | ci-grade-synth
	@$(CI_STEP) repair-synth --needs repair-sources -- $(CI_MAKE) repair-synth

ci-reset-paths: ci-repair-synth
	@$(CI_STEP) reset-paths --needs repair-synth -- $(CI_MAKE) reset-paths RESET_NETLIST=$(REPAIR_DIR)/synth/rast_top.v

ci-reset-paths-bad: ci-respin-synth
	@$(CI_STEP) reset-paths-bad --needs respin-synth -- $(CI_MAKE) reset-paths-bad

# The source sign-offs read release 2.1's sources once synthesis has ended.
ci-signoff-repair-lane: ci-repair-sources | ci-repair-synth
	@$(CI_STEP) signoff-repair-lane --needs repair-sources --report $(CI_DIR)/so_repair_lane -- \
	  signoff run signoff/rast_lane_repair.toml --only $(CI_REPAIR_ONLY) -j 1 --out $(CI_DIR)/so_repair_lane

ci-signoff-repair-top: ci-repair-sources | ci-repair-synth
	@$(CI_STEP) signoff-repair-top --needs repair-sources --report $(CI_DIR)/so_repair_top -- \
	  signoff run signoff/rast_top_repair.toml --only $(CI_REPAIR_ONLY) -j 1 --out $(CI_DIR)/so_repair_top

ci-repair-lane: ci-repair-synth
	@$(CI_STEP) repair-lane --needs repair-synth -- $(CI_MAKE) repair-lane-place

ci-early-repair-lane: ci-repair-lane
	@$(CI_STEP) early-repair-lane --needs repair-lane=$(CI_REPAIR_LANE_RESULTS)/3_place.def \
	  --report $(CI_DIR)/so_repair_lane_early -- \
	  signoff run signoff/rast_lane_repair.toml --early $(CI_REPAIR_LANE_RESULTS)/3_place.def -j 1 \
	  --out $(CI_DIR)/so_repair_lane_early

CI_REPAIR_STEPS := repair-sources repair-bench rate-bench rate-bench-release repair-synth reset-paths \
	reset-paths-bad signoff-repair-lane signoff-repair-top repair-lane early-repair-lane
CI_STEPS += $(CI_REPAIR_STEPS)
.PHONY: $(addprefix ci-,$(CI_REPAIR_STEPS))

# release run of 2.1
# Release 2.1 reads no layout of the other releases, so its release run
# builds and signs off its own four layouts from a clean checkout, with the
# tracks and memory gate of make signoff: the layouts, benches, checks and
# hand-off one step at a time on one track, and the sign-off runs, each once
# its layout is built, on the other. The sign-off runs write their reports
# where the top's configuration reads its lane's.
REPAIR_SIGNOFF_DIR := $(REPAIR_DIR)/signoff
REPAIR_RELEASE_FLOW_STEPS := repair-sources repair-synth \
	$(foreach revision,$(SIGNOFF_REVISIONS),repair-lane-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),repair-top-$(revision)) \
	repair-bench rate-bench rate-bench-release reset-paths reset-paths-bad \
	$(foreach revision,$(SIGNOFF_REVISIONS),handoff-repair-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),repair-checks-$(revision))
REPAIR_RELEASE_RUN_STEPS := $(foreach revision,$(SIGNOFF_REVISIONS),signoff-lane-repair-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),signoff-top-repair-$(revision))
REPAIR_RELEASE_STEPS := $(REPAIR_RELEASE_FLOW_STEPS) $(REPAIR_RELEASE_RUN_STEPS)

.PHONY: signoff-repair-steps
signoff-repair-steps: $(addprefix signoff-step-,$(REPAIR_RELEASE_STEPS))

# Each lane's run follows its layout and the other lane's run, and each
# top's run follows its layout and both lanes' runs, so that a top's levels
# check reads its lane's run of this release and no more than two runs go
# at once.
$(foreach index,$(wordlist 2,$(words $(REPAIR_RELEASE_FLOW_STEPS)),$(shell seq $(words $(REPAIR_RELEASE_FLOW_STEPS)))),\
  $(eval $(call signoff_after,$(word $(index),$(REPAIR_RELEASE_FLOW_STEPS)),$(word $(shell expr $(index) - 1),$(REPAIR_RELEASE_FLOW_STEPS)))))
$(eval $(call signoff_after,signoff-lane-repair-b,signoff-lane-repair-a))
$(foreach revision,$(SIGNOFF_REVISIONS),\
  $(eval $(call signoff_after,signoff-lane-repair-$(revision),repair-lane-$(revision))) \
  $(eval $(call signoff_after,signoff-top-repair-$(revision),repair-top-$(revision))) \
  $(eval $(call signoff_after,signoff-top-repair-$(revision),signoff-lane-repair-b)))
ifeq ($(SIGNOFF_RUN_TRACKS),1)
$(eval $(call signoff_after,signoff-top-repair-b,signoff-top-repair-a))
endif

signoff-step-repair-sources signoff-step-repair-bench signoff-step-rate-bench-release: signoff-step-%:
	@$(SIGNOFF_STEP) $* -- $(SIGNOFF_MAKE) $*

# The check must fail on release 2.0's synthesized top, which this run
# makes first.
signoff-step-reset-paths-bad:
	@$(SIGNOFF_STEP) reset-paths-bad -- $(SIGNOFF_MAKE) respin-synth reset-paths-bad

signoff-step-repair-synth:
	@$(SIGNOFF_STEP) repair-synth --needs repair-sources -- $(SIGNOFF_MAKE) repair-synth

signoff-step-rate-bench:
	@$(SIGNOFF_STEP) rate-bench --needs repair-sources -- $(SIGNOFF_MAKE) rate-bench RATE_SRC=$(REPAIR_SRC)

signoff-step-reset-paths:
	@$(SIGNOFF_STEP) reset-paths --needs repair-synth -- \
	  $(SIGNOFF_MAKE) reset-paths RESET_NETLIST=$(REPAIR_DIR)/synth/rast_top.v

# Revision B starts from revision A's scan-inserted netlist at both levels.
signoff-step-repair-lane-%:
	@$(SIGNOFF_STEP) repair-lane-$* --needs repair-synth $(if $(filter b,$*),--needs repair-lane-a) -- \
	  $(SIGNOFF_MAKE) repair-lane REVISION=$*

signoff-step-repair-top-%:
	@$(SIGNOFF_STEP) repair-top-$* --needs repair-synth --needs repair-lane-$* \
	  $(if $(filter b,$*),--needs repair-top-a) -- $(SIGNOFF_MAKE) repair-top REVISION=$*

signoff-step-handoff-repair-%:
	@$(SIGNOFF_STEP) handoff-repair-$* --needs repair-lane-$* --needs repair-top-$* -- \
	  $(SIGNOFF_MAKE) handoff-repair REVISION=$*

signoff-step-repair-checks-%:
	@$(SIGNOFF_STEP) repair-checks-$* --needs repair-lane-$* --needs repair-top-$* \
	  $(if $(filter b,$*),--needs repair-lane-a --needs repair-top-a) -- \
	  $(SIGNOFF_MAKE) repair-checks REVISION=$* CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

# Every run takes the release bars.
signoff-step-signoff-lane-repair-%:
	@$(SIGNOFF_STEP) signoff-lane-repair-$* --needs repair-lane-$* --report $(REPAIR_SIGNOFF_DIR)/rast_lane_repair-$* -- \
	  signoff run signoff/rast_lane_repair.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release \
	  --out $(REPAIR_SIGNOFF_DIR)/rast_lane_repair-$*

signoff-step-signoff-top-repair-%:
	@$(SIGNOFF_STEP) signoff-top-repair-$* --needs repair-top-$* --report $(REPAIR_SIGNOFF_DIR)/rast_top_repair-$* -- \
	  signoff run signoff/rast_top_repair.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release \
	  --out $(REPAIR_SIGNOFF_DIR)/rast_top_repair-$*

# make signoff RELEASE=2.1 runs the release line of 2.1 alone, with its
# logs and memory gate in a folder of their own.
ifeq ($(RELEASE),2.1)
SIGNOFF_LOGS := $(CI_DIR)/signoff-2.1

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: release 2.1, layouts and checks on $(SIGNOFF_FLOW_THREADS) threads, sign-off runs on $(SIGNOFF_RUN_THREADS), side by side"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -j$$(expr 1 + $(SIGNOFF_RUN_TRACKS)) signoff-repair-steps; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  python3 scripts/ci_inputs.py signoff/rast_lane_repair.toml -D revision=$$revision \
	    --results $(REPAIR_DIR)/rast_lane-$$revision/results/asap7/rast_lane/base; \
	  python3 scripts/ci_inputs.py signoff/rast_top_repair.toml -D revision=$$revision \
	    --results $(REPAIR_DIR)/rast_top-$$revision/results/asap7/rast_top/base; \
	done; \
	python3 scripts/ci_summary.py $(SIGNOFF_LOGS) $(REPAIR_RELEASE_STEPS) --since $$started
endif
