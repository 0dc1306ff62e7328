# Continuous integration and full sign-off

CI_DIR := $(BUILD)/ci
CI_THREADS ?= 15

# Give the top's source sign-off, whose mutants take longest, half the
# threads, and the layout the rest. The lane's source sign-off is short and
# runs on one thread beside them.
CI_TOP_SIGNOFF_THREADS := $(shell expr $(CI_THREADS) / 2)
CI_LANE_SIGNOFF_THREADS := 1
CI_FLOW_THREADS := $(shell expr $(CI_THREADS) - $(CI_TOP_SIGNOFF_THREADS) - $(CI_LANE_SIGNOFF_THREADS))

CI_STEP = python3 scripts/ci_step.py --dir $(CI_DIR)
CI_MAKE = $(MAKE) -j1 --no-print-directory REVISION=a FLOW_THREADS=$(CI_FLOW_THREADS) CHECK_THREADS=$(CI_FLOW_THREADS) \
	FLAT_THREADS=$(CI_FLOW_THREADS)
CI_ONLY := lock,design,bench,mutants,coverage
CI_LAYOUT_ONLY := placement,macros,grid

CI_LANE_WORK := $(BUILD)/rast_lane-a
CI_LANE_RESULTS := $(CI_LANE_WORK)/results/asap7/rast_lane/base
CI_LANE_LOGS := $(CI_LANE_WORK)/logs/asap7/rast_lane/base
CI_TOP_WORK := $(BUILD)/rast_top-a
CI_TOP_RESULTS := $(CI_TOP_WORK)/results/asap7/rast_top/base
CI_TOP_LOGS := $(CI_TOP_WORK)/logs/asap7/rast_top/base

CI_SOURCE_STEPS := signoff-lane signoff-top
CI_LANE_STEPS := synth-lane lane-a lane-cts lane-grt lane-route lane-final lane-views lane-handoff
CI_TOP_STEPS := synth-top top-a top-cts top-grt top-route top-final
CI_CHECK_STEPS := early-lane lane-check gate-lane layout-lane equiv-lane \
	early-top top-check gate-top layout-top equiv-top \
	check-scan-lane check-scan-top check-reset check-vt check-flat check-bad-inputs check-flat-bad \
	check-floorplan-bad check-gate-bad check-sizes check-sizes-bad check-pins-bad
CI_ECO_STEPS := eco-sources eco-bench eco-bench-release eco-synth eco-lane eco-goals eco-equiv-lane \
	check-eco-patch check-eco-patch-bad
CI_SPARE_STEPS := spare-lane spare-goals spare-equiv-lane
CI_METAL_STEPS := spare-top metal-sources metal-bench metal-bench-release metal-top metal-goals metal-goals-bad \
	metal-refuse-bad
CI_STEPS := $(CI_SOURCE_STEPS) $(CI_LANE_STEPS) $(CI_TOP_STEPS) $(CI_CHECK_STEPS) $(CI_ECO_STEPS) $(CI_SPARE_STEPS) \
	$(CI_METAL_STEPS)

.PHONY: ci ci-tools $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)/*.log $(CI_DIR)/*.result $(CI_DIR)/so_*
	@mkdir -p $(CI_DIR)
	@echo "ci: $(CI_THREADS) threads: $(CI_TOP_SIGNOFF_THREADS) for the top's source sign-off, $(CI_LANE_SIGNOFF_THREADS) for the lane's, $(CI_FLOW_THREADS) for the layout and the checks after it"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS)); \
	python3 scripts/ci_summary.py $(CI_DIR) $(CI_STEPS) --since $$started

# executables that CI calls, for its own check of the machine
ci-tools:
	@echo $(firstword $(SYNTH_EXE)) $(firstword $(PNR_EXE)) $(firstword $(SIM_EXE)) $(firstword $(EQUIV_EXE)) signoff python3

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

# lane layout, revision A, through routing and hand-off
ci-lane-a: ci-synth-lane
	@$(CI_STEP) lane-a --needs synth-lane -- $(CI_MAKE) lane-a

ci-lane-cts: ci-lane-a
	@$(CI_STEP) lane-cts --needs lane-a=$(CI_LANE_RESULTS)/3_place.odb -- $(CI_MAKE) lane-cts

ci-lane-grt: ci-lane-cts
	@$(CI_STEP) lane-grt --needs lane-cts -- $(CI_MAKE) lane-grt

ci-lane-route: ci-lane-grt
	@$(CI_STEP) lane-route --needs lane-grt -- $(CI_MAKE) lane-route

ci-lane-final: ci-lane-route
	@$(CI_STEP) lane-final --needs lane-route -- $(CI_MAKE) lane-final

ci-lane-views: ci-lane-final
	@$(CI_STEP) lane-views --needs lane-final -- $(CI_MAKE) lane-views

ci-lane-handoff: ci-lane-views
	@$(CI_STEP) lane-handoff --needs lane-views -- $(CI_MAKE) lane-handoff

# top layout, revision A, on the lane's handed-off views
ci-top-a: ci-synth-top ci-lane-handoff
	@$(CI_STEP) top-a --needs synth-top --needs lane-handoff -- $(CI_MAKE) top-a

ci-top-cts: ci-top-a
	@$(CI_STEP) top-cts --needs top-a=$(CI_TOP_RESULTS)/3_place.odb -- $(CI_MAKE) top-cts

ci-top-grt: ci-top-cts
	@$(CI_STEP) top-grt --needs top-cts -- $(CI_MAKE) top-grt

ci-top-route: ci-top-grt
	@$(CI_STEP) top-route --needs top-grt -- $(CI_MAKE) top-route

ci-top-final: ci-top-route
	@$(CI_STEP) top-final --needs top-route -- $(CI_MAKE) top-final

# early sign-off on the placed DEF
ci-early-lane: ci-lane-a
	@$(CI_STEP) early-lane --needs lane-a=$(CI_LANE_RESULTS)/3_place.def --report $(CI_DIR)/so_lane_early -- \
	  signoff run signoff/rast_lane.toml --early $(CI_LANE_RESULTS)/3_place.def -j 1 --out $(CI_DIR)/so_lane_early

ci-early-top: ci-top-a
	@$(CI_STEP) early-top --needs top-a=$(CI_TOP_RESULTS)/3_place.def --report $(CI_DIR)/so_top_early -- \
	  signoff run signoff/rast_top.toml --early $(CI_TOP_RESULTS)/3_place.def -j 1 --out $(CI_DIR)/so_top_early

# floorplan checks on the placed DEF
ci-lane-check: ci-lane-a
	@$(CI_STEP) lane-check --needs lane-a=$(CI_LANE_RESULTS)/3_place.def -- $(CI_MAKE) lane-check

ci-top-check: ci-top-a
	@$(CI_STEP) top-check --needs top-a=$(CI_TOP_RESULTS)/3_place.def -- $(CI_MAKE) top-check

ci-check-floorplan-bad:
	@$(CI_STEP) check-floorplan-bad -- $(CI_MAKE) check-floorplan-bad

# the plan's floorplan tables against the script that sizes the layout
ci-check-sizes:
	@$(CI_STEP) check-sizes -- $(CI_MAKE) check-sizes

ci-check-sizes-bad:
	@$(CI_STEP) check-sizes-bad -- $(CI_MAKE) check-sizes-bad

# the pin comparison on a routed top with one west pin moved
ci-check-pins-bad: ci-top-final
	@$(CI_STEP) check-pins-bad --needs top-final -- $(CI_MAKE) check-pins-bad

# routed layout: slack and router violations that signoff/pending does not
# list, then sign-off's placement, macro and supply checks
ci-gate-lane: ci-lane-final
	@$(CI_STEP) gate-lane --needs lane-final -- python3 scripts/ci_layout_gate.py --level rast_lane --revision a \
	  --report $(CI_LANE_LOGS)/6_report_lane.log --logs $(CI_LANE_LOGS) --database $(CI_LANE_RESULTS)/6_final.odb

ci-gate-top: ci-top-final
	@$(CI_STEP) gate-top --needs top-final -- python3 scripts/ci_layout_gate.py --level rast_top --revision a \
	  --report $(CI_TOP_LOGS)/6_report_top.log --logs $(CI_TOP_LOGS) --database $(CI_TOP_RESULTS)/6_final.odb

ci-layout-lane: ci-lane-handoff
	@$(CI_STEP) layout-lane --needs lane-handoff --report $(CI_DIR)/so_lane_layout -- \
	  signoff run signoff/rast_lane.toml --only $(CI_LAYOUT_ONLY) -j 1 --out $(CI_DIR)/so_lane_layout

ci-layout-top: ci-top-final
	@$(CI_STEP) layout-top --needs top-final --report $(CI_DIR)/so_top_layout -- \
	  signoff run signoff/rast_top.toml --only $(CI_LAYOUT_ONLY) -j 1 --out $(CI_DIR)/so_top_layout

# The gate must fail on each of its bad inputs, and pass where the pending
# list names the failing check.
CI_GATE_CASES := tests/cases/ci_layout_gate
CI_GATE = python3 scripts/ci_layout_gate.py --level rast_lane --revision a
CI_GATE_RUNS := \
	1:negative_slack.log::none \
	1:negative_hold.log::none \
	1:router_violations.log::none \
	1:cut_short.log::none \
	1:missing_report.log::none \
	1:good_report.log:unrouted_logs:none \
	1:negative_slack.log::pending_other \
	0:negative_slack.log::pending_lane_slack \
	0:router_violations.log::pending_other \
	0:good_report.log::none

ci-check-gate-bad:
	@$(CI_STEP) check-gate-bad -- $(MAKE) --no-print-directory check-gate-bad

.PHONY: check-gate-bad
check-gate-bad:
	@failed=0; \
	for run in $(CI_GATE_RUNS); do \
	  IFS=: read want report logs pending <<< "$$run"; \
	  echo "check-gate-bad: $$report$${logs:+ with $$logs}, pending list $$pending, must end with status $$want"; \
	  $(CI_GATE) --report $(CI_GATE_CASES)/$$report $${logs:+--logs $(CI_GATE_CASES)/$$logs} \
	    --pending $(CI_GATE_CASES)/$$pending; \
	  status=$$?; \
	  if [ $$status != $$want ]; then echo "check-gate-bad: ended with status $$status"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "check-gate-bad: PASS"; else echo "check-gate-bad: FAIL"; fi; \
	exit $$failed

# equivalence of each level's last netlist with its RTL
# The checks pick the newest database, so they wait for the hand-off, and the
# netlist that the lane's check writes is then read by the checks after it.
ci-equiv-lane: ci-lane-handoff
	@$(CI_STEP) equiv-lane --needs lane-final -- $(CI_MAKE) check-equiv-lane

ci-equiv-top: ci-top-final
	@$(CI_STEP) equiv-top --needs top-final -- $(CI_MAKE) check-equiv-top

# own checks on the routed netlists
ci-check-scan-lane: ci-equiv-lane
	@$(CI_STEP) check-scan-lane --needs lane-final -- $(CI_MAKE) check-scan-lane

ci-check-scan-top: ci-equiv-top ci-check-scan-lane
	@$(CI_STEP) check-scan-top --needs lane-final --needs top-final -- $(CI_MAKE) check-scan-top

ci-check-reset: ci-check-scan-top
	@$(CI_STEP) check-reset --needs lane-final --needs top-final -- $(CI_MAKE) check-reset

ci-check-vt: ci-equiv-lane ci-equiv-top
	@$(CI_STEP) check-vt --needs lane-final --needs top-final -- $(CI_MAKE) check-vt

ci-check-flat: ci-check-reset
	@$(CI_STEP) check-flat --needs lane-final --needs top-final -- $(CI_MAKE) check-flat

ci-check-bad-inputs: ci-check-scan-lane
	@$(CI_STEP) check-bad-inputs --needs lane-final -- $(CI_MAKE) check-bad-inputs

ci-check-flat-bad: ci-check-flat
	@$(CI_STEP) check-flat-bad --needs lane-final --needs top-final -- $(CI_MAKE) check-flat-bad

# release 1.1: the patched benches on the patched RTL and on the release's,
# and the ECO of revision A's lane on the lane that CI has just routed
ci-eco-sources:
	@$(CI_STEP) eco-sources -- $(CI_MAKE) eco-sources

ci-eco-bench: ci-eco-sources
	@$(CI_STEP) eco-bench --needs eco-sources -- $(CI_MAKE) eco-bench

ci-eco-bench-release: ci-eco-bench
	@$(CI_STEP) eco-bench-release --needs eco-sources -- $(CI_MAKE) eco-bench-release

ci-eco-synth: ci-eco-sources ci-synth-top
	@$(CI_STEP) eco-synth --needs eco-sources -- $(CI_MAKE) eco-synth

ci-eco-lane: ci-eco-synth ci-lane-handoff
	@$(CI_STEP) eco-lane --needs eco-synth --needs lane-final -- $(CI_MAKE) eco-lane

ci-eco-goals: ci-eco-lane
	@$(CI_STEP) eco-goals --needs eco-lane -- python3 scripts/eco_goals.py --revision a --check

ci-eco-equiv-lane: ci-eco-lane ci-equiv-lane
	@$(CI_STEP) eco-equiv-lane --needs eco-lane -- $(CI_MAKE) eco-equiv-lane

ci-check-eco-patch:
	@$(CI_STEP) check-eco-patch -- $(CI_MAKE) check-eco-patch

ci-check-eco-patch-bad:
	@$(CI_STEP) check-eco-patch-bad -- $(CI_MAKE) check-eco-patch-bad

# release 1.2: the spares of revision A's lane through detailed routing on
# the lane of release 1.1 that CI has just built, the committed bounds of its
# sign-off against this build's, and the proof of the routed netlist
# The stage follows the ECO lane's proof, since two make calls that start at
# once can both rewrite the ECO sources' fingerprint.
ci-spare-lane: ci-eco-lane ci-eco-equiv-lane
	@$(CI_STEP) spare-lane --needs eco-lane -- $(CI_MAKE) spare-lane-place

ci-spare-goals: ci-spare-lane
	@$(CI_STEP) spare-goals --needs spare-lane -- $(CI_MAKE) spare-goals

ci-spare-equiv-lane: ci-spare-lane
	@$(CI_STEP) spare-equiv-lane --needs spare-lane -- $(CI_MAKE) spare-equiv-lane \
	  SPARE_PROOF_LANE_DB=$(BUILD)/spare/rast_lane-a/results/asap7/rast_lane/base/5_route.odb

# release 1.3: its benches and the flag's tests on release 1.2's RTL, then
# the metal stage through detailed routing on top A of release 1.2, which
# CI builds for it with the spare lane's last stages, the bounds of its
# sign-off and its refusal of a change that adds a cell. The last stages
# of the metal top, its proofs and checks are left to make signoff.
ci-spare-top: ci-spare-lane ci-top-final
	@$(CI_STEP) spare-top --needs spare-lane --needs top-final -- $(CI_MAKE) spare-top

ci-metal-sources: ci-eco-sources
	@$(CI_STEP) metal-sources --needs eco-sources -- $(CI_MAKE) metal-sources

ci-metal-bench: ci-metal-sources
	@$(CI_STEP) metal-bench --needs metal-sources -- $(CI_MAKE) metal-bench

ci-metal-bench-release: ci-metal-bench
	@$(CI_STEP) metal-bench-release --needs metal-sources -- $(CI_MAKE) metal-bench-release

ci-metal-top: ci-spare-top
	@$(CI_STEP) metal-top --needs spare-top -- $(CI_MAKE) metal-top-place

ci-metal-goals: ci-metal-top
	@$(CI_STEP) metal-goals --needs metal-top -- $(CI_MAKE) metal-goals

ci-metal-goals-bad: ci-metal-top
	@$(CI_STEP) metal-goals-bad --needs metal-top -- $(CI_MAKE) metal-goals-bad

ci-metal-refuse-bad: ci-metal-top
	@$(CI_STEP) metal-refuse-bad --needs metal-top -- $(CI_MAKE) metal-refuse-bad

# full sign-off, every level and revision
# Two tracks run side by side: the layouts with the project's checks, one
# step at a time, and the sign-off runs, each starting once its layout is
# built. A lane is signed off before its top, so that the top's levels check
# reads the lane run made on the same GDS and RTL.
SIGNOFF_FLOW_THREADS ?= 7
SIGNOFF_RUN_THREADS ?= 8
SIGNOFF_LOGS := $(CI_DIR)/signoff
SIGNOFF_STEP_RUNNER = python3 scripts/ci_step.py --dir $(SIGNOFF_LOGS)
SIGNOFF_STEP = $(SIGNOFF_STEP_RUNNER)
SIGNOFF_MAKE = $(MAKE) -j1 --no-print-directory FLOW_THREADS=$(SIGNOFF_FLOW_THREADS)
SIGNOFF_REVISIONS := a b

SIGNOFF_OWN_CHECKS := check-scan-lane check-scan-top check-reset check-vt check-equiv-lane check-equiv-top check-flat

# Release 1.1 follows: the patched sources and their benches, the ECO of both
# lanes on release 1.0's routed databases, its proofs, the tops with the new
# lanes, the project's checks on the ECO layouts and the hand-off. Each
# revision's checks wait for its ECO lane's sign-off run, whose netlist and
# parasitics the flat check reads, so they come last.
SIGNOFF_ECO_FLOW_STEPS := eco-sources eco-bench eco-bench-release eco-synth \
	$(foreach revision,$(SIGNOFF_REVISIONS),eco-lane-$(revision) eco-goals-$(revision)) \
	check-eco-patch check-eco-patch-bad \
	$(foreach revision,$(SIGNOFF_REVISIONS),eco-top-$(revision) eco-equiv-lane-$(revision)) \
	eco-equiv-synth eco-equiv-ab eco-equiv-bad eco-gds-check-bad eco-check-floorplan-bad \
	$(foreach revision,$(SIGNOFF_REVISIONS),handoff-eco-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),eco-checks-$(revision))
SIGNOFF_ECO_RUN_STEPS := $(foreach revision,$(SIGNOFF_REVISIONS),signoff-lane-eco-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),signoff-top-eco-$(revision))

# Release 1.2 follows: the spares of both lanes and both tops on release
# 1.1's final databases, the bounds of their sign-off, the proofs, the spare
# report and its bad input, the hand-off, and the project's checks, which
# wait for their lane's sign-off run as in release 1.1.
SIGNOFF_SPARE_FLOW_STEPS := $(foreach revision,$(SIGNOFF_REVISIONS),spare-lane-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),spare-top-$(revision) spare-goals-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),spare-equiv-lane-$(revision) spare-equiv-top-$(revision)) \
	spare-equiv-ab spare-report-bad \
	$(foreach revision,$(SIGNOFF_REVISIONS),handoff-spare-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),spare-checks-$(revision))
SIGNOFF_SPARE_RUN_STEPS := $(foreach revision,$(SIGNOFF_REVISIONS),signoff-lane-spare-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),signoff-top-spare-$(revision))

# Release 1.3 follows: its sources and benches, the tests of the flag on
# release 1.2's RTL, the synthesis of its RTL, the metal stage on both tops
# of release 1.2 and the stage's refusal of a change that adds a cell, the
# bounds of its sign-off, the proofs, the hand-off and the project's checks.
SIGNOFF_METAL_FLOW_STEPS := metal-sources metal-bench metal-bench-release metal-synth \
	$(foreach revision,$(SIGNOFF_REVISIONS),metal-top-$(revision) metal-goals-$(revision) metal-paths-$(revision)) \
	metal-refuse-bad metal-goals-bad metal-layers-bad metal-report-bad \
	$(foreach revision,$(SIGNOFF_REVISIONS),metal-equiv-top-$(revision)) metal-equiv-ab metal-equiv-ab-bad \
	metal-equiv-release \
	$(foreach revision,$(SIGNOFF_REVISIONS),handoff-metal-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),metal-checks-$(revision))
SIGNOFF_METAL_RUN_STEPS := $(foreach revision,$(SIGNOFF_REVISIONS),signoff-top-metal-$(revision))

# Revision B starts from revision A's scan-inserted netlists, and its
# floorplan check compares its pins with revision A's, so revision A comes
# first at each level. Both lanes come before the tops, and the checks after
# all layouts, so that the sign-off runs can start early.
SIGNOFF_FLOW_STEPS := synth-lane synth-top \
	$(foreach revision,$(SIGNOFF_REVISIONS),lane-$(revision) lane-handoff-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),top-$(revision) top-final-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),lane-check-$(revision) top-check-$(revision) \
	  $(addsuffix -$(revision),$(SIGNOFF_OWN_CHECKS))) \
	check-equiv-scan-lane-b check-equiv-scan-top-b \
	check-floorplan-bad check-bad-inputs check-flat-bad check-equiv-scan-bad check-sizes check-sizes-bad \
	$(foreach revision,$(SIGNOFF_REVISIONS),handoff-$(revision) check-liberty-$(revision)) \
	check-liberty-bad check-pins-bad \
	$(SIGNOFF_ECO_FLOW_STEPS) $(SIGNOFF_SPARE_FLOW_STEPS) $(SIGNOFF_METAL_FLOW_STEPS)
SIGNOFF_RUN_STEPS := $(foreach revision,$(SIGNOFF_REVISIONS),signoff-lane-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),signoff-top-$(revision)) \
	$(SIGNOFF_ECO_RUN_STEPS) $(SIGNOFF_SPARE_RUN_STEPS) $(SIGNOFF_METAL_RUN_STEPS)
SIGNOFF_STEPS := $(SIGNOFF_FLOW_STEPS) $(SIGNOFF_RUN_STEPS)

# The lanes' runs go one after the other, and so do the tops' by default.
# With SIGNOFF_RUN_TRACKS=2 two runs go side by side, as far as the gate
# below allows.
SIGNOFF_RUN_TRACKS ?= 1

# memory gate of the sign-off runs
# A top run holds about 24 GB from 12 to 14.5 minutes in and 12 to 18 GB
# from minute 2 on, and a lane run up to 15 GB in its first 6 minutes, so a
# top's peak beside the start of another run has run the machine out of
# memory. Every run therefore waits at the gate until each top run that is
# going has been going 18 minutes, the end of the peak with a quarter added
# for a run slowed by the one beside it.
SIGNOFF_TOP_APART_MIN ?= 18
SIGNOFF_GATE_WAIT_MIN ?= 60
SIGNOFF_GATE = python3 scripts/signoff_gate.py --dir $(SIGNOFF_LOGS)/gate --apart $(SIGNOFF_TOP_APART_MIN) \
	--wait $(SIGNOFF_GATE_WAIT_MIN)

# The gate is a step of its own, so that a wait that gives up is recorded
# and the run is then not made. It takes the recipe's shell as the run's
# process and prints its waits on descriptor 3, past the step's log. The
# setting is private, so the layouts that a run waits for keep the plain
# step.
signoff-step-signoff-%: private SIGNOFF_STEP = $(SIGNOFF_STEP_RUNNER) gate-$(@:signoff-step-%=%) -- \
	$(SIGNOFF_GATE) --name $(@:signoff-step-%=%) --holder $$$$ $(if $(filter signoff-step-signoff-top-%,$@),--top) \
	--console-fd 3 3>&1; \
	$(SIGNOFF_STEP_RUNNER) --needs gate-$(@:signoff-step-%=%)

.PHONY: signoff signoff-steps

# A release with a line of its own, such as RELEASE=3.0, has its own
# recipe (flow/ci_grade.mk).
ifeq ($(RELEASE),)
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: layouts and checks on $(SIGNOFF_FLOW_THREADS) threads, sign-off runs on $(SIGNOFF_RUN_THREADS), side by side"
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -j$$(expr 1 + $(SIGNOFF_RUN_TRACKS)) signoff-steps; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  python3 scripts/ci_inputs.py signoff/rast_lane.toml -D revision=$$revision \
	    --results $(BUILD)/rast_lane-$$revision/results/asap7/rast_lane/base; \
	  python3 scripts/ci_inputs.py signoff/rast_top.toml -D revision=$$revision \
	    --results $(BUILD)/rast_top-$$revision/results/asap7/rast_top/base; \
	done; \
	python3 scripts/ci_summary.py $(SIGNOFF_LOGS) $(SIGNOFF_STEPS) --since $$started
endif

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# $(call signoff_after,STEP,EARLIER): order two steps of one track
define signoff_after
signoff-step-$(1): | signoff-step-$(2)
endef
$(foreach index,$(wordlist 2,$(words $(SIGNOFF_FLOW_STEPS)),$(shell seq $(words $(SIGNOFF_FLOW_STEPS)))),\
  $(eval $(call signoff_after,$(word $(index),$(SIGNOFF_FLOW_STEPS)),$(word $(shell expr $(index) - 1),$(SIGNOFF_FLOW_STEPS)))))
$(foreach revision,$(SIGNOFF_REVISIONS),\
  $(eval $(call signoff_after,signoff-lane-$(revision),lane-handoff-$(revision))) \
  $(eval $(call signoff_after,signoff-top-$(revision),top-final-$(revision))) \
  $(eval $(call signoff_after,signoff-top-$(revision),signoff-lane-b)))
$(eval $(call signoff_after,signoff-lane-b,signoff-lane-a))

# The flat check reads the lane's netlist and parasitics from the lane's run.
$(foreach revision,$(SIGNOFF_REVISIONS),$(eval $(call signoff_after,check-flat-$(revision),signoff-lane-$(revision))))
# With two tracks, no more than two runs go at once, since two tops and a
# third run have run the machine out of memory: top B waits for ECO lane A,
# which runs beside top A, and ECO lane B follows top A.
ifeq ($(SIGNOFF_RUN_TRACKS),1)
$(eval $(call signoff_after,signoff-top-b,signoff-top-a))
$(eval $(call signoff_after,signoff-top-eco-b,signoff-top-eco-a))
$(eval $(call signoff_after,signoff-top-spare-b,signoff-top-spare-a))
else
$(eval $(call signoff_after,signoff-top-b,signoff-lane-eco-a))
$(eval $(call signoff_after,signoff-lane-eco-b,signoff-top-a))
endif

# The ECO's runs follow the release's at each level, and its lanes come before
# its tops, whose levels check reads the ECO lanes' runs.
$(eval $(call signoff_after,signoff-lane-eco-a,signoff-lane-b))
$(eval $(call signoff_after,signoff-lane-eco-b,signoff-lane-eco-a))
$(foreach revision,$(SIGNOFF_REVISIONS),\
  $(eval $(call signoff_after,signoff-lane-eco-$(revision),eco-lane-$(revision))) \
  $(eval $(call signoff_after,signoff-top-eco-$(revision),eco-top-$(revision))) \
  $(eval $(call signoff_after,signoff-top-eco-$(revision),signoff-lane-eco-b)) \
  $(eval $(call signoff_after,signoff-top-eco-$(revision),signoff-top-$(revision))) \
  $(eval $(call signoff_after,eco-checks-$(revision),signoff-lane-eco-$(revision))))

# Release 1.2's lanes follow top A's ECO run, beside top B's, and its tops
# follow both, so that two runs at most go at once here too.
$(eval $(call signoff_after,signoff-lane-spare-a,signoff-top-eco-a))
$(eval $(call signoff_after,signoff-lane-spare-b,signoff-lane-spare-a))
$(foreach revision,$(SIGNOFF_REVISIONS),\
  $(eval $(call signoff_after,signoff-lane-spare-$(revision),spare-lane-$(revision))) \
  $(eval $(call signoff_after,signoff-top-spare-$(revision),spare-top-$(revision))) \
  $(eval $(call signoff_after,signoff-top-spare-$(revision),signoff-lane-spare-b)) \
  $(eval $(call signoff_after,signoff-top-spare-$(revision),signoff-top-eco-b)) \
  $(eval $(call signoff_after,spare-checks-$(revision),signoff-lane-spare-$(revision))))

# Each top of release 1.3 follows release 1.2's top of its revision, and so
# the lanes' runs that its levels check reads. It takes the place of the run
# that ended, so two runs at most go at once here too, and the gate keeps
# the two tops of 1.3 as far apart as those of 1.2. The flat check of each
# top reads its own run's parasitics.
$(foreach revision,$(SIGNOFF_REVISIONS),\
  $(eval $(call signoff_after,signoff-top-metal-$(revision),metal-top-$(revision))) \
  $(eval $(call signoff_after,signoff-top-metal-$(revision),signoff-top-spare-$(revision))) \
  $(eval $(call signoff_after,metal-checks-$(revision),signoff-top-metal-$(revision))))
ifeq ($(SIGNOFF_RUN_TRACKS),1)
$(eval $(call signoff_after,signoff-top-metal-a,signoff-top-spare-b))
$(eval $(call signoff_after,signoff-top-metal-b,signoff-top-metal-a))
endif

signoff-step-synth-lane:
	@$(SIGNOFF_STEP) synth-lane -- $(SIGNOFF_MAKE) synth-lane

signoff-step-synth-top:
	@$(SIGNOFF_STEP) synth-top -- $(SIGNOFF_MAKE) synth-top

signoff-step-lane-%:
	@$(SIGNOFF_STEP) lane-$* --needs synth-lane -- $(SIGNOFF_MAKE) lane-$*

signoff-step-lane-handoff-%:
	@$(SIGNOFF_STEP) lane-handoff-$* --needs lane-$*=$(BUILD)/rast_lane-$*/results/asap7/rast_lane/base/3_place.odb -- \
	  $(SIGNOFF_MAKE) lane-handoff REVISION=$*

# The top is placed on the routed lane's views, and its final target builds
# the clock tree and routes first.
signoff-step-top-%:
	@$(SIGNOFF_STEP) top-$* --needs synth-top --needs lane-handoff-$* -- $(SIGNOFF_MAKE) top-$*

signoff-step-top-final-%:
	@$(SIGNOFF_STEP) top-final-$* --needs top-$*=$(BUILD)/rast_top-$*/results/asap7/rast_top/base/3_place.odb -- \
	  $(SIGNOFF_MAKE) top-final REVISION=$*

signoff-step-lane-check-%:
	@$(SIGNOFF_STEP) lane-check-$* --needs lane-$* -- $(SIGNOFF_MAKE) lane-check REVISION=$*

signoff-step-top-check-%:
	@$(SIGNOFF_STEP) top-check-$* --needs top-$*=$(BUILD)/rast_top-$*/results/asap7/rast_top/base/3_place.def -- \
	  $(SIGNOFF_MAKE) top-check REVISION=$*

signoff-step-check-floorplan-bad:
	@$(SIGNOFF_STEP) check-floorplan-bad -- $(SIGNOFF_MAKE) check-floorplan-bad

signoff-step-check-bad-inputs:
	@$(SIGNOFF_STEP) check-bad-inputs -- $(SIGNOFF_MAKE) check-bad-inputs REVISION=a

signoff-step-check-flat-bad:
	@$(SIGNOFF_STEP) check-flat-bad -- $(SIGNOFF_MAKE) check-flat-bad REVISION=a

# Revision B's netlists against revision A's scan-inserted netlists
signoff-step-check-equiv-scan-%-b:
	@$(SIGNOFF_STEP) check-equiv-scan-$*-b -- $(SIGNOFF_MAKE) check-equiv-scan-$* REVISION=b \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-check-equiv-scan-bad:
	@$(SIGNOFF_STEP) check-equiv-scan-bad -- $(SIGNOFF_MAKE) check-equiv-scan-bad REVISION=b

signoff-step-check-sizes:
	@$(SIGNOFF_STEP) check-sizes -- $(SIGNOFF_MAKE) check-sizes

# hand-off views of each revision, and the top's Liberty against its layout
signoff-step-handoff-%:
	@$(SIGNOFF_STEP) handoff-$* --needs top-final-$* -- $(SIGNOFF_MAKE) handoff REVISION=$*

signoff-step-check-liberty-%:
	@$(SIGNOFF_STEP) check-liberty-$* --needs handoff-$* -- $(SIGNOFF_MAKE) check-liberty REVISION=$*

signoff-step-check-liberty-bad:
	@$(SIGNOFF_STEP) check-liberty-bad --needs handoff-a -- $(SIGNOFF_MAKE) check-liberty-bad REVISION=a

signoff-step-check-pins-bad:
	@$(SIGNOFF_STEP) check-pins-bad --needs top-final-a -- $(SIGNOFF_MAKE) check-pins-bad REVISION=a

signoff-step-check-sizes-bad:
	@$(SIGNOFF_STEP) check-sizes-bad -- $(SIGNOFF_MAKE) check-sizes-bad

# $(call own_check_step,CHECK,REVISION): a project check on the newest database
define own_check_step
signoff-step-$(1)-$(2):
	@$$(SIGNOFF_STEP) $(1)-$(2) -- $$(SIGNOFF_MAKE) $(1) REVISION=$(2) CHECK_THREADS=$$(SIGNOFF_FLOW_THREADS) \
	  FLAT_THREADS=$$(SIGNOFF_FLOW_THREADS)
endef
$(foreach revision,$(SIGNOFF_REVISIONS),$(foreach check,$(SIGNOFF_OWN_CHECKS),\
  $(eval $(call own_check_step,$(check),$(revision)))))

# Every run takes the release bars, which compare its main figures with
# runs/signoff.csv. A configuration's figures are written there by a run of
# its own with --record, which the release bars refuse.
signoff-step-signoff-lane-%:
	@$(SIGNOFF_STEP) signoff-lane-$* --needs lane-handoff-$* --report $(BUILD)/signoff/rast_lane-$* -- \
	  signoff run signoff/rast_lane.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release

signoff-step-signoff-top-%:
	@$(SIGNOFF_STEP) signoff-top-$* --needs top-final-$* --report $(BUILD)/signoff/rast_top-$* -- \
	  signoff run signoff/rast_top.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release

# release 1.1
signoff-step-signoff-lane-eco-%:
	@$(SIGNOFF_STEP) signoff-lane-eco-$* --needs eco-lane-$* --report $(BUILD)/eco/signoff/rast_lane-$* -- \
	  signoff run signoff/rast_lane_eco.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release \
	  --out $(BUILD)/eco/signoff/rast_lane-$*

signoff-step-signoff-top-eco-%:
	@$(SIGNOFF_STEP) signoff-top-eco-$* --needs eco-top-$* --report $(BUILD)/eco/signoff/rast_top-$* -- \
	  signoff run signoff/rast_top_eco.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release \
	  --out $(BUILD)/eco/signoff/rast_top-$*

signoff-step-eco-sources signoff-step-eco-bench signoff-step-eco-bench-release signoff-step-eco-synth \
signoff-step-check-eco-patch signoff-step-check-eco-patch-bad signoff-step-eco-equiv-synth \
signoff-step-eco-equiv-ab signoff-step-eco-equiv-bad signoff-step-eco-gds-check-bad \
signoff-step-eco-check-floorplan-bad: signoff-step-%:
	@$(SIGNOFF_STEP) $* -- $(SIGNOFF_MAKE) $* REVISION=a CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-eco-lane-%:
	@$(SIGNOFF_STEP) eco-lane-$* --needs eco-synth --needs lane-handoff-$* -- $(SIGNOFF_MAKE) eco-lane REVISION=$*

# The committed bounds of the lane's ECO sign-off equal those of the patch.
signoff-step-eco-goals-%:
	@$(SIGNOFF_STEP) eco-goals-$* --needs eco-lane-$* -- python3 scripts/eco_goals.py --revision $* --check

signoff-step-eco-top-%:
	@$(SIGNOFF_STEP) eco-top-$* --needs eco-lane-$* --needs top-final-$* -- $(SIGNOFF_MAKE) eco-top REVISION=$*

signoff-step-eco-equiv-lane-%:
	@$(SIGNOFF_STEP) eco-equiv-lane-$* --needs eco-lane-$* -- $(SIGNOFF_MAKE) eco-equiv-lane REVISION=$* \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-handoff-eco-%:
	@$(SIGNOFF_STEP) handoff-eco-$* --needs eco-top-$* -- $(SIGNOFF_MAKE) handoff-eco REVISION=$*

signoff-step-eco-checks-%:
	@$(SIGNOFF_STEP) eco-checks-$* --needs eco-top-$* -- $(SIGNOFF_MAKE) eco-checks REVISION=$* \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS) FLAT_THREADS=$(SIGNOFF_FLOW_THREADS)

# release 1.2
signoff-step-signoff-lane-spare-%:
	@$(SIGNOFF_STEP) signoff-lane-spare-$* --needs spare-lane-$* --report $(BUILD)/spare/signoff/rast_lane-$* -- \
	  signoff run signoff/rast_lane_spare.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release \
	  --out $(BUILD)/spare/signoff/rast_lane-$*

signoff-step-signoff-top-spare-%:
	@$(SIGNOFF_STEP) signoff-top-spare-$* --needs spare-top-$* --report $(BUILD)/spare/signoff/rast_top-$* -- \
	  signoff run signoff/rast_top_spare.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release \
	  --out $(BUILD)/spare/signoff/rast_top-$*

signoff-step-spare-lane-%:
	@$(SIGNOFF_STEP) spare-lane-$* --needs eco-lane-$* -- $(SIGNOFF_MAKE) spare-lane REVISION=$*

signoff-step-spare-top-%:
	@$(SIGNOFF_STEP) spare-top-$* --needs spare-lane-$* --needs top-final-$* -- $(SIGNOFF_MAKE) spare-top REVISION=$*

# The committed bounds of release 1.2's sign-off equal those of this build.
signoff-step-spare-goals-%:
	@$(SIGNOFF_STEP) spare-goals-$* --needs spare-top-$* -- $(SIGNOFF_MAKE) spare-goals REVISION=$*

signoff-step-spare-equiv-lane-%:
	@$(SIGNOFF_STEP) spare-equiv-lane-$* --needs spare-lane-$* -- $(SIGNOFF_MAKE) spare-equiv-lane REVISION=$* \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-spare-equiv-top-%:
	@$(SIGNOFF_STEP) spare-equiv-top-$* --needs spare-top-$* -- $(SIGNOFF_MAKE) spare-equiv-top REVISION=$* \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-spare-equiv-ab:
	@$(SIGNOFF_STEP) spare-equiv-ab --needs spare-top-a --needs spare-top-b -- $(SIGNOFF_MAKE) spare-equiv-ab \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-spare-report-bad:
	@$(SIGNOFF_STEP) spare-report-bad --needs spare-top-a -- $(SIGNOFF_MAKE) spare-report-bad REVISION=a

signoff-step-handoff-spare-%:
	@$(SIGNOFF_STEP) handoff-spare-$* --needs spare-top-$* -- $(SIGNOFF_MAKE) handoff-spare REVISION=$*

signoff-step-spare-checks-%:
	@$(SIGNOFF_STEP) spare-checks-$* --needs spare-top-$* -- $(SIGNOFF_MAKE) spare-checks REVISION=$* \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS) FLAT_THREADS=$(SIGNOFF_FLOW_THREADS)

# release 1.3
signoff-step-signoff-top-metal-%:
	@$(SIGNOFF_STEP) signoff-top-metal-$* --needs metal-top-$* --report $(BUILD)/metal/signoff/rast_top-$* -- \
	  signoff run signoff/rast_top_metal.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release \
	  --out $(BUILD)/metal/signoff/rast_top-$*

signoff-step-metal-sources signoff-step-metal-bench signoff-step-metal-bench-release signoff-step-metal-synth: \
signoff-step-%:
	@$(SIGNOFF_STEP) $* -- $(SIGNOFF_MAKE) $* CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-metal-top-%:
	@$(SIGNOFF_STEP) metal-top-$* --needs spare-top-$* -- $(SIGNOFF_MAKE) metal-top REVISION=$*

# The committed bounds of release 1.3's sign-off equal those of this build.
signoff-step-metal-goals-%:
	@$(SIGNOFF_STEP) metal-goals-$* --needs metal-top-$* -- $(SIGNOFF_MAKE) metal-goals REVISION=$*

signoff-step-metal-paths-%:
	@$(SIGNOFF_STEP) metal-paths-$* --needs metal-top-$* -- $(SIGNOFF_MAKE) metal-paths REVISION=$*

signoff-step-metal-goals-bad signoff-step-metal-layers-bad signoff-step-metal-report-bad: signoff-step-%:
	@$(SIGNOFF_STEP) $* --needs metal-top-a -- $(SIGNOFF_MAKE) $* REVISION=a

signoff-step-metal-refuse-bad:
	@$(SIGNOFF_STEP) metal-refuse-bad --needs metal-top-a -- $(SIGNOFF_MAKE) metal-refuse-bad REVISION=a

signoff-step-metal-equiv-top-%:
	@$(SIGNOFF_STEP) metal-equiv-top-$* --needs metal-top-$* --needs metal-synth -- \
	  $(SIGNOFF_MAKE) metal-equiv-top REVISION=$* CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-metal-equiv-ab:
	@$(SIGNOFF_STEP) metal-equiv-ab --needs metal-top-a --needs metal-top-b -- $(SIGNOFF_MAKE) metal-equiv-ab \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-metal-equiv-ab-bad:
	@$(SIGNOFF_STEP) metal-equiv-ab-bad --needs metal-equiv-ab -- $(SIGNOFF_MAKE) metal-equiv-ab-bad \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-metal-equiv-release:
	@$(SIGNOFF_STEP) metal-equiv-release --needs metal-synth -- $(SIGNOFF_MAKE) metal-equiv-release REVISION=a \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-handoff-metal-%:
	@$(SIGNOFF_STEP) handoff-metal-$* --needs metal-top-$* -- $(SIGNOFF_MAKE) handoff-metal REVISION=$*

signoff-step-metal-checks-%:
	@$(SIGNOFF_STEP) metal-checks-$* --needs metal-top-$* -- $(SIGNOFF_MAKE) metal-checks REVISION=$* \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS) FLAT_THREADS=$(SIGNOFF_FLOW_THREADS)
