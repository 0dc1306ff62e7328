# Top-level layout targets

TOP_WORK := $(CURDIR)/$(BUILD)/rast_top-$(REVISION)
TOP_RESULTS := $(TOP_WORK)/results/asap7/rast_top/base
TOP_CONFIG := $(CURDIR)/flow/rast_top/config_$(REVISION).mk

# lane abstract of the same revision
RAST_LANE_LEF ?= $(CURDIR)/$(BUILD)/rast_lane-$(REVISION)/results/asap7/rast_lane/base/rast_lane.lef
RAST_LANE_LIB ?= $(CURDIR)/$(BUILD)/rast_lane-$(REVISION)/results/asap7/rast_lane/base/rast_lane_slow.lib

# The top reads the lane abstract with its notch open, so that it can route
# through the notch past the keep-out.
TOP_LANE_LEF := $(TOP_WORK)/rast_lane.lef

TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' RAST_LANE_LEF=$(TOP_LANE_LEF) RAST_LANE_LIB=$(RAST_LANE_LIB) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_COMMON := flow/rast_top/config.mk $(TOP_CONFIG) flow/floorplan_sizes.mk flow/common/flow.mk
TOP_FLOORPLAN_SCRIPTS := $(TOP_COMMON) flow/rast_top/floorplan.tcl flow/rast_top/keepout.tcl \
	flow/common/scan_swap.tcl flow/rast_top/pins.tcl $(TOP_LANE_LEF)
TOP_MACRO_SCRIPTS := $(TOP_COMMON) flow/rast_top/lanes.tcl
TOP_TAP_SCRIPTS := $(TOP_COMMON) flow/rast_top/tapcell.tcl
TOP_PDN_SCRIPTS := $(TOP_COMMON) flow/rast_top/pdn.tcl
TOP_PLACE_SCRIPTS := $(TOP_COMMON) flow/rast_top/regions.tcl flow/rast_top/first_place.tcl \
	flow/rast_top/scan_stitch.tcl flow/common/scan_netlist.tcl

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_CHECK_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TOP_CHECK_SETTINGS := flow/floorplan_sizes.mk flow/rast_top/config.mk $(TOP_CONFIG)
TOP_REFERENCE_DEF := $(CURDIR)/$(BUILD)/rast_top-a/results/asap7/rast_top/base/3_place.def

.PHONY: top-netlist top-floorplan top-place top-report top-check top-image top-a top-b top-clean \
	check-floorplan-bad

# Hand the netlist to the layout flow, which then starts at its floorplan.
# Revision A takes the synthesized top and inserts scan. Revision B takes the
# netlist that revision A wrote after its scan stitch.
TOP_SCAN_NETLIST := $(CURDIR)/$(BUILD)/rast_top-a/results/asap7/rast_top/base/rast_top_scan.v
TOP_NETLIST_SOURCE := $(if $(filter b,$(REVISION)),$(TOP_SCAN_NETLIST),$(SYNTH_TOP)/rast_top.v)

top-netlist: $(TOP_RESULTS)/1_2_yosys.v
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST_SOURCE) constraints/rast_top_func.sdc
	mkdir -p $(@D)
	cp $(TOP_NETLIST_SOURCE) $@
	cp constraints/rast_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb

ifeq ($(REVISION),b)
$(TOP_SCAN_NETLIST):
	@echo "top-b: revision B starts from revision A's scan-inserted netlist, and $@ is missing."
	@echo "top-b: run make top-a first."
	@exit 1
endif

# Drop a stage's database when its scripts change.
$(eval $(call stage_guard,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_FLOORPLAN_SCRIPTS)))
$(eval $(call stage_guard,$(TOP_RESULTS)/2_2_floorplan_macro.odb,$(TOP_MACRO_SCRIPTS)))
$(eval $(call stage_guard,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb,$(TOP_TAP_SCRIPTS)))
$(eval $(call stage_guard,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,$(TOP_PDN_SCRIPTS)))
$(eval $(call stage_guard,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb,$(TOP_PLACE_SCRIPTS)))

TOP_GUARDS := $(addprefix $(TOP_RESULTS)/,2_1_floorplan.odb 2_2_floorplan_macro.odb \
	2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb)

# Rewrite the opened abstract on every run, since the source may be swapped
# for an older file; an unchanged one keeps its date.
$(TOP_LANE_LEF): top-lane-source
	mkdir -p $(@D)
	python3 flow/rast_top/open_notch.py $(RAST_LANE_LEF) $@

.PHONY: top-lane-source
top-lane-source:

top-floorplan: top-netlist $(TOP_LANE_LEF) $(TOP_GUARDS)
	$(TOP_FLOW) floorplan
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/floorplan_def.tcl RUN_LOG_NAME_STEM=floorplan_def

top-place: top-floorplan $(TOP_RESULTS)/3_1_place_gp_skip_io.odb
	$(TOP_FLOW) place place_repair_timing
	$(MAKE) --no-print-directory top-report

top-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_place.tcl RUN_LOG_NAME_STEM=report_place
	$(MAKE) --no-print-directory top-check

# Revision B's pins are compared with revision A's placed top.
top-check:
	python3 scripts/check_floorplan.py --level top --revision $(REVISION) \
	  --def $(TOP_RESULTS)/3_place.def --lef $(TOP_CHECK_LEFS) $(TOP_LANE_LEF) \
	  --settings $(TOP_CHECK_SETTINGS) $(if $(filter b,$(REVISION)),--against $(TOP_REFERENCE_DEF))

top-a:
	$(MAKE) --no-print-directory top-place REVISION=a
top-b:
	$(MAKE) --no-print-directory top-place REVISION=b

# pictures of the floorplan and of the placed top
top-image:
	for stage in 2_floorplan 3_place; do \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_RESULTS)/$$stage.def \
	  IMAGE_LEFS="$(TOP_CHECK_LEFS) $(TOP_LANE_LEF)" TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	  IMAGE_PNG=$(BUILD)/rast_top-$(REVISION)_$$stage.png IMAGE_RESOLUTION=0.25 \
	  openroad -no_splash -exit flow/rast_top/image.tcl || exit 1; \
	done

top-clean:
	rm -rf $(TOP_WORK)

# The floorplan check must fail on a placed top that breaks its targets.
FLOORPLAN_BAD := tests/cases/floorplan_bad
check-floorplan-bad:
	@echo "floorplan check on $(FLOORPLAN_BAD), which must fail:"
	! python3 scripts/check_floorplan.py --level top --revision a --def $(FLOORPLAN_BAD)/top.def \
	  --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(FLOORPLAN_BAD)/lane.lef \
	  --settings $(FLOORPLAN_BAD)/settings.mk
	@echo "floorplan check failed on the bad input, as it must"
