# Release 2.0: a new top layout of both revisions on the lanes of release 1.2

RESPIN_DIR := $(BUILD)/respin

# sources of release 2.0
# Release 1.3's patched sources with the patches of eco/2.0 applied in name
# order. The copy is made again whenever release 1.3's copy or one of these
# patches changes.
RESPIN_SRC := $(RESPIN_DIR)/src
RESPIN_PATCHES := $(sort $(wildcard eco/2.0/*.patch))
RESPIN_RTL_FILES := $(patsubst rtl/%,$(RESPIN_SRC)/rtl/%,$(RTL_FILES))

.PHONY: respin-sources
respin-sources: $(RESPIN_SRC)/inputs.sha256

# The RTL's own fingerprint keeps its date while the RTL is unchanged, so
# that a change of the bench alone does not start synthesis and layout again.
$(RESPIN_SRC)/inputs.sha256: $(METAL_SRC)/inputs.sha256 $(RESPIN_PATCHES)
	@rm -rf $(RESPIN_SRC).new $(RESPIN_DIR)/rtl.sha256.old
	@if [ -f $(RESPIN_SRC)/rtl.sha256 ]; then cp -p $(RESPIN_SRC)/rtl.sha256 $(RESPIN_DIR)/rtl.sha256.old; fi
	@rm -rf $(RESPIN_SRC)
	@mkdir -p $(RESPIN_DIR)
	@echo "respin-sources: copying $(METAL_SRC) to $(RESPIN_SRC)"
	@cp -r $(METAL_SRC) $(RESPIN_SRC).new
	@for patch in $(RESPIN_PATCHES); do \
	  echo "respin-sources: applying $$patch: $$(head -1 $$patch)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(RESPIN_SRC).new -i $(CURDIR)/$$patch \
	    || { echo "respin-sources: $$patch does not apply"; exit 1; }; \
	done
	@for generator in $(ECO_CASE_GENERATORS); do \
	  echo "respin-sources: generating cases with $$generator"; \
	  PYTHONDONTWRITEBYTECODE=1 python3 $(RESPIN_SRC).new/$$generator \
	    || { echo "respin-sources: $$generator failed"; exit 1; }; \
	done
	@sha256sum $(METAL_SRC)/inputs.sha256 $(RESPIN_PATCHES) > $(RESPIN_SRC).new/inputs.sha256
	@(cd $(RESPIN_SRC).new && find rtl -type f | LC_ALL=C sort | xargs sha256sum) > $(RESPIN_SRC).new/rtl.sha256
	@if [ -f $(RESPIN_DIR)/rtl.sha256.old ] && cmp -s $(RESPIN_DIR)/rtl.sha256.old $(RESPIN_SRC).new/rtl.sha256; then \
	  touch -r $(RESPIN_DIR)/rtl.sha256.old $(RESPIN_SRC).new/rtl.sha256; \
	else echo "respin-sources: the RTL changed"; fi
	@rm -f $(RESPIN_DIR)/rtl.sha256.old
	@mv $(RESPIN_SRC).new $(RESPIN_SRC)
	@echo "respin-sources: $(RESPIN_SRC) holds release 1.3's sources with $(words $(RESPIN_PATCHES)) more patches"

# synthesis of release 2.0's RTL with the frozen script
$(RESPIN_SRC)/rtl.sha256: $(RESPIN_SRC)/inputs.sha256

.PHONY: respin-synth
respin-synth: $(RESPIN_DIR)/synth/rast_top.v

$(RESPIN_DIR)/synth/rast_top.v: RTL_FILES = $(RESPIN_RTL_FILES)
$(RESPIN_DIR)/synth/rast_top.v: $(RESPIN_SRC)/rtl.sha256 constraints/rast_top_func.sdc tools/synth_top.tcl $(SYNTH_SCRIPTS)
	$(call synthesize,synth_top.tcl,$@,$(RESPIN_DIR)/synth/rast_top,constraints/rast_top_func.sdc)

# top layout of release 2.0
# The top is laid out again from the 2.0 RTL with release 1.0's scripts and
# the changes in flow/respin/, in a work folder of its own. The lanes are
# release 1.2's: their abstract, timing views and GDS.
# A suffix of the work folder, for trial layouts beside the release one
RESPIN_TRIAL ?=
RESPIN_TOP_WORK := $(CURDIR)/$(RESPIN_DIR)/rast_top-$(REVISION)$(RESPIN_TRIAL)
RESPIN_TOP_RESULTS := $(RESPIN_TOP_WORK)/results/asap7/rast_top/base
RESPIN_TOP_REPORTS := $(RESPIN_TOP_WORK)/reports/asap7/rast_top/base
RESPIN_TOP_LOGS := $(RESPIN_TOP_WORK)/logs/asap7/rast_top/base
RESPIN_TOP_CONFIG := $(CURDIR)/flow/respin/config_$(REVISION).mk
RESPIN_LANE_WORK := $(CURDIR)/$(SPARE_DIR)/rast_lane-$(REVISION)
RESPIN_LANE_LEF := $(RESPIN_TOP_WORK)/rast_lane.lef
RESPIN_SPARE_PLAN := flow/respin/spare_plan.json
RESPIN_SPARE_LIST := $(RESPIN_TOP_WORK)/spare_list.json
RESPIN_TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(RESPIN_TOP_CONFIG) WORK_HOME=$(RESPIN_TOP_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' RAST_LANE_LEF=$(RESPIN_LANE_LEF) \
	RAST_LANE_LIB=$(RESPIN_LANE_WORK)/views/rast_lane_SS.lib RAST_LANE_GDS=$(RESPIN_LANE_WORK)/final.gds \
	SPARE_LIST=$(RESPIN_SPARE_LIST) \
	-o $(RESPIN_TOP_RESULTS)/1_2_yosys.v -o $(RESPIN_TOP_RESULTS)/1_2_yosys.sdc

RESPIN_TOP_COMMON := flow/rast_top/config.mk flow/respin/config.mk $(RESPIN_TOP_CONFIG) flow/floorplan_sizes.mk \
	flow/common/flow.mk
RESPIN_FLOORPLAN_SCRIPTS := $(RESPIN_TOP_COMMON) flow/rast_top/floorplan.tcl flow/rast_top/keepout.tcl \
	flow/common/scan_swap.tcl flow/rast_top/pins.tcl flow/rast_top/lanes.tcl flow/rast_top/tapcell.tcl \
	flow/rast_top/pdn.tcl $(RESPIN_LANE_LEF)
RESPIN_PLACE_SCRIPTS := $(RESPIN_TOP_COMMON) flow/respin/place_prepare.tcl flow/respin/channel_density.tcl \
	flow/respin/first_place.tcl flow/respin/spares.tcl flow/rast_top/spine_density.tcl \
	flow/rast_top/first_place.tcl flow/rast_top/scan_stitch.tcl flow/common/scan_netlist.tcl \
	flow/rast_top/spine_release.tcl $(RESPIN_SPARE_LIST)
RESPIN_CTS_SCRIPTS := $(RESPIN_TOP_COMMON) flow/rast_top/cts_prepare.tcl flow/respin/cts_repair.tcl \
	flow/rast_top/port_registers.tcl
RESPIN_GRT_SCRIPTS := $(RESPIN_TOP_COMMON) flow/rast_top/grt_prepare.tcl flow/rast_top/grt_report.tcl \
	flow/rast_top/notch_grid.tcl

.PHONY: respin-top respin-top-floorplan respin-top-place respin-top-cts respin-top-grt respin-top-route \
	respin-top-final respin-top-a respin-top-b

# Hand the netlist to the flow. Revision A takes the synthesized 2.0 top and
# inserts scan; revision B takes the netlist that A wrote after its stitch.
RESPIN_SCAN_NETLIST := $(CURDIR)/$(RESPIN_DIR)/rast_top-a/results/asap7/rast_top/base/rast_top_scan.v
RESPIN_NETLIST_SOURCE := $(if $(filter b,$(REVISION)),$(RESPIN_SCAN_NETLIST),$(RESPIN_DIR)/synth/rast_top.v)

$(RESPIN_TOP_RESULTS)/1_2_yosys.v: $(RESPIN_NETLIST_SOURCE) constraints/rast_top_func.sdc
	mkdir -p $(@D)
	cp $(RESPIN_NETLIST_SOURCE) $@
	cp constraints/rast_top_func.sdc $(RESPIN_TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(RESPIN_TOP_RESULTS)/1_synth.odb

ifeq ($(REVISION),b)
$(RESPIN_SCAN_NETLIST):
	@echo "respin-top: revision B starts from revision A's scan-inserted netlist, and $@ is missing"
	@exit 1
endif

# the lane abstract of release 1.2 with its notch open
$(RESPIN_LANE_LEF): $(RESPIN_LANE_WORK)/views/rast_lane.lef flow/rast_top/open_notch.py
	mkdir -p $(@D)
	python3 flow/rast_top/open_notch.py $< $@

# Drop a stage's database when its scripts change, so that the flow restarts there.
$(eval $(call stage_guard,$(RESPIN_TOP_RESULTS)/2_1_floorplan.odb,$(RESPIN_FLOORPLAN_SCRIPTS)))
$(eval $(call stage_guard,$(RESPIN_TOP_RESULTS)/3_1_place_gp_skip_io.odb,$(RESPIN_PLACE_SCRIPTS)))
$(eval $(call stage_guard,$(RESPIN_TOP_RESULTS)/4_1_cts.odb,$(RESPIN_CTS_SCRIPTS)))
$(eval $(call stage_guard,$(RESPIN_TOP_RESULTS)/5_1_grt.odb,$(RESPIN_GRT_SCRIPTS)))

respin-top-floorplan: $(RESPIN_TOP_RESULTS)/1_2_yosys.v $(RESPIN_LANE_LEF) $(RESPIN_TOP_RESULTS)/2_1_floorplan.odb
	$(RESPIN_TOP_FLOW) floorplan
	$(RESPIN_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/floorplan_def.tcl RUN_LOG_NAME_STEM=floorplan_def

# the spare list and its group sites, from the floorplan's rows
$(RESPIN_SPARE_LIST): $(RESPIN_TOP_RESULTS)/2_floorplan.def $(RESPIN_SPARE_PLAN) scripts/spare_sites.py \
	scripts/spare_plan.py
	python3 scripts/spare_sites.py --plan $(RESPIN_SPARE_PLAN) --level rast_top \
	  --def $(RESPIN_TOP_RESULTS)/2_floorplan.def --out $@

respin-top-place: respin-top-floorplan
	$(MAKE) --no-print-directory $(RESPIN_SPARE_LIST) $(RESPIN_TOP_RESULTS)/3_1_place_gp_skip_io.odb
	$(RESPIN_TOP_FLOW) place place_repair_timing
	$(RESPIN_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_place.tcl RUN_LOG_NAME_STEM=report_place

respin-top-cts: respin-top-place $(RESPIN_TOP_RESULTS)/4_1_cts.odb
	$(RESPIN_TOP_FLOW) cts

# Judge the top here: the first global route's congestion by round, and
# the slack at both corners.
respin-top-grt: respin-top-cts $(RESPIN_TOP_RESULTS)/5_1_grt.odb
	$(RESPIN_TOP_FLOW) do-5_1_grt

respin-top-route: respin-top-grt
	$(RESPIN_TOP_FLOW) do-5_2_route
	@if grep -q "violation type" $(RESPIN_TOP_REPORTS)/5_route_drc.rpt 2>/dev/null; then \
	  echo "respin-top: the router left $$(grep -c 'violation type' $(RESPIN_TOP_REPORTS)/5_route_drc.rpt) violations"; \
	  exit 1; \
	fi
	$(RESPIN_TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

respin-top-final: respin-top-route
	$(RESPIN_TOP_FLOW) do-finish
	$(RESPIN_TOP_FLOW) do-gds
	python3 flow/rast_top/gds_check.py $(RESPIN_TOP_RESULTS)/6_final.gds $(RESPIN_LANE_WORK)/final.gds
	$(RESPIN_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/report_final.tcl RUN_LOG_NAME_STEM=6_report_top
	cp $(RESPIN_TOP_RESULTS)/6_final.def $(RESPIN_TOP_WORK)/final.def
	cp $(RESPIN_TOP_RESULTS)/6_final.gds $(RESPIN_TOP_WORK)/final.gds
	@echo "respin-top: routed top of release 2.0, revision $(REVISION), in $(RESPIN_TOP_WORK)"

respin-top: respin-top-final
respin-top-a:
	$(MAKE) --no-print-directory respin-top REVISION=a
respin-top-b:
	$(MAKE) --no-print-directory respin-top REVISION=b

# pictures of both routed tops of release 2.0 with their spares highlighted
.PHONY: respin-images
respin-images:
	for revision in a b; do \
	  python3 scripts/eco_image.py --def $(RESPIN_DIR)/rast_top-$$revision/final.def --lef $(SPARE_LEFS) \
	    $(RESPIN_DIR)/rast_top-$$revision/rast_lane.lef --prefix spare_ \
	    --png doc/images/rast_top_$${revision}_spares_2_0.png --width 800 || exit 1; \
	done
