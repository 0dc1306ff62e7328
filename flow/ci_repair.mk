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
