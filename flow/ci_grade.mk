# Release 3.0 in CI and in its own release run

# CI
# Lane A and top A of the grade go through detailed routing and the final
# netlist. Revision B, the project's checks, the hand-off and the whole
# sign-off runs are left to make signoff RELEASE=3.0.
CI_GRADE_LANE_RESULTS := $(GRADE_DIR)/rast_lane-a/results/asap7/rast_lane/base
CI_GRADE_LANE_LOGS := $(GRADE_DIR)/rast_lane-a/logs/asap7/rast_lane/base
CI_GRADE_TOP_RESULTS := $(GRADE_DIR)/rast_top-a/results/asap7/rast_top/base
CI_GRADE_TOP_LOGS := $(GRADE_DIR)/rast_top-a/logs/asap7/rast_top/base

# The grade's top takes the place of release 2.0's top in the top's source
# sign-off slot, after release 1.0's, so that no two runs of mutants on
# half the threads meet. Release 2.0's source sign-off leaves CI for the
# whole run of its configuration in make signoff.
CI_STEPS := $(filter-out signoff-respin,$(CI_STEPS))

# The source sign-offs read the grade's sources once synthesis, the last
# step that may write them again, has ended.
ci-signoff-grade-lane: ci-grade-sources | ci-grade-synth
	@$(CI_STEP) signoff-grade-lane --needs grade-sources --report $(CI_DIR)/so_grade_lane -- \
	  signoff run signoff/rast_lane_1500.toml --only $(CI_ONLY) -j $(CI_LANE_SIGNOFF_THREADS) --out $(CI_DIR)/so_grade_lane

ci-signoff-grade-top: ci-grade-sources | ci-grade-synth ci-signoff-top
	@$(CI_STEP) signoff-grade-top --needs grade-sources --report $(CI_DIR)/so_grade_top -- \
	  signoff run signoff/rast_top_1500.toml --only $(CI_ONLY) -j $(CI_TOP_SIGNOFF_THREADS) --out $(CI_DIR)/so_grade_top

ci-grade-sources: ci-respin-sources
	@$(CI_STEP) grade-sources --needs respin-sources -- $(CI_MAKE) grade-sources

# Synthesis follows the other releases' synthesis, one run at a time.
ci-grade-synth: ci-grade-sources | ci-respin-synth
	@$(CI_STEP) grade-synth --needs grade-sources -- $(CI_MAKE) grade-synth

ci-grade-lane: ci-grade-synth
	@$(CI_STEP) grade-lane --needs grade-synth -- $(CI_MAKE) grade-lane-place

ci-grade-lane-route: ci-grade-lane
	@$(CI_STEP) grade-lane-route --needs grade-lane=$(CI_GRADE_LANE_RESULTS)/3_place.odb -- $(CI_MAKE) grade-lane

ci-grade-top: ci-grade-lane-route
	@$(CI_STEP) grade-top --needs grade-synth --needs grade-lane-route -- $(CI_MAKE) grade-top-place

ci-grade-top-route: ci-grade-top
	@$(CI_STEP) grade-top-route --needs grade-top=$(CI_GRADE_TOP_RESULTS)/3_place.odb -- $(CI_MAKE) grade-top-final

# early sign-off and floorplan checks of each placed level
ci-early-grade-lane: ci-grade-lane
	@$(CI_STEP) early-grade-lane --needs grade-lane=$(CI_GRADE_LANE_RESULTS)/3_place.def \
	  --report $(CI_DIR)/so_grade_lane_early -- \
	  signoff run signoff/rast_lane_1500.toml --early $(CI_GRADE_LANE_RESULTS)/3_place.def -j 1 \
	  --out $(CI_DIR)/so_grade_lane_early

ci-early-grade-top: ci-grade-top
	@$(CI_STEP) early-grade-top --needs grade-top=$(CI_GRADE_TOP_RESULTS)/3_place.def \
	  --report $(CI_DIR)/so_grade_top_early -- \
	  signoff run signoff/rast_top_1500.toml --early $(CI_GRADE_TOP_RESULTS)/3_place.def -j 1 \
	  --out $(CI_DIR)/so_grade_top_early

ci-grade-lane-check: ci-grade-lane-route
	@$(CI_STEP) grade-lane-check --needs grade-lane-route -- \
	  $(CI_MAKE) grade-check-floorplan-lane

ci-grade-top-check: ci-grade-top-route
	@$(CI_STEP) grade-top-check --needs grade-top-route -- $(CI_MAKE) grade-check-floorplan-top

# routed layouts and the proofs of their netlists
ci-gate-grade-lane: ci-grade-lane-route
	@$(CI_STEP) gate-grade-lane --needs grade-lane-route -- python3 scripts/ci_layout_gate.py --level rast_lane_1500 \
	  --revision a --report $(CI_GRADE_LANE_LOGS)/6_report_lane.log --logs $(CI_GRADE_LANE_LOGS) \
	  --database $(CI_GRADE_LANE_RESULTS)/6_final.odb

ci-gate-grade-top: ci-grade-top-route
	@$(CI_STEP) gate-grade-top --needs grade-top-route -- python3 scripts/ci_layout_gate.py --level rast_top_1500_flow \
	  --revision a --report $(CI_GRADE_TOP_LOGS)/6_report_top.log --logs $(CI_GRADE_TOP_LOGS) \
	  --database $(CI_GRADE_TOP_RESULTS)/6_final.odb

ci-grade-equiv-lane: ci-grade-lane-route
	@$(CI_STEP) grade-equiv-lane --needs grade-lane-route -- $(CI_MAKE) grade-equiv-lane

ci-grade-equiv-top: ci-grade-top-route
	@$(CI_STEP) grade-equiv-top --needs grade-top-route -- $(CI_MAKE) grade-equiv-top

CI_GRADE_STEPS := signoff-grade-lane signoff-grade-top grade-sources grade-synth grade-lane grade-lane-route \
	grade-top grade-top-route early-grade-lane early-grade-top grade-lane-check grade-top-check \
	gate-grade-lane gate-grade-top grade-equiv-lane grade-equiv-top
CI_STEPS += $(CI_GRADE_STEPS)
.PHONY: $(addprefix ci-,$(CI_GRADE_STEPS))

# release run of 3.0
# The grade reads no layout of releases 1.0 to 2.0, so its release run
# builds and signs off its own four layouts from a clean checkout, with the
# tracks and memory gate of make signoff. Two tracks run side by side: the
# layouts with the proofs, checks and hand-off, one step at a time, and the
# sign-off runs, each starting once its layout is built. The layouts come
# first, so that the runs start early, and the benches follow them.
GRADE_RELEASE_FLOW_STEPS := grade-sources grade-synth \
	$(foreach revision,$(SIGNOFF_REVISIONS),grade-lane-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),grade-top-$(revision)) \
	grade-bench \
	$(foreach revision,$(SIGNOFF_REVISIONS),grade-equiv-lane-$(revision) grade-equiv-top-$(revision)) \
	grade-equiv-ab grade-equiv-ab-bad grade-equiv-scan-bad \
	$(foreach revision,$(SIGNOFF_REVISIONS),handoff-grade-$(revision)) \
	grade-bad-inputs grade-pins-bad grade-pins-against-bad grade-liberty-bad grade-report-bad \
	$(foreach revision,$(SIGNOFF_REVISIONS),grade-checks-$(revision)) grade-flat-bad
GRADE_RELEASE_RUN_STEPS := $(foreach revision,$(SIGNOFF_REVISIONS),signoff-lane-grade-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),signoff-top-grade-$(revision))
GRADE_RELEASE_STEPS := $(GRADE_RELEASE_FLOW_STEPS) $(GRADE_RELEASE_RUN_STEPS)

.PHONY: signoff-grade-steps
signoff-grade-steps: $(addprefix signoff-step-,$(GRADE_RELEASE_STEPS))

# Each lane's run follows its layout and the other lane's run, and each
# top's run follows its layout and both lanes' runs, so that the levels
# check of a top reads its lane's run of this release and no more than two
# runs go at once. Each revision's checks wait for its top's run, whose
# parasitics the flat check reads.
$(foreach index,$(wordlist 2,$(words $(GRADE_RELEASE_FLOW_STEPS)),$(shell seq $(words $(GRADE_RELEASE_FLOW_STEPS)))),\
  $(eval $(call signoff_after,$(word $(index),$(GRADE_RELEASE_FLOW_STEPS)),$(word $(shell expr $(index) - 1),$(GRADE_RELEASE_FLOW_STEPS)))))
$(eval $(call signoff_after,signoff-lane-grade-b,signoff-lane-grade-a))
$(foreach revision,$(SIGNOFF_REVISIONS),\
  $(eval $(call signoff_after,signoff-lane-grade-$(revision),grade-lane-$(revision))) \
  $(eval $(call signoff_after,signoff-top-grade-$(revision),grade-top-$(revision))) \
  $(eval $(call signoff_after,signoff-top-grade-$(revision),signoff-lane-grade-b)) \
  $(eval $(call signoff_after,grade-checks-$(revision),signoff-top-grade-$(revision))))
ifeq ($(SIGNOFF_RUN_TRACKS),1)
$(eval $(call signoff_after,signoff-top-grade-b,signoff-top-grade-a))
endif

signoff-step-grade-sources signoff-step-grade-bench signoff-step-grade-equiv-ab signoff-step-grade-equiv-ab-bad \
signoff-step-grade-equiv-scan-bad signoff-step-grade-bad-inputs signoff-step-grade-pins-bad \
signoff-step-grade-pins-against-bad signoff-step-grade-liberty-bad signoff-step-grade-report-bad \
signoff-step-grade-flat-bad: signoff-step-%:
	@$(SIGNOFF_STEP) $* -- $(SIGNOFF_MAKE) $* REVISION=a CHECK_THREADS=$(SIGNOFF_FLOW_THREADS) \
	  FLAT_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-grade-synth:
	@$(SIGNOFF_STEP) grade-synth --needs grade-sources -- $(SIGNOFF_MAKE) grade-synth

# Revision B starts from revision A's scan-inserted netlist at both levels.
signoff-step-grade-lane-%:
	@$(SIGNOFF_STEP) grade-lane-$* --needs grade-synth $(if $(filter b,$*),--needs grade-lane-a) -- \
	  $(SIGNOFF_MAKE) grade-lane REVISION=$*

signoff-step-grade-top-%:
	@$(SIGNOFF_STEP) grade-top-$* --needs grade-synth --needs grade-lane-$* $(if $(filter b,$*),--needs grade-top-a) -- \
	  $(SIGNOFF_MAKE) grade-top-final REVISION=$*

signoff-step-grade-equiv-lane-%:
	@$(SIGNOFF_STEP) grade-equiv-lane-$* --needs grade-lane-$* -- \
	  $(SIGNOFF_MAKE) grade-equiv-lane REVISION=$* CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-grade-equiv-top-%:
	@$(SIGNOFF_STEP) grade-equiv-top-$* --needs grade-top-$* -- \
	  $(SIGNOFF_MAKE) grade-equiv-top REVISION=$* CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-handoff-grade-%:
	@$(SIGNOFF_STEP) handoff-grade-$* --needs grade-lane-$* --needs grade-top-$* -- \
	  $(SIGNOFF_MAKE) handoff-grade REVISION=$*

signoff-step-grade-checks-%:
	@$(SIGNOFF_STEP) grade-checks-$* --needs grade-lane-$* --needs grade-top-$* -- \
	  $(SIGNOFF_MAKE) grade-checks REVISION=$* CHECK_THREADS=$(SIGNOFF_FLOW_THREADS) FLAT_THREADS=$(SIGNOFF_FLOW_THREADS)

# Every run takes the release bars. A top's levels check reads its lane's
# run of this release.
signoff-step-signoff-lane-grade-%:
	@$(SIGNOFF_STEP) signoff-lane-grade-$* --needs grade-lane-$* --report $(GRADE_SIGNOFF_DIR)/rast_lane_1500-$* -- \
	  signoff run signoff/rast_lane_1500.toml -D revision=$* -D grade=$(GRADE_DIR) -j $(SIGNOFF_RUN_THREADS) \
	  --release --out $(GRADE_SIGNOFF_DIR)/rast_lane_1500-$*

signoff-step-signoff-top-grade-%:
	@$(SIGNOFF_STEP) signoff-top-grade-$* --needs grade-top-$* --report $(GRADE_SIGNOFF_DIR)/rast_top_1500-$* -- \
	  signoff run signoff/rast_top_1500.toml -D revision=$* -D grade=$(GRADE_DIR) -D lanes=$(GRADE_DIR) \
	  -D lane_report=$(GRADE_SIGNOFF_DIR)/rast_lane_1500-$*/report.json -j $(SIGNOFF_RUN_THREADS) \
	  --release --out $(GRADE_SIGNOFF_DIR)/rast_top_1500-$*

# make signoff RELEASE=3.0 runs the release line of 3.0 alone, with its
# logs and memory gate in a folder of their own.
ifeq ($(RELEASE),3.0)
SIGNOFF_LOGS := $(CI_DIR)/signoff-3.0

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: release 3.0, layouts and checks on $(SIGNOFF_FLOW_THREADS) threads, sign-off runs on $(SIGNOFF_RUN_THREADS), side by side"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -j$$(expr 1 + $(SIGNOFF_RUN_TRACKS)) signoff-grade-steps; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  python3 scripts/ci_inputs.py signoff/rast_lane_1500.toml -D revision=$$revision -D grade=$(GRADE_DIR) \
	    --results $(GRADE_DIR)/rast_lane-$$revision/results/asap7/rast_lane/base; \
	  python3 scripts/ci_inputs.py signoff/rast_top_1500.toml -D revision=$$revision -D grade=$(GRADE_DIR) \
	    -D lanes=$(GRADE_DIR) --results $(GRADE_DIR)/rast_top-$$revision/results/asap7/rast_top/base; \
	done; \
	python3 scripts/ci_summary.py $(SIGNOFF_LOGS) $(GRADE_RELEASE_STEPS) --since $$started
else ifneq ($(filter-out 2.1,$(RELEASE)),)
signoff:
	@echo "signoff: RELEASE=$(RELEASE) has no release run of its own; RELEASE=2.1 and RELEASE=3.0 have, and make signoff alone runs releases 1.0 to 2.0"
	@exit 2
endif
