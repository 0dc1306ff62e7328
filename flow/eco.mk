# Release 1.1: the functional ECO on the routed lanes of release 1.0

include tools/eco_proofs.mk

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SOURCES_STAMP ?= $(ECO_SRC)/rtl/rast_blend.sv

.PHONY: eco-synth eco-lane eco-lane-patch eco-lane-patch-route eco-lane-route eco-lane-final eco-lane-views eco-lane-handoff

# synthesis of the patched RTL with the frozen script
eco-synth: $(ECO_DIR)/synth/rast_lane.v

$(ECO_DIR)/synth/rast_lane.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/synth/rast_lane.v: $(ECO_SOURCES_STAMP) constraints/rast_lane_func.sdc tools/synth_lane.tcl $(SYNTH_SCRIPTS)
	$(call synthesize,synth_lane.tcl,$@,$(ECO_DIR)/synth/rast_lane,constraints/rast_lane_func.sdc)

# The release's synthesized netlist with the same patch, which the ECO's
# sign-off compares its routed netlist with. A fresh synthesis of the patched
# RTL differs from the release's all over the lane, and too much of it stays
# undecided against the routed netlist.
eco-synth: $(ECO_DIR)/synth/rast_lane_patched.v
$(ECO_DIR)/synth/rast_lane_patched.v: $(SYNTH_LANE)/rast_lane.v $(ECO_DIR)/synth/rast_lane.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(SYNTH_LANE)/rast_lane.v --new $(ECO_DIR)/synth/rast_lane.v \
	  --liberty $(CHECK_LIBERTY) --out $(ECO_DIR)/synth/rast_lane_patch.json \
	  --report $(ECO_DIR)/synth/rast_lane_patch.txt --netlist $@

# The lane's ECO runs in a work folder of its own, with the frozen flow's
# settings, and starts from the final database of the release.
ECO_LANE_WORK := $(CURDIR)/$(ECO_DIR)/rast_lane-$(REVISION)
ECO_LANE_RESULTS := $(ECO_LANE_WORK)/results/asap7/rast_lane/base
ECO_LANE_REPORTS := $(ECO_LANE_WORK)/reports/asap7/rast_lane/base
ECO_LANE_LOGS := $(ECO_LANE_WORK)/logs/asap7/rast_lane/base
ECO_LANE_FLOW := $(FLOW_MAKE) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(ECO_LANE_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO_PATCH := $(ECO_LANE_WORK)/eco_patch.json

# start: the release's final database and constraints
$(ECO_LANE_RESULTS)/5_eco_start.odb: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.odb $@
	cp $(LANE_RESULTS)/6_final.sdc $(ECO_LANE_RESULTS)/5_eco_start.sdc

# the patch: the changed registers' new cones, rebuilt from the release's nets
eco-lane-patch: $(ECO_PATCH)
$(ECO_PATCH): $(LANE_RESULTS)/6_final.v $(ECO_DIR)/synth/rast_lane.v scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(LANE_RESULTS)/6_final.v --new $(ECO_DIR)/synth/rast_lane.v \
	  --liberty $(CHECK_LIBERTY) --out $@ --report $(ECO_LANE_WORK)/eco_patch.txt

# Apply the patch, place the new cells with every other cell locked, route
# the touched nets again and fill.
ECO_LANE_RUN = $(ECO_LANE_FLOW) run ECO_PATCH=$(ECO_PATCH) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_ISOLATION_BUFFER=$(ECO_ISOLATION_BUFFER) ECO_REPAIR_ALLOW="$(ECO_REPAIR_ALLOW)" \
	ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN)
ECO_SETUP_MARGIN ?= 25
ECO_ISOLATION_BUFFER ?= BUFx2_ASAP7_75t_SL
ECO_REPAIR_ALLOW ?= HB1xp67_ASAP7_75t_*
ECO_SWAP_MARGIN ?= 15

define eco_route_check
	@test -s $(1) || { echo "eco: the run wrote no $(1), see $(ECO_LANE_LOGS)/$(2).log"; exit 1; }
	@if grep -q "violation type" $(ECO_LANE_REPORTS)/5_route_drc.rpt; then \
	  echo "eco: the router left $$(grep -c 'violation type' $(ECO_LANE_REPORTS)/5_route_drc.rpt) violations, see $(ECO_LANE_REPORTS)/5_route_drc.rpt"; \
	  exit 1; \
	fi
endef

eco-lane-patch-route: $(ECO_LANE_RESULTS)/5_eco_3_fill.odb
$(ECO_LANE_RESULTS)/5_eco_3_fill.odb: $(ECO_LANE_RESULTS)/5_eco_start.odb $(ECO_PATCH) flow/eco/lane_eco.tcl \
		flow/eco/eco_common.tcl
	rm -f $@
	$(ECO_LANE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco/lane_eco.tcl RUN_LOG_NAME_STEM=5_eco_patch
	$(call eco_route_check,$@,5_eco_patch)

# Repair the patch's timing on its extracted wires, with every release cell
# and every net that the patch does not read held, and route again.
eco-lane-route: $(ECO_LANE_RESULTS)/5_route.odb
$(ECO_LANE_RESULTS)/5_route.odb: $(ECO_LANE_RESULTS)/5_eco_3_fill.odb flow/eco/lane_eco_repair.tcl
	rm -f $@
	$(ECO_LANE_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco/lane_eco_repair.tcl RUN_LOG_NAME_STEM=5_eco_repair
	$(call eco_route_check,$@,5_eco_repair)
	cp $(ECO_LANE_RESULTS)/5_eco_start.sdc $(ECO_LANE_RESULTS)/5_route.sdc

# the frozen flow's last stages: extraction, repair, reports, GDS and views
eco-lane-final: $(ECO_LANE_RESULTS)/6_final.odb
$(ECO_LANE_RESULTS)/6_final.odb: $(ECO_LANE_RESULTS)/5_route.odb
	$(ECO_LANE_FLOW) do-finish
	$(ECO_LANE_FLOW) do-gds
	$(ECO_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/report_final.tcl RUN_LOG_NAME_STEM=6_report_lane

ECO_LANE_VIEW_RUN = $(ECO_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/views.tcl
eco-lane-views: $(ECO_LANE_RESULTS)/views/rast_lane_SS.lib
$(ECO_LANE_RESULTS)/views/rast_lane_SS.lib: $(ECO_LANE_RESULTS)/6_final.odb
	$(ECO_LANE_VIEW_RUN) VIEW_CORNER=SS RUN_LOG_NAME_STEM=6_views_SS
	$(ECO_LANE_VIEW_RUN) VIEW_CORNER=TT RUN_LOG_NAME_STEM=6_views_TT
	$(ECO_LANE_VIEW_RUN) VIEW_CORNER=FF RUN_LOG_NAME_STEM=6_views_FF

# Copy the lane to where sign-off and the top read it, as the frozen flow does.
ECO_LANE_VIEWS := $(addprefix $(ECO_LANE_RESULTS)/views/,rast_lane.lef rast_lane_SS.lib rast_lane_TT.lib rast_lane_FF.lib)
eco-lane-handoff: $(ECO_LANE_WORK)/final.def
$(ECO_LANE_WORK)/final.def: $(ECO_LANE_RESULTS)/views/rast_lane_SS.lib
	mkdir -p $(ECO_LANE_WORK)/views
	cp $(ECO_LANE_RESULTS)/6_final.gds $(ECO_LANE_WORK)/final.gds
	cp $(ECO_LANE_VIEWS) $(ECO_LANE_WORK)/views/
	cp $(ECO_LANE_RESULTS)/6_final.def $@
	@echo "eco: routed lane of release 1.1, revision $(REVISION), in $(ECO_LANE_WORK)"

eco-lane: eco-lane-handoff

# proofs
# The release's own proofs run on the ECO tree with the patched RTL.
.PHONY: eco-equiv-lane eco-equiv-synth eco-equiv-ab eco-equiv-bad
ECO_PROOF_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) RTL_FILES='$(ECO_RTL_FILES)'

# the routed ECO lane of REVISION against the patched RTL, with scan_en held low
eco-equiv-lane: $(ECO_SOURCES_STAMP)
	$(ECO_PROOF_MAKE) check-equiv-lane REVISION=$(REVISION)

# the patched synthesized netlist, which the ECO's sign-off reads, against
# the patched RTL
eco-equiv-synth: $(ECO_DIR)/synth/rast_lane_patched.v
	$(ECO_PROOF_MAKE) check-equiv-lane CHECKS_DIR=$(ECO_DIR)/checks/synth \
	  CHECK_LANE_NETLIST=$(ECO_DIR)/synth/rast_lane_patched.v

# revision B's ECO lane against revision A's, with the scan ports kept and
# scan_en free, so that the chains are proved too
eco-equiv-ab:
	$(ECO_PROOF_MAKE) REVISION=a $(ECO_DIR)/checks/rast_lane-a.v
	$(ECO_PROOF_MAKE) check-equiv-scan-lane REVISION=b SCAN_GOLDEN_LANE=$(ECO_DIR)/checks/rast_lane-a.v

# The release's routed lane rounds ties up, so its proof against the patched
# RTL must fail, and only in the lowest bit of a 16-bit half of a pixel,
# which is all that rounding a tie to even can move. The release's own proof
# against the frozen RTL is check-equiv-lane.
ECO_ROUNDING_POINTS := pix_data\[(0|16|32|48|64|80|96|112)\]
eco-equiv-bad: $(ECO_SOURCES_STAMP) $(ECO_DIR)/synth/rast_lane.v
	@$(EQUIV_RUN) --top rast_lane --netlist $(BUILD)/rast_lane-a/results/asap7/rast_lane/base/6_final.v \
	  --rtl $(ECO_RTL_FILES) --lib $(CHECK_LIBERTY) --job $(EQUIV_LANE_SETTINGS) \
	  --hints $(ECO_DIR)/synth/rast_lane/stages --work $(ECO_DIR)/checks/bad_release/equiv_lane; \
	status=$$?; \
	if [ $$status != 1 ]; then echo "eco-equiv-bad: the proof ended with status $$status instead of finding the rounding"; exit 1; fi
	@$(EQUIV_POINTS) $(ECO_DIR)/checks/bad_release/equiv_lane/report.json --expect '$(ECO_ROUNDING_POINTS)' || \
	  { echo "eco-equiv-bad: the proof found another fault than the rounding"; exit 1; }
	@echo "eco-equiv-bad: PASS, the release's lane differs from the patched RTL in its rounding alone"
