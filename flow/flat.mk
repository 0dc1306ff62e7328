# Flat timing across the hierarchy

include tools/flat.mk

FLAT_DIR ?= $(BUILD)/flat
FLAT_WORK ?= $(FLAT_DIR)/rast_top-$(REVISION)
FLAT_THREADS ?= 4

# modes and corners, one session each: setup at SS, hold at FF
FLAT_SESSIONS ?= func-SS func-FF shift-SS shift-FF
FLAT_SDC_func ?= constraints/rast_top_func.sdc
FLAT_SDC_shift ?= constraints/rast_top_shift.sdc

# libraries of a corner, as the layout flow reads them
FLAT_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLAT_LIBRARY)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(FLAT_LIBRARY)/fakeregfile_128x64.lib

# Take a level's netlist and parasitics from its sign-off run when that run
# read the routed database, and from the router's own extraction otherwise.
FLAT_LANE_RESULTS := $(BUILD)/rast_lane-$(REVISION)/results/asap7/rast_lane/base
FLAT_TOP_RESULTS := $(BUILD)/rast_top-$(REVISION)/results/asap7/rast_top/base
FLAT_LANE_SIGNOFF ?= $(BUILD)/signoff/rast_lane-$(REVISION)
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/rast_top-$(REVISION)
flat_signed = $(and $(wildcard $(1)/parasitics/SS.spef),$(wildcard $(1)/parasitics/FF.spef),\
	$(shell test $(1)/layout/final.v -nt $(2)/6_final.odb && echo yes))
FLAT_LANE_SIGNED = $(call flat_signed,$(FLAT_LANE_SIGNOFF),$(FLAT_LANE_RESULTS))
FLAT_TOP_SIGNED = $(call flat_signed,$(FLAT_TOP_SIGNOFF),$(FLAT_TOP_RESULTS))
FLAT_LANE_NETLIST ?= $(if $(FLAT_LANE_SIGNED),$(FLAT_LANE_SIGNOFF)/layout/final.v,$(FLAT_LANE_RESULTS)/6_final.v)
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_SIGNED),$(FLAT_TOP_SIGNOFF)/layout/final.v,$(FLAT_TOP_RESULTS)/6_final.v)
FLAT_LANE_SPEF_SS ?= $(if $(FLAT_LANE_SIGNED),$(FLAT_LANE_SIGNOFF)/parasitics/SS.spef,$(FLAT_LANE_RESULTS)/6_final.spef)
FLAT_LANE_SPEF_FF ?= $(if $(FLAT_LANE_SIGNED),$(FLAT_LANE_SIGNOFF)/parasitics/FF.spef,$(FLAT_LANE_RESULTS)/6_final.spef)
FLAT_TOP_SPEF_SS ?= $(if $(FLAT_TOP_SIGNED),$(FLAT_TOP_SIGNOFF)/parasitics/SS.spef,$(FLAT_TOP_RESULTS)/6_final.spef)
FLAT_TOP_SPEF_FF ?= $(if $(FLAT_TOP_SIGNED),$(FLAT_TOP_SIGNOFF)/parasitics/FF.spef,$(FLAT_TOP_RESULTS)/6_final.spef)

# $(call flat_session,MODE,CORNER): time one mode at one corner and raise
# $status to the session's own. A session that leaves no result counts as
# not run (2), whatever its exit status.
define flat_session
echo "check-flat: $(1) mode at $(2)"; \
reports=$(FLAT_WORK)/$(1)_$(2); \
mkdir -p $$reports; \
rm -f $$reports/figures.txt; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_LIBERTY='$(call flat_liberty,$(2))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) FLAT_REPORTS=$$reports \
  FLAT_LIFT_OUT='$(FLAT_LIFT_OUT)' FLAT_LIFT_KEEP='$(FLAT_LIFT_KEEP)' FLAT_LIFT_MARGIN='$(FLAT_LIFT_MARGIN)' \
  $(FLAT_TIMING) 2>&1 | tee $$reports/flat.log | grep --line-buffered '^flat:'; \
session=$${PIPESTATUS[0]}; \
result=$$(sed -n 's/^result //p' $$reports/figures.txt 2>/dev/null); \
case $$session:$$result in \
  0:pass|1:fail) ;; \
  *) echo "check-flat: $(1) mode at $(2) left no result (status $$session), see $$reports/flat.log"; session=2 ;; \
esac; \
if [ $$session -gt $$status ]; then status=$$session; fi;
endef

# the whole check: every session, the figures, and the worst status
define flat_check
echo "check-flat: revision $(REVISION), reports in $(FLAT_WORK)"; \
echo "check-flat: lane $(FLAT_LANE_NETLIST) with $(FLAT_LANE_SPEF_SS) and $(FLAT_LANE_SPEF_FF)"; \
echo "check-flat: top $(FLAT_TOP_NETLIST) with $(FLAT_TOP_SPEF_SS) and $(FLAT_TOP_SPEF_FF)"; \
started=$$(date +%s); \
status=0; \
$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(firstword $(subst -, ,$(session))),$(lastword $(subst -, ,$(session))))) \
echo "check-flat: revision $(REVISION), slack in ps"; \
for session in $(subst -,_,$(FLAT_SESSIONS)); do \
  sed -n 's/^summary /check-flat:   /p' $(FLAT_WORK)/$$session/figures.txt 2>/dev/null; \
done; \
echo "check-flat: $(words $(FLAT_SESSIONS)) sessions in $$(( $$(date +%s) - started )) s"; \
case $$status in 0) echo "check-flat: PASS" ;; 1) echo "check-flat: FAIL" ;; *) echo "check-flat: NOT RUN" ;; esac; \
exit $$status
endef

.PHONY: check-flat check-flat-bad check-flat-bad-period check-flat-bad-spef

check-flat:
	@$(flat_check)

# The check must find negative slack in constraints whose clk period is cut,
# and must stop without a lane's parasitics.
FLAT_BAD := tests/cases/bad_flat
FLAT_BAD_WORK = $(FLAT_DIR)/bad
FLAT_BAD_SDC = $(FLAT_BAD_WORK)/rast_top_func_cut.sdc

check-flat-bad: check-flat-bad-period check-flat-bad-spef
	@echo "check-flat-bad: PASS"

check-flat-bad-period: FLAT_SESSIONS = func-SS
check-flat-bad-period: FLAT_SDC_func = $(FLAT_BAD_SDC)
check-flat-bad-period: FLAT_WORK = $(FLAT_BAD_WORK)/cut_period
check-flat-bad-period:
	@mkdir -p $(FLAT_BAD_WORK)
	@echo "check-flat-bad: functional constraints with the clk period cut by 40 ps"
	@python3 $(FLAT_BAD)/cut_period.py --cut 40 constraints/rast_top_func.sdc $(FLAT_BAD_SDC)
	@($(flat_check)); \
	status=$$?; \
	if [ $$status = 1 ]; then echo "check-flat-bad: the cut period failed the check, as it must"; \
	else echo "check-flat-bad: the cut period ended with status $$status instead of 1"; exit 1; fi

check-flat-bad-spef: FLAT_SESSIONS = func-FF
check-flat-bad-spef: FLAT_LANE_SPEF_FF = $(FLAT_BAD_WORK)/missing.spef
check-flat-bad-spef: FLAT_WORK = $(FLAT_BAD_WORK)/missing_spef
check-flat-bad-spef:
	@echo "check-flat-bad: a lane SPEF that does not exist"
	@rm -f $(FLAT_BAD_WORK)/missing.spef
	@($(flat_check)); \
	status=$$?; \
	if [ $$status = 2 ]; then echo "check-flat-bad: the missing SPEF stopped the check, as it must"; \
	else echo "check-flat-bad: the missing SPEF ended with status $$status instead of 2"; exit 1; fi
