# Release 2.0 in CI and in full sign-off

# release 2.0: its sources, benches and the MC-2 test on release 1.3's RTL,
# the source sign-off of its top, and top A laid out again on the lane of
# release 1.2 that CI builds for the spare stage, through detailed routing
# and the final netlist, with its early sign-off and the proof of that
# netlist. Revision B, the project's checks, the hand-off and the full
# sign-off of 2.0 are left to make signoff.
CI_RESPIN_RESULTS := $(BUILD)/respin/rast_top-a/results/asap7/rast_top/base

ci-signoff-respin: | ci-signoff-top
	@$(CI_STEP) signoff-respin --report $(CI_DIR)/so_respin -- \
	  signoff run signoff/rast_top_respin.toml --only $(CI_ONLY) -j $(CI_TOP_SIGNOFF_THREADS) --out $(CI_DIR)/so_respin

ci-respin-sources: ci-metal-sources
	@$(CI_STEP) respin-sources --needs metal-sources -- $(CI_MAKE) respin-sources

ci-respin-bench: ci-respin-sources
	@$(CI_STEP) respin-bench --needs respin-sources -- $(CI_MAKE) respin-bench

ci-respin-bench-release: ci-respin-bench
	@$(CI_STEP) respin-bench-release --needs respin-sources -- $(CI_MAKE) respin-bench-release

ci-respin-synth: ci-respin-sources ci-eco-synth
	@$(CI_STEP) respin-synth --needs respin-sources -- $(CI_MAKE) respin-synth

ci-respin-top: ci-respin-synth ci-spare-top
	@$(CI_STEP) respin-top --needs respin-synth --needs spare-top -- $(CI_MAKE) respin-top-grt

ci-respin-route: ci-respin-top
	@$(CI_STEP) respin-route --needs respin-top -- $(CI_MAKE) respin-top-final

ci-early-respin: ci-respin-top
	@$(CI_STEP) early-respin --needs respin-top=$(CI_RESPIN_RESULTS)/3_place.def --report $(CI_DIR)/so_respin_early -- \
	  signoff run signoff/rast_top_respin.toml --early $(CI_RESPIN_RESULTS)/3_place.def -j 1 --out $(CI_DIR)/so_respin_early

ci-respin-equiv: ci-respin-route
	@$(CI_STEP) respin-equiv --needs respin-route -- $(CI_MAKE) respin-equiv-top

ci-gate-respin: ci-respin-route
	@$(CI_STEP) gate-respin --needs respin-route -- python3 scripts/ci_layout_gate.py --level rast_top --revision a \
	  --report $(BUILD)/respin/rast_top-a/logs/asap7/rast_top/base/6_report_top.log \
	  --logs $(BUILD)/respin/rast_top-a/logs/asap7/rast_top/base --database $(CI_RESPIN_RESULTS)/6_final.odb

CI_RESPIN_STEPS := signoff-respin respin-sources respin-bench respin-bench-release respin-synth respin-top \
	respin-route early-respin respin-equiv gate-respin
CI_STEPS += $(CI_RESPIN_STEPS)
.PHONY: $(addprefix ci-,$(CI_RESPIN_STEPS))

# full sign-off of release 2.0
# Its steps follow release 1.3's on the layout track, in this order. Each of
# its top runs takes the place of release 1.3's run of its revision once its
# layout is built, behind the memory gate, and each revision's checks wait
# for that revision's run, whose parasitics the flat check reads.
SIGNOFF_RESPIN_FLOW_STEPS := respin-sources respin-bench respin-bench-release respin-synth \
	$(foreach revision,$(SIGNOFF_REVISIONS),respin-top-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),respin-equiv-top-$(revision)) respin-equiv-ab respin-equiv-ab-bad \
	respin-report-bad $(foreach revision,$(SIGNOFF_REVISIONS),handoff-respin-$(revision)) \
	$(foreach revision,$(SIGNOFF_REVISIONS),respin-checks-$(revision))
SIGNOFF_RESPIN_RUN_STEPS := $(foreach revision,$(SIGNOFF_REVISIONS),signoff-top-respin-$(revision))
SIGNOFF_STEPS += $(SIGNOFF_RESPIN_FLOW_STEPS) $(SIGNOFF_RESPIN_RUN_STEPS)
signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_RESPIN_FLOW_STEPS) $(SIGNOFF_RESPIN_RUN_STEPS))

$(eval $(call signoff_after,$(firstword $(SIGNOFF_RESPIN_FLOW_STEPS)),$(lastword $(SIGNOFF_FLOW_STEPS))))
$(foreach index,$(wordlist 2,$(words $(SIGNOFF_RESPIN_FLOW_STEPS)),$(shell seq $(words $(SIGNOFF_RESPIN_FLOW_STEPS)))),\
  $(eval $(call signoff_after,$(word $(index),$(SIGNOFF_RESPIN_FLOW_STEPS)),$(word $(shell expr $(index) - 1),$(SIGNOFF_RESPIN_FLOW_STEPS)))))
$(foreach revision,$(SIGNOFF_REVISIONS),\
  $(eval $(call signoff_after,signoff-top-respin-$(revision),respin-top-$(revision))) \
  $(eval $(call signoff_after,signoff-top-respin-$(revision),signoff-lane-spare-b)) \
  $(eval $(call signoff_after,signoff-top-respin-$(revision),signoff-top-metal-$(revision))) \
  $(eval $(call signoff_after,respin-checks-$(revision),signoff-top-respin-$(revision))))
ifeq ($(SIGNOFF_RUN_TRACKS),1)
$(eval $(call signoff_after,signoff-top-respin-a,signoff-top-metal-b))
$(eval $(call signoff_after,signoff-top-respin-b,signoff-top-respin-a))
endif

signoff-step-signoff-top-respin-%:
	@$(SIGNOFF_STEP) signoff-top-respin-$* --needs respin-top-$* --report $(BUILD)/respin/signoff/rast_top-$* -- \
	  signoff run signoff/rast_top_respin.toml -D revision=$* -j $(SIGNOFF_RUN_THREADS) --release \
	  --out $(BUILD)/respin/signoff/rast_top-$*

signoff-step-respin-sources signoff-step-respin-bench signoff-step-respin-bench-release signoff-step-respin-synth \
signoff-step-respin-equiv-ab signoff-step-respin-equiv-ab-bad signoff-step-respin-report-bad: signoff-step-%:
	@$(SIGNOFF_STEP) $* -- $(SIGNOFF_MAKE) $* CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-respin-top-%:
	@$(SIGNOFF_STEP) respin-top-$* --needs respin-synth -- $(SIGNOFF_MAKE) respin-top REVISION=$*

signoff-step-respin-equiv-top-%:
	@$(SIGNOFF_STEP) respin-equiv-top-$* --needs respin-top-$* -- \
	  $(SIGNOFF_MAKE) respin-equiv-top REVISION=$* CHECK_THREADS=$(SIGNOFF_FLOW_THREADS)

signoff-step-handoff-respin-%:
	@$(SIGNOFF_STEP) handoff-respin-$* --needs respin-top-$* -- $(SIGNOFF_MAKE) handoff-respin REVISION=$*

signoff-step-respin-checks-%:
	@$(SIGNOFF_STEP) respin-checks-$* --needs respin-top-$* -- $(SIGNOFF_MAKE) respin-checks REVISION=$* \
	  CHECK_THREADS=$(SIGNOFF_FLOW_THREADS) FLAT_THREADS=$(SIGNOFF_FLOW_THREADS)
