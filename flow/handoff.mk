# Hand-off views of the whole block

include tools/handoff.mk

HANDOFF_DIR = $(BUILD)/handoff-$(REVISION)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF

# constraints of a level and mode, with the infix of a speed grade's own
# (_1500); release 1.0's constraints have none
HANDOFF_GRADE ?=
handoff_sdc = constraints/$(1)$(HANDOFF_GRADE)_$(2).sdc

# routed levels of the revision, read and never written
HANDOFF_LANE := $(BUILD)/rast_lane-$(REVISION)
HANDOFF_LANE_RESULTS := $(HANDOFF_LANE)/results/asap7/rast_lane/base
HANDOFF_LANE_LOGS := $(HANDOFF_LANE)/logs/asap7/rast_lane/base
HANDOFF_TOP := $(BUILD)/rast_top-$(REVISION)
HANDOFF_TOP_RESULTS := $(HANDOFF_TOP)/results/asap7/rast_top/base
HANDOFF_TOP_LOGS := $(HANDOFF_TOP)/logs/asap7/rast_top/base
HANDOFF_REFERENCE_DEF := $(BUILD)/rast_top-a/final.def
# floorplan sizes of the release: keep-out and east edge
HANDOFF_SIZES ?= flow/floorplan_sizes.mk
# bump feed points of the top's sign-off
HANDOFF_POWER_SOURCES ?= signoff/rast_top_power_$(REVISION).toml

# The extraction rules of ASAP7 are one set, so each level has one SPEF,
# which serves every corner.
HANDOFF_LANE_SPEF := $(HANDOFF_LANE_RESULTS)/6_final.spef
HANDOFF_TOP_SPEF := $(HANDOFF_TOP_RESULTS)/6_final.spef

# libraries of a corner, the lanes' view of that corner at the top
handoff_lane_liberty = $(call flat_liberty,$(1))
handoff_top_liberty = $(call flat_liberty,$(1)) $(HANDOFF_LANE)/views/rast_lane_$(1).lib

# $(call handoff_need,PIECE,FILES): stop a piece whose inputs are missing
define handoff_need
	@missing=""; \
	for file in $(2); do test -e $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: $(1) needs$$missing, not found"; exit 1; fi
endef

HANDOFF_PIECES := handoff-gds handoff-views handoff-netlists handoff-spef handoff-sdc handoff-pins \
	handoff-timing handoff-flat handoff-ir-lane handoff-ir-top handoff-congestion

.PHONY: handoff $(HANDOFF_PIECES) check-liberty check-liberty-lane check-liberty-bad check-pins-bad

# Build every piece that its inputs allow, then list what was built and
# fail if any piece could not be. Once the revision's ECO lane is built, the
# hand-off of release 1.1 follows, beside that of release 1.0, and once its
# top with spares is built, that of release 1.2, and once its top with the
# metal change is built, that of release 1.3, and once its top of release
# 2.0 is built, that of release 2.0, and once its top of release 3.0 is
# built, that of release 3.0. Their own calls of this target, on their
# trees, set HANDOFF_RELEASE_1_1 to 0.
HANDOFF_RELEASE_1_1 ?= 1
handoff:
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: revision $(REVISION) into $(HANDOFF_DIR)"
	@$(MAKE) --no-print-directory -k $(HANDOFF_PIECES) 2>&1 | tee $(HANDOFF_DIR)/handoff.log; \
	status=$${PIPESTATUS[0]}; \
	(cd $(HANDOFF_DIR) && find . -type f ! -path './work/*' ! -name '*.log' ! -name contents.txt | sort | xargs ls -l) \
	  > $(HANDOFF_DIR)/contents.txt; \
	echo "handoff: $$(wc -l < $(HANDOFF_DIR)/contents.txt) files, listed in $(HANDOFF_DIR)/contents.txt"; \
	sed -n 's/^handoff: \(.* needs .*\)/handoff: not built: \1/p' $(HANDOFF_DIR)/handoff.log; \
	if [ $$status -ne 0 ]; then echo "handoff: revision $(REVISION) INCOMPLETE"; exit 1; fi; \
	echo "handoff: revision $(REVISION) COMPLETE"
ifeq ($(HANDOFF_RELEASE_1_1),1)
	@if [ -e $(ECO_LANE)/final.gds ]; then \
	  echo "handoff: release 1.1 of revision $(REVISION) into $(ECO_HANDOFF_DIR), beside release 1.0"; \
	  $(MAKE) --no-print-directory handoff-eco; \
	else \
	  echo "handoff: release 1.1 not built, since $(ECO_LANE)/final.gds is not there: run make eco-lane REVISION=$(REVISION) first"; \
	fi
	@if [ -e $(SPARE_TOP_WORK)/final.gds ]; then \
	  echo "handoff: release 1.2 of revision $(REVISION) into $(SPARE_HANDOFF_DIR), beside releases 1.0 and 1.1"; \
	  $(MAKE) --no-print-directory handoff-spare; \
	else \
	  echo "handoff: release 1.2 not built, since $(SPARE_TOP_WORK)/final.gds is not there: run make spare-top REVISION=$(REVISION) first"; \
	fi
	@if [ -e $(METAL_TOP_WORK)/final.gds ]; then \
	  echo "handoff: release 1.3 of revision $(REVISION) into $(METAL_HANDOFF_DIR), beside releases 1.0 to 1.2"; \
	  $(MAKE) --no-print-directory handoff-metal; \
	else \
	  echo "handoff: release 1.3 not built, since $(METAL_TOP_WORK)/final.gds is not there: run make metal-top REVISION=$(REVISION) first"; \
	fi
	@if [ -e $(RESPIN_TOP_WORK)/final.gds ]; then \
	  echo "handoff: release 2.0 of revision $(REVISION) into $(RESPIN_HANDOFF_DIR), beside releases 1.0 to 1.3"; \
	  $(MAKE) --no-print-directory handoff-respin; \
	else \
	  echo "handoff: release 2.0 not built, since $(RESPIN_TOP_WORK)/final.gds is not there: run make respin-top REVISION=$(REVISION) first"; \
	fi
	@if [ -e $(GRADE_TOP_WORK)/final.gds ]; then \
	  echo "handoff: release 3.0 of revision $(REVISION) into $(GRADE_HANDOFF_DIR), beside releases 1.0 to 2.0"; \
	  $(MAKE) --no-print-directory handoff-grade; \
	else \
	  echo "handoff: release 3.0 not built, since $(GRADE_TOP_WORK)/final.gds is not there: run make grade-top-final REVISION=$(REVISION) first"; \
	fi
endif

# GDS: the top's own already holds the lanes, which is checked
handoff-gds:
	$(call handoff_need,GDS,$(HANDOFF_TOP)/final.gds $(HANDOFF_LANE)/final.gds)
	@mkdir -p $(HANDOFF_DIR)/gds
	python3 flow/rast_top/gds_check.py $(HANDOFF_TOP)/final.gds $(HANDOFF_LANE)/final.gds
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF_DIR)/gds/rast_top.gds
	cp $(HANDOFF_LANE)/final.gds $(HANDOFF_DIR)/gds/rast_lane.gds

# Liberty of the top, a session a corner, and its abstract; the lane's own
# views as the lane handed them off, marked like the top's.
HANDOFF_VIEW_NOTE := Arcs through the tile buffers rest on their typical-only view, derated by 10%, so they are estimates.
handoff-views: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/liberty/rast_top_$(corner).lib) \
	$(HANDOFF_DIR)/lef/rast_top.lef
	$(call handoff_need,lane views,$(addprefix $(HANDOFF_LANE)/views/,rast_lane.lef rast_lane_SS.lib rast_lane_TT.lib rast_lane_FF.lib))
	cp $(HANDOFF_LANE)/views/rast_lane.lef $(HANDOFF_DIR)/lef/
	for corner in $(HANDOFF_CORNERS); do \
	  sed 's/^  comment : "";/  comment : "Timing model of the routed rast_lane at '$$corner'. $(HANDOFF_VIEW_NOTE)";/' \
	    $(HANDOFF_LANE)/views/rast_lane_$$corner.lib > $(HANDOFF_DIR)/liberty/rast_lane_$$corner.lib; \
	  grep -q 'typical-only' $(HANDOFF_DIR)/liberty/rast_lane_$$corner.lib || \
	    { echo "handoff: the lane's $$corner view has no empty comment to carry the note"; exit 1; }; \
	done

$(HANDOFF_DIR)/liberty/rast_top_%.lib: flow/rast_top/handoff_views.tcl $(call handoff_sdc,rast_top,func) \
		$(wildcard $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_LANE)/views/rast_lane_*.lib)
	$(call handoff_need,the top's $* view,$(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_SPEF) \
	  $(HANDOFF_LANE)/views/rast_lane_$*.lib)
	@mkdir -p $(@D) $(HANDOFF_DIR)/work
	VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_WORK=$(HANDOFF_DIR)/work VIEW_LIBERTY='$(call handoff_top_liberty,$*)' \
	  VIEW_DATABASE=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_TOP_SPEF) \
	  VIEW_SDC=$(call handoff_sdc,rast_top,func) \
	  $(HANDOFF_PNR) flow/rast_top/handoff_views.tcl > $(HANDOFF_DIR)/work/views_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/work/views_$*.log; echo "handoff: the top's $* view failed, see $(HANDOFF_DIR)/work/views_$*.log"; exit 1; }
	@grep '^views:' $(HANDOFF_DIR)/work/views_$*.log

# The abstract comes from the SS session.
$(HANDOFF_DIR)/lef/rast_top.lef: $(HANDOFF_DIR)/liberty/rast_top_SS.lib flow/rast_top/handoff_abstract.py \
		$(wildcard $(HANDOFF_TOP)/final.def)
	$(call handoff_need,the top's abstract,$(HANDOFF_DIR)/work/rast_top_abstract.lef $(HANDOFF_TOP)/final.def)
	@mkdir -p $(@D)
	python3 flow/rast_top/handoff_abstract.py $(HANDOFF_DIR)/work/rast_top_abstract.lef $@ \
	  --def $(HANDOFF_TOP)/final.def --sizes $(HANDOFF_SIZES)

handoff-netlists:
	$(call handoff_need,netlists,$(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_LANE_RESULTS)/6_final.v)
	@mkdir -p $(HANDOFF_DIR)/netlist
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/netlist/rast_top.v
	cp $(HANDOFF_LANE_RESULTS)/6_final.v $(HANDOFF_DIR)/netlist/rast_lane.v

handoff-spef:
	$(call handoff_need,parasitics,$(HANDOFF_TOP_SPEF) $(HANDOFF_LANE_SPEF))
	@mkdir -p $(HANDOFF_DIR)/spef
	cp $(HANDOFF_TOP_SPEF) $(HANDOFF_DIR)/spef/rast_top.spef
	cp $(HANDOFF_LANE_SPEF) $(HANDOFF_DIR)/spef/rast_lane.spef

handoff-sdc:
	@mkdir -p $(HANDOFF_DIR)/sdc
	cp $(call handoff_sdc,rast_top,func) $(call handoff_sdc,rast_top,shift) \
	  $(call handoff_sdc,rast_lane,func) $(call handoff_sdc,rast_lane,shift) $(HANDOFF_DIR)/sdc/

# Pin files of both levels, and in revision B the top's pins against A's.
handoff-pins:
	$(call handoff_need,pin files,$(HANDOFF_TOP)/final.def $(HANDOFF_LANE)/final.def \
	  $(if $(filter b,$(REVISION)),$(HANDOFF_REFERENCE_DEF)))
	@mkdir -p $(HANDOFF_DIR)/pins
	python3 scripts/pin_file.py --def $(HANDOFF_LANE)/final.def --level rast_lane \
	  --output $(HANDOFF_DIR)/pins/rast_lane.pins
	python3 scripts/pin_file.py --def $(HANDOFF_TOP)/final.def --level rast_top \
	  --output $(HANDOFF_DIR)/pins/rast_top.pins \
	  $(if $(filter b,$(REVISION)),--against $(HANDOFF_REFERENCE_DEF) \
	    --report $(HANDOFF_DIR)/pins/rast_top_against_a.txt --settings $(HANDOFF_SIZES))

# The pin comparison must fail on a copy of A's routed top with one west
# pin moved.
PINS_BAD := tests/cases/bad_pins
PINS_BAD_DEF ?= $(BUILD)/rast_top-a/final.def
check-pins-bad:
	$(call handoff_need,the pin comparison's bad input,$(PINS_BAD_DEF))
	@mkdir -p $(BUILD)/handoff-bad
	python3 $(PINS_BAD)/move_pin.py $(PINS_BAD_DEF) $(BUILD)/handoff-bad/moved_pin.def
	@python3 scripts/pin_file.py --def $(BUILD)/handoff-bad/moved_pin.def --level rast_top \
	  --output $(BUILD)/handoff-bad/moved_pin.pins --against $(PINS_BAD_DEF) \
	  --report $(BUILD)/handoff-bad/moved_pin_against_a.txt --settings flow/floorplan_sizes.mk; \
	status=$$?; \
	if [ $$status = 1 ]; then echo "check-pins-bad: the moved pin failed the comparison, as it must"; \
	else echo "check-pins-bad: the moved pin ended with status $$status instead of 1"; exit 1; fi

# Timing of each level alone: setup at SS and hold at FF in both modes, the
# top with the lanes' views. A report is named LEVEL-MODE-CORNER-CHECK.
HANDOFF_TIMING_SESSIONS := func-SS-setup func-FF-hold shift-SS-setup shift-FF-hold
HANDOFF_TIMING_REPORTS = $(foreach level,rast_lane rast_top,\
	$(foreach session,$(HANDOFF_TIMING_SESSIONS),$(HANDOFF_DIR)/timing/$(level)-$(session).rpt))
handoff_level_liberty = $(if $(filter rast_top,$(1)),$(call handoff_top_liberty,$(2)),$(call handoff_lane_liberty,$(2)))
handoff_level_results = $(if $(filter rast_top,$(1)),$(HANDOFF_TOP_RESULTS),$(HANDOFF_LANE_RESULTS))
handoff_level_spef = $(if $(filter rast_top,$(1)),$(HANDOFF_TOP_SPEF),$(HANDOFF_LANE_SPEF))

handoff-timing: $(HANDOFF_TIMING_REPORTS)

$(HANDOFF_DIR)/timing/%.rpt: flow/rast_top/handoff_timing.tcl handoff-force
	$(eval handoff_session := $(subst -, ,$*))
	$(call handoff_need,timing of $*,$(call handoff_level_results,$(word 1,$(handoff_session)))/6_final.odb \
	  $(call handoff_level_spef,$(word 1,$(handoff_session))) $(call handoff_level_liberty,$(word 1,$(handoff_session)),$(word 3,$(handoff_session))))
	@mkdir -p $(@D)
	@REPORT_LEVEL=$(word 1,$(handoff_session)) REPORT_MODE=$(word 2,$(handoff_session)) REPORT_CORNER=$(word 3,$(handoff_session)) \
	  REPORT_CHECK=$(word 4,$(handoff_session)) REPORT_LIBERTY='$(call handoff_level_liberty,$(word 1,$(handoff_session)),$(word 3,$(handoff_session)))' \
	  REPORT_DATABASE=$(call handoff_level_results,$(word 1,$(handoff_session)))/6_final.odb \
	  REPORT_SPEF=$(call handoff_level_spef,$(word 1,$(handoff_session))) \
	  REPORT_SDC=$(call handoff_sdc,$(word 1,$(handoff_session)),$(word 2,$(handoff_session))) \
	  $(HANDOFF_PNR) flow/rast_top/handoff_timing.tcl > $@.log 2>&1 || \
	  { tail -20 $@.log; echo "handoff: timing of $* failed, see $@.log"; exit 1; }
	@sed -n '/^timing: .* mode, /,$$p' $@.log > $@
	@echo "handoff: $*, $$(grep -m1 '^worst slack' $@)"

.PHONY: handoff-force
handoff-force:

# Flat timing across the hierarchy, by the project's own check. Its report
# is carried whether the slack is met or not, and only a check that could
# not run stops the piece.
handoff-flat:
	@mkdir -p $(HANDOFF_DIR)/timing
	@$(MAKE) --no-print-directory check-flat FLAT_WORK=$(HANDOFF_DIR)/timing/flat \
	  > $(HANDOFF_DIR)/timing/flat.txt 2>&1; \
	cat $(HANDOFF_DIR)/timing/flat.txt; \
	case "$$(grep '^check-flat: ' $(HANDOFF_DIR)/timing/flat.txt | tail -1)" in \
	  'check-flat: PASS'|'check-flat: FAIL') ;; \
	  *) grep -E '^make|check-flat: (NOT RUN|.*left no result)' $(HANDOFF_DIR)/timing/flat.txt; \
	     echo "handoff: flat timing needs a routed top and lane, and did not run"; exit 1 ;; \
	esac

# Static IR drop of the lane, then of the top with each lane at the lane's
# power, fed at the points under the bumps that sign-off uses. Each bump has
# four points along its strap, so each stands for 4 um of the 16 um pad.
.PHONY: handoff-ir-lane handoff-ir-top
handoff-ir: handoff-ir-lane handoff-ir-top

# $(call handoff_ir_report,LEVEL): the worst points of each rail from the session's log
define handoff_ir_report
	@grep '^ir:' $(HANDOFF_DIR)/ir/$(1)_ir.log > $(HANDOFF_DIR)/ir/$(1).rpt
	@grep 'worst drop\|draw\|in all' $(HANDOFF_DIR)/ir/$(1).rpt | sed 's/^ir: /handoff: IR, $(1): /'
endef

handoff-ir-lane:
	$(call handoff_need,the lane's IR report,$(HANDOFF_LANE_RESULTS)/6_final.odb $(HANDOFF_LANE_SPEF))
	@mkdir -p $(HANDOFF_DIR)/ir
	IR_LEVEL=rast_lane IR_DIR=$(HANDOFF_DIR)/ir IR_LIBERTY='$(call handoff_lane_liberty,TT)' \
	  IR_DATABASE=$(HANDOFF_LANE_RESULTS)/6_final.odb IR_SPEF=$(HANDOFF_LANE_SPEF) \
	  IR_SDC=$(call handoff_sdc,rast_lane,func) IR_LANE_POWER= IR_SOURCES= IR_SOURCE_SIZE= IR_PREPARE= \
	  $(HANDOFF_PNR) flow/rast_top/handoff_ir.tcl > $(HANDOFF_DIR)/ir/rast_lane_ir.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/ir/rast_lane_ir.log; echo "handoff: IR of rast_lane failed"; exit 1; }
	$(call handoff_ir_report,rast_lane)

handoff-ir-top: handoff-ir-lane
	$(call handoff_need,the top's IR report,$(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_SPEF) \
	  $(HANDOFF_LANE)/views/rast_lane_TT.lib $(HANDOFF_POWER_SOURCES))
	IR_LEVEL=rast_top IR_DIR=$(HANDOFF_DIR)/ir IR_LIBERTY='$(call handoff_top_liberty,TT)' \
	  IR_DATABASE=$(HANDOFF_TOP_RESULTS)/6_final.odb IR_SPEF=$(HANDOFF_TOP_SPEF) \
	  IR_SDC=$(call handoff_sdc,rast_top,func) IR_LANE_POWER=$(HANDOFF_DIR)/ir/rast_lane_power.txt \
	  IR_SOURCES=$(HANDOFF_POWER_SOURCES) IR_SOURCE_SIZE=4 \
	  IR_PREPARE=flow/rast_top/final_prepare.tcl \
	  $(HANDOFF_PNR) flow/rast_top/handoff_ir.tcl > $(HANDOFF_DIR)/ir/rast_top_ir.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/ir/rast_top_ir.log; echo "handoff: IR of rast_top failed"; exit 1; }
	$(call handoff_ir_report,rast_top)

handoff-congestion:
	$(call handoff_congestion,$(HANDOFF_LANE_LOGS)/5_1_grt.log,$(HANDOFF_DIR)/congestion/rast_lane.rpt,rast_lane)
	$(call handoff_congestion,$(HANDOFF_TOP_LOGS)/5_1_grt.log,$(HANDOFF_DIR)/congestion/rast_top.rpt,rast_top)

# Liberty of a level against its routed layout, at every corner. Each
# figure is timed at two boundary points, as slew/load in ps and fF: the
# constraints' own, with no driver and 5 fF, and a port driven with a 40 ps
# slew into 20 fF of wire and load.
LIBERTY_CHECK_POINTS := 0/5 40/20
LIBERTY_CHECK_DIR = $(HANDOFF_DIR)/liberty_check
HANDOFF_LANE_VIEW_SDC = $(HANDOFF_LANE)/objects/asap7/rast_lane/base/rast_lane_view_$(1).sdc

# $(call liberty_timing,LEVEL,CORNER,LIBERTY_FILES,DATABASE,SPEF,SDC,TIMED)
define liberty_timing
	$(call handoff_need,the $(2) Liberty check of $(1),$(4) $(5) $(6) $(filter %rast_lane_$(2).lib,$(3)))
	@mkdir -p $(dir $(7))
	@echo "check-liberty: timing the routed $(1) at $(2)"
	@CHECK_CORNER=$(2) CHECK_LIBERTY='$(3)' CHECK_DATABASE=$(4) CHECK_SPEF=$(5) CHECK_SDC=$(6) \
	  CHECK_POINTS='$(LIBERTY_CHECK_POINTS)' CHECK_OUTPUT=$(7) \
	  $(HANDOFF_PNR) scripts/liberty_check.tcl > $(7:.txt=.log) 2>&1 || \
	  { tail -20 $(7:.txt=.log); echo "check-liberty: timing of $(1) at $(2) failed"; exit 2; }
	@grep '^liberty check:' $(7:.txt=.log) | sed 's/^liberty check:/check-liberty:/'
endef

$(LIBERTY_CHECK_DIR)/rast_top_%_timed.txt: $(HANDOFF_DIR)/liberty/rast_top_%.lib scripts/liberty_check.tcl handoff-force
	$(call liberty_timing,rast_top,$*,$(call handoff_top_liberty,$*),$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_SPEF),$(HANDOFF_DIR)/liberty/rast_top_view.sdc,$@)

$(LIBERTY_CHECK_DIR)/rast_lane_%_timed.txt: scripts/liberty_check.tcl handoff-force
	$(call liberty_timing,rast_lane,$*,$(call handoff_lane_liberty,$*),$(HANDOFF_LANE_RESULTS)/6_final.odb,$(HANDOFF_LANE_SPEF),$(call HANDOFF_LANE_VIEW_SDC,$*),$@)

# $(call liberty_compare,LEVEL,VIEW_DIR,SDC_PATTERN): each corner's view against its timing
define liberty_compare
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/liberty_check.py --liberty $(2)/$(1)_$$corner.lib \
	    --timed $(LIBERTY_CHECK_DIR)/$(1)_$${corner}_timed.txt --corner $$corner \
	    --sdc $(subst CORNER,$$corner,$(3)) --report $(LIBERTY_CHECK_DIR)/$(1)_$$corner.rpt; \
	  result=$$?; if [ $$result -gt $$status ]; then status=$$result; fi; \
	done; \
	case $$status in 0) echo "check-liberty: $(1) PASS" ;; 1) echo "check-liberty: $(1) FAIL" ;; \
	  *) echo "check-liberty: $(1) NOT RUN" ;; esac; \
	exit $$status
endef

check-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_CHECK_DIR)/rast_top_$(corner)_timed.txt)
	$(call liberty_compare,rast_top,$(HANDOFF_DIR)/liberty,$(HANDOFF_DIR)/liberty/rast_top_view.sdc)

# The lane's views as the lane handed them off, against the routed lane,
# with the constraints that they were written from.
check-liberty-lane: $(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_CHECK_DIR)/rast_lane_$(corner)_timed.txt)
	$(call liberty_compare,rast_lane,$(HANDOFF_LANE)/views,$(call HANDOFF_LANE_VIEW_SDC,CORNER))

# The check must fail on a copy of the top's SS view with the earliest rising
# clock-to-output of one pixel pin scaled by 1.1.
LIBERTY_BAD := tests/cases/bad_liberty
LIBERTY_BAD_PIN := pix0_valid
check-liberty-bad: $(HANDOFF_DIR)/liberty/rast_top_SS.lib $(LIBERTY_CHECK_DIR)/rast_top_SS_timed.txt
	@mkdir -p $(BUILD)/handoff-bad
	python3 $(LIBERTY_BAD)/scale_arc.py $< $(BUILD)/handoff-bad/rast_top_SS_scaled.lib --pin $(LIBERTY_BAD_PIN) --scale 1.1
	@python3 scripts/liberty_check.py --liberty $(BUILD)/handoff-bad/rast_top_SS_scaled.lib \
	  --timed $(LIBERTY_CHECK_DIR)/rast_top_SS_timed.txt --corner SS \
	  --sdc $(HANDOFF_DIR)/liberty/rast_top_view.sdc --report $(BUILD)/handoff-bad/rast_top_SS_scaled.rpt; \
	status=$$?; \
	if [ $$status = 1 ]; then echo "check-liberty-bad: the scaled arc failed the check, as it must"; \
	else echo "check-liberty-bad: the scaled arc ended with status $$status instead of 1"; exit 1; fi
