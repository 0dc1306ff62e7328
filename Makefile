# Chagres-RAST build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# layout revision: a (full width) or b (east strip ceded)
REVISION ?= a

# pixel columns per lane and cycle; empty keeps the RTL default
LANE_COLUMNS ?=

BUILD := build
RTL_FILES := rtl/rast_pkg.sv $(filter-out rtl/rast_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk
include flow/common/flow.mk

.PHONY: all synth-lane synth-top lane-a lane-b
all: lane-a

# synthesis
# Netlists land in build/synth, and each level's reports in a folder there.
SYNTH_LANE := $(BUILD)/synth
SYNTH_TOP := $(BUILD)/synth
SYNTH_SCRIPTS := tools/synth_setup.tcl tools/synth_reports.tcl

# top-level layout, which reads the synthesis folders above
-include flow/rast_top/top.mk

synth-lane: $(SYNTH_LANE)/rast_lane.v
synth-top: $(SYNTH_TOP)/rast_top.v

$(SYNTH_LANE)/rast_lane.v: $(RTL_FILES) constraints/rast_lane_func.sdc tools/synth_lane.tcl $(SYNTH_SCRIPTS)
	$(call synthesize,synth_lane.tcl,$@,$(SYNTH_LANE)/rast_lane,constraints/rast_lane_func.sdc)

$(SYNTH_TOP)/rast_top.v: $(RTL_FILES) constraints/rast_top_func.sdc tools/synth_top.tcl $(SYNTH_SCRIPTS)
	$(call synthesize,synth_top.tcl,$@,$(SYNTH_TOP)/rast_top,constraints/rast_top_func.sdc)

# render lane layout, one revision at a time
LANE_WORK := $(CURDIR)/$(BUILD)/rast_lane-$(REVISION)
LANE_RESULTS := $(LANE_WORK)/results/asap7/rast_lane/base
LANE_CONFIG := $(CURDIR)/flow/rast_lane/config_$(REVISION).mk
LANE_FLOW := $(FLOW_MAKE) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

LANE_COMMON := flow/floorplan_sizes.mk flow/rast_lane/config.mk $(LANE_CONFIG) flow/common/flow.mk
LANE_FLOORPLAN_SCRIPTS := $(LANE_COMMON) flow/rast_lane/floorplan.tcl flow/rast_lane/pins.tcl flow/common/scan_swap.tcl
LANE_MACRO_SCRIPTS := $(LANE_COMMON) flow/rast_lane/macros.tcl
LANE_TAP_SCRIPTS := $(LANE_COMMON) flow/rast_lane/tapcell.tcl
LANE_PDN_SCRIPTS := $(LANE_COMMON) flow/rast_lane/pdn.tcl
LANE_PLACE_SCRIPTS := $(LANE_COMMON) flow/rast_lane/first_place.tcl flow/common/scan_stitch.tcl \
	flow/common/scan_netlist.tcl

.PHONY: lane-netlist lane-floorplan lane-place lane-report lane-abstract lane-check lane-image lane-ir lane-clean

# Hand the netlist to the layout flow, which then starts at its floorplan.
# Revision A takes the synthesized netlist and inserts scan. Revision B takes
# the netlist that revision A wrote after its scan stitch, so that both
# revisions have the same scan flops and chains.
LANE_SCAN_NETLIST := $(CURDIR)/$(BUILD)/rast_lane-a/results/asap7/rast_lane/base/rast_lane_scan.v
LANE_NETLIST_SOURCE := $(if $(filter b,$(REVISION)),$(LANE_SCAN_NETLIST),$(SYNTH_LANE)/rast_lane.v)

lane-netlist: $(LANE_RESULTS)/1_2_yosys.v
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST_SOURCE) constraints/rast_lane_func.sdc
	mkdir -p $(@D)
	cp $(LANE_NETLIST_SOURCE) $@
	cp constraints/rast_lane_func.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	rm -f $(LANE_RESULTS)/1_synth.odb

ifeq ($(REVISION),b)
$(LANE_SCAN_NETLIST):
	@echo "lane-b: revision B starts from revision A's scan-inserted netlist, and $@ is missing."
	@echo "lane-b: run make lane-a first."
	@exit 1
endif

# Drop a stage's database when its scripts change, so that the flow restarts
# from that stage.
$(eval $(call stage_guard,$(LANE_RESULTS)/2_1_floorplan.odb,$(LANE_FLOORPLAN_SCRIPTS)))
$(eval $(call stage_guard,$(LANE_RESULTS)/2_2_floorplan_macro.odb,$(LANE_MACRO_SCRIPTS)))
$(eval $(call stage_guard,$(LANE_RESULTS)/2_3_floorplan_tapcell.odb,$(LANE_TAP_SCRIPTS)))
$(eval $(call stage_guard,$(LANE_RESULTS)/2_4_floorplan_pdn.odb,$(LANE_PDN_SCRIPTS)))
$(eval $(call stage_guard,$(LANE_RESULTS)/3_1_place_gp_skip_io.odb,$(LANE_PLACE_SCRIPTS)))

LANE_GUARDS := $(addprefix $(LANE_RESULTS)/,2_1_floorplan.odb 2_2_floorplan_macro.odb \
	2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb)

lane-floorplan: lane-netlist $(LANE_GUARDS)
	$(LANE_FLOW) floorplan

lane-place: lane-floorplan $(LANE_RESULTS)/3_1_place_gp_skip_io.odb
	$(LANE_FLOW) place
	$(MAKE) --no-print-directory lane-report

lane-report:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/report_place.tcl RUN_LOG_NAME_STEM=3_report

lane-ir:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/ir.tcl RUN_LOG_NAME_STEM=3_ir

# Write the lane's timing views, a corner at a time, and its abstract from
# the latest stage, so that the top can start before the lane is routed.
LANE_ABSTRACT_SOURCE ?= 3_place
lane-abstract:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_CORNER=fast ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_CORNER=slow ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
LANE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeregfile_128x64.lef

# Hold the placed lane to the floorplan targets.
LANE_CHECK_SETTINGS := flow/floorplan_sizes.mk flow/rast_lane/config.mk $(LANE_CONFIG)
lane-check:
	python3 scripts/check_floorplan.py --level lane --revision $(REVISION) \
	  --def $(LANE_RESULTS)/3_place.def --lef $(LANE_LEFS) --settings $(LANE_CHECK_SETTINGS)

lane-image:
	IMAGE_LEFS='$(LANE_LEFS)' IMAGE_DEF=$(LANE_RESULTS)/3_place.def \
	IMAGE_PNG=$(LANE_WORK)/rast_lane_$(REVISION)_placed.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/rast_lane/image.tcl

lane-a:
	$(MAKE) --no-print-directory lane-place REVISION=a
lane-b:
	$(MAKE) --no-print-directory lane-place REVISION=b

lane-clean:
	rm -rf $(LANE_WORK)

include flow/ci.mk
include flow/rast_lane/route.mk
include flow/rast_top/route.mk
include flow/checks.mk
include flow/eco_patch.mk
include flow/flat.mk
include flow/docs.mk
include flow/handoff.mk
include flow/eco_sources.mk
include flow/eco.mk
include flow/eco_top.mk
include flow/spare.mk
include flow/metal.mk
include flow/respin.mk
include flow/respin_checks.mk
include flow/ci_respin.mk
include flow/repair.mk
include flow/repair_layout.mk
include flow/repair_top.mk
include flow/repair_checks.mk
include flow/grade.mk
include flow/grade_checks.mk
include flow/ci_grade.mk
include flow/ci_repair.mk
include flow/rate.mk
include flow/reset_paths.mk
