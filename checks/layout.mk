# Layout checks of the routed levels

CHECKS_DIR := build/checks
LANE_ROUTED ?= $(LANE_DIR)/final/dlf_lane.def
TOP_ROUTED ?= $(TOP_DIR)/final/dlf_top.def
LANE_CHECK_LEF := $(ASAP7_LEF) $(SRAM_LEF)
TOP_CHECK_LEF := $(ASAP7_LEF) $(SRAM_LEF) $(LANE_VIEWS)/dlf_lane.lef

.PHONY: clock-layers-lane clock-layers-top vt-share-lane vt-share-top floorplan-routed-lane floorplan-routed-top \
	checks-selftest-layout

# Clock wiring by layer, with the trunk on the upper layer pair
clock-layers-lane: $(LANE_ROUTED)
	$(PYTHON) scripts/check_clock_layers.py --level dlf_lane --def $(LANE_ROUTED) --lef $(LANE_CHECK_LEF) \
	  --report $(CHECKS_DIR)/clock_layers_dlf_lane.txt

clock-layers-top: $(TOP_ROUTED) $(LANE_VIEWS)/dlf_lane.lef
	$(PYTHON) scripts/check_clock_layers.py --level dlf_top --def $(TOP_ROUTED) --lef $(TOP_CHECK_LEF) \
	  --report $(CHECKS_DIR)/clock_layers_dlf_top.txt

# Share of SLVT cells
vt-share-lane: $(LANE_ROUTED)
	$(PYTHON) scripts/check_vt_share.py --level dlf_lane --def $(LANE_ROUTED) --lef $(LANE_CHECK_LEF) \
	  --report $(CHECKS_DIR)/vt_share_dlf_lane.txt

vt-share-top: $(TOP_ROUTED) $(LANE_VIEWS)/dlf_lane.lef
	$(PYTHON) scripts/check_vt_share.py --level dlf_top --def $(TOP_ROUTED) --lef $(TOP_CHECK_LEF) \
	  --report $(CHECKS_DIR)/vt_share_dlf_top.txt

# Outline, utilization, channels and scan of each routed level
floorplan-routed-lane: $(LANE_ROUTED)
	$(PYTHON) scripts/check_floorplan.py --level dlf_lane --def $(LANE_ROUTED) --lef $(LANE_CHECK_LEF) \
	  --settings flow/layout.mk --flow flow --routed --report $(CHECKS_DIR)/floorplan_dlf_lane_routed.txt

floorplan-routed-top: $(TOP_ROUTED) $(LANE_VIEWS)/dlf_lane.lef
	$(PYTHON) scripts/check_floorplan.py --level dlf_top --def $(TOP_ROUTED) --lef $(TOP_CHECK_LEF) \
	  --settings flow/layout.mk --flow flow --routed --report $(CHECKS_DIR)/floorplan_dlf_top_routed.txt

SIGNOFF_CHECKS += clock-layers-lane clock-layers-top vt-share-lane vt-share-top floorplan-routed-lane floorplan-routed-top

# Self-test on small inputs, each check seen to fail on a bad one
LAYOUT_CASES := tests/cases/layout_checks
SELFTEST_DIR := $(CHECKS_DIR)/selftest
CASE_LEF := $(ASAP7_LEF) $(SRAM_LEF) $(LAYOUT_CASES)/dlf_lane.lef
CLOCK_CASE = $(PYTHON) scripts/check_clock_layers.py --lef $(CASE_LEF) --level
VT_CASE = $(PYTHON) scripts/check_vt_share.py --lef $(CASE_LEF) --level
FLOORPLAN_CASE = $(PYTHON) scripts/check_floorplan.py --lef $(CASE_LEF) --settings flow/layout.mk --flow flow --level

# Run one case and compare its outcome and one line of its report with what the case expects
# $(1) case, $(2) expected outcome (pass or fail), $(3) line that the report must hold, $(4) command
layout_case = @mkdir -p $(SELFTEST_DIR); \
	if $(4) > $(SELFTEST_DIR)/$(1).txt 2>&1; then outcome=pass; else outcome=fail; fi; \
	if [ $$outcome = $(2) ] && grep -q -E '$(3)' $(SELFTEST_DIR)/$(1).txt; then \
	  echo "selftest: $(1) gave $$outcome as expected: $$(grep -m1 -E '$(3)' $(SELFTEST_DIR)/$(1).txt)"; \
	else \
	  cat $(SELFTEST_DIR)/$(1).txt; echo "selftest: $(1) gave $$outcome, expected $(2) with '$(3)'"; exit 1; \
	fi

checks-selftest-layout:
	$(call layout_case,clock_lane_good,pass,^PASS  trunk wiring below M5,$(CLOCK_CASE) dlf_lane --def $(LAYOUT_CASES)/clock_lane_good.def)
	$(call layout_case,clock_lane_bad_trunk,fail,^FAIL  trunk wiring below M5,$(CLOCK_CASE) dlf_lane --def $(LAYOUT_CASES)/clock_lane_bad.def)
	$(call layout_case,clock_lane_bad_layer,fail,^FAIL  signal wiring above M6,$(CLOCK_CASE) dlf_lane --def $(LAYOUT_CASES)/clock_lane_bad.def)
	$(call layout_case,clock_lane_unreadable,fail,^FAIL  .*cannot read routing word,$(CLOCK_CASE) dlf_lane --def $(LAYOUT_CASES)/clock_lane_unreadable.def)
	$(call layout_case,clock_lane_missing,fail,^FAIL  cannot read,$(CLOCK_CASE) dlf_lane --def $(LAYOUT_CASES)/no_such_layout.def)
	$(call layout_case,clock_top_good,pass,^PASS  trunk wiring below M6,$(CLOCK_CASE) dlf_top --def $(LAYOUT_CASES)/clock_top_good.def)
	$(call layout_case,clock_top_bad_trunk,fail,^FAIL  trunk wiring below M6,$(CLOCK_CASE) dlf_top --def $(LAYOUT_CASES)/clock_top_bad.def)
	$(call layout_case,clock_top_bad_layer,fail,^FAIL  signal wiring above M7,$(CLOCK_CASE) dlf_top --def $(LAYOUT_CASES)/clock_top_bad.def)
	$(call layout_case,vt_share_good,pass,^PASS  SLVT 3 cells,$(VT_CASE) dlf_lane --def $(LAYOUT_CASES)/vt_share_good.def)
	$(call layout_case,vt_share_bad,fail,^FAIL  SLVT 4 cells,$(VT_CASE) dlf_lane --def $(LAYOUT_CASES)/vt_share_bad.def)
	$(call layout_case,vt_share_missing,fail,^FAIL  cannot read,$(VT_CASE) dlf_lane --def $(LAYOUT_CASES)/no_such_layout.def)
	$(call layout_case,floorplan_lane_utilization,fail,^FAIL  utilization,$(FLOORPLAN_CASE) dlf_lane --def $(LAYOUT_CASES)/floorplan_lane_bad.def)
	$(call layout_case,floorplan_lane_unrouted,fail,^FAIL  signal wiring on no layer,$(FLOORPLAN_CASE) dlf_lane --routed --def $(LAYOUT_CASES)/floorplan_lane_bad.def)
	$(call layout_case,floorplan_top_channels,fail,^FAIL  channels,$(FLOORPLAN_CASE) dlf_top --def $(LAYOUT_CASES)/floorplan_top_bad.def)
	$(call layout_case,floorplan_top_aspect,fail,^FAIL  aspect ratio,$(FLOORPLAN_CASE) dlf_top --def $(LAYOUT_CASES)/floorplan_top_bad.def)
	$(call layout_case,floorplan_top_scan_order,fail,^FAIL  chain 0: .*past lockup latch scan_lockup_0 to u_lane0,$(FLOORPLAN_CASE) dlf_top --def $(LAYOUT_CASES)/scan_order_top_bad.def)
	@echo "selftest: layout checks passed"
