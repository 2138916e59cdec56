# Layout of the lane and the top

PNR ?= openroad
PICTURE ?= openroad
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Kit views
ASAP7_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
SLOW_LIBS := $(call cell_libs,SS) $(SRAM_LIB)

# Stage files
LANE_DIR := build/dlf_lane
TOP_DIR := build/dlf_top
LANE_NETLIST ?= $(LANE_DIR)/synth/dlf_lane.v
TOP_NETLIST ?= $(TOP_DIR)/synth/dlf_top.v
LANE_PLACED ?= $(LANE_DIR)/place/dlf_lane.def
TOP_PLACED ?= $(TOP_DIR)/place/dlf_top.def
LANE_VIEWS := $(LANE_DIR)/views
LANE_VIEW_FILES := $(LANE_VIEWS)/dlf_lane.lef $(LANE_VIEWS)/dlf_lane_slow.lib \
	$(LANE_VIEWS)/dlf_lane_typical.lib $(LANE_VIEWS)/dlf_lane_fast.lib

# Lane settings
# The outline holds the placed lane at 63% utilization; it is fixed at RTL freeze.
LANE_ENV := DESIGN=dlf_lane \
	NETLIST=$(LANE_NETLIST) \
	SDC_FILE=constraints/dlf_lane_func_aged.sdc \
	RESULTS_DIR=$(LANE_DIR) \
	PLACED_DEF=$(LANE_PLACED) \
	OUTLINE="192 185" \
	PLACE_DENSITY=0.60 \
	SCAN_PASSES=3 SCAN_SYNC_PATTERN='(^|[./])u_\w+_sync[./]' \
	SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M5-M6 CLOCK_RC_LAYER=M5 \
	LAYER_ADJUSTMENTS="M2 0.45 M3 0.25 M4 0.25 M5 0.15 M6 0.15" \
	LEF_FILES="$(ASAP7_LEF) $(SRAM_LEF)"

# Top settings
# TREE_DISTANCE, if set, is the longest way in um from a register tree's cell to its loads. Set to 50 um, it
# deepened the trees and raised the top's insertion by about 25 ps, which the derates take from the port
# budgets; at 60 to 80 um it left tree inputs at 55.8 to 87.3 ps at SS (run r20). It is left to the tree
# builder, and the timing ECO splits every clock net above the leaf buffers that is slower than 50 ps at SS.
TREE_DISTANCE ?=
TOP_ENV := DESIGN=dlf_top \
	NETLIST=$(TOP_NETLIST) \
	SDC_FILE=constraints/dlf_top_func_aged.sdc \
	RESULTS_DIR=$(TOP_DIR) \
	PLACED_DEF=$(TOP_PLACED) \
	SOUTH_BAND=30 NORTH_BAND=20 LANE_CHANNEL=10 TREE_DISTANCE=$(TREE_DISTANCE) \
	PLACE_DENSITY=0.55 \
	SCAN_PASSES=2 SCAN_SYNC_PATTERN='(^|[./])u_\w+_sync[./]' \
	SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7 CLOCK_RC_LAYER=M6 \
	LAYER_ADJUSTMENTS="M2 0.45 M3 0.25 M4 0.25 M5 0.2 M6 0.2 M7 0.15" \
	LEF_FILES="$(ASAP7_LEF) $(SRAM_LEF) $(LANE_VIEWS)/dlf_lane.lef"

FAST_LIBS := $(call cell_libs,FF) $(SRAM_LIB)
TOP_SLOW_LIBS := $(SLOW_LIBS) $(LANE_VIEWS)/dlf_lane_slow.lib
TOP_FAST_LIBS := $(FAST_LIBS) $(LANE_VIEWS)/dlf_lane_fast.lib

# Run one stage with its log and time
# $(1) settings, $(2) script, $(3) log
define layout_stage
	@mkdir -p $(dir $(3))
	@echo "layout: $(notdir $(2)) in $(dir $(3)).."
	@start=$$(date +%s); \
	if env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(1) $(PNR) -no_init -exit $(2) > $(3) 2>&1; then \
	  echo "layout: $(notdir $(2)) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(3); echo "layout: $(notdir $(2)) failed, see $(3)"; exit 1; \
	fi
endef

# Stage stamps
# A stage runs again only when the content of its inputs or its settings change, whatever the files' dates.
FLOW_COMMON := flow/load.tcl $(PLATFORM_DIR)/liberty_suppressions.tcl $(PLATFORM_DIR)/setRC.tcl
LANE_STAMPS := $(LANE_DIR)/stamps
TOP_STAMPS := $(TOP_DIR)/stamps
unquote = $(subst ',,$(subst ",,$(1)))

# Every stage after the floorplan times the level with its constraints, and the top with the lane's views, so
# their content is part of each stage's inputs. Without it, a clean build placed the lane under new
# constraints while an older build kept its earlier placement.
LANE_TIMING := constraints/dlf_lane_func_aged.sdc
TOP_TIMING := constraints/dlf_top_func_aged.sdc $(LANE_VIEW_FILES)
LANE_SETTING := --setting '$(call unquote,$(PNR) $(THREADS) $(LANE_ENV) $(SLOW_LIBS) $(FAST_LIBS))'
TOP_SETTING := --setting '$(call unquote,$(PNR) $(THREADS) $(TOP_ENV) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS))'


$(LANE_STAMPS)/floorplan: $(LANE_NETLIST) FORCE
	@$(STAMP) $@ $(LANE_NETLIST) flow/floorplan_lane.tcl flow/pdn_lane.tcl flow/scan_swap.tcl $(FLOW_COMMON) \
	  constraints/dlf_lane_func_aged.sdc $(LANE_SETTING)
$(LANE_STAMPS)/place: $(LANE_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(LANE_TIMING) $(LANE_SETTING)
$(LANE_STAMPS)/cts: $(LANE_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/balance.tcl $(FLOW_COMMON) $(LANE_TIMING) $(LANE_SETTING)
$(LANE_STAMPS)/route: $(LANE_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(ROUTE_HOOKS) $(FLOW_COMMON) $(LANE_TIMING) $(LANE_SETTING) \
	  --setting "slack $(call slack_pending,dlf_lane)"
$(LANE_STAMPS)/views: $(LANE_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< $(LANE_DIR)/5_route.spef flow/abstract.tcl scripts/view_checks.py $(FLOW_COMMON) $(LANE_TIMING) \
	  $(LANE_SETTING)
$(LANE_STAMPS)/gds: $(LANE_DIR)/final/dlf_lane.def FORCE
	@$(STAMP) $@ $< flow/gds.py --setting "$(GDS_SETTING)"

$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) $(LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(LANE_VIEW_FILES) flow/floorplan_top.tcl flow/pdn_top.tcl flow/scan_swap.tcl \
	  $(FLOW_COMMON) constraints/dlf_top_func_aged.sdc $(TOP_SETTING)
$(TOP_STAMPS)/place: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(TOP_TIMING) $(TOP_SETTING)
$(TOP_STAMPS)/cts: $(TOP_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/balance.tcl $(FLOW_COMMON) $(TOP_TIMING) $(TOP_SETTING)
$(TOP_STAMPS)/route: $(TOP_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(ROUTE_HOOKS) $(FLOW_COMMON) $(TOP_TIMING) $(TOP_SETTING) --setting "slack 1"
$(TOP_STAMPS)/grid: $(TOP_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/grid_top.tcl flow/pdn_top.tcl $(FLOW_COMMON) $(TOP_TIMING) $(TOP_SETTING)
$(TOP_STAMPS)/eco: $(TOP_DIR)/5_grid.odb FORCE
	@$(STAMP) $@ $< flow/eco.tcl flow/balance.tcl $(ECO_HOOKS) \
	  $(FLOW_COMMON) $(TOP_TIMING) $(TOP_SETTING) --setting "slack $(call slack_pending,dlf_top)"
$(TOP_STAMPS)/eco_shift: $(TOP_DIR)/6_eco_func.odb FORCE
	@$(STAMP) $@ $< $(TOP_DIR)/6_eco_func.spef $(TOP_DIR)/6_eco_func.protected flow/eco_shift.tcl \
	  flow/eco_check.tcl constraints/dlf_top_shift.sdc $(ECO_HOOKS) $(FLOW_COMMON) $(TOP_TIMING) $(TOP_SETTING)
$(TOP_STAMPS)/gds: $(TOP_DIR)/final/dlf_top.def $(LANE_DIR)/final/dlf_lane.gds FORCE
	@$(STAMP) $@ $(TOP_ROUTED) $(LANE_DIR)/final/dlf_lane.gds flow/gds.py --setting "$(GDS_SETTING)"

# Lane
$(LANE_DIR)/2_floorplan.odb: $(LANE_STAMPS)/floorplan
	$(call layout_stage,$(LANE_ENV) LIB_FILES="$(SLOW_LIBS)",flow/floorplan_lane.tcl,$(LANE_DIR)/logs/2_floorplan.log)

$(LANE_DIR)/3_place.odb $(LANE_PLACED) &: $(LANE_STAMPS)/place
	@mkdir -p $(dir $(LANE_PLACED))
	$(call layout_stage,$(LANE_ENV) LIB_FILES="$(SLOW_LIBS)",flow/place.tcl,$(LANE_DIR)/logs/3_place.log)

# Lane views for the top, from the routed lane, one corner a session
$(LANE_VIEWS)/dlf_lane.lef $(LANE_VIEWS)/dlf_lane_slow.lib &: $(LANE_STAMPS)/views
	$(call layout_stage,$(LANE_ENV) LIB_FILES="$(SLOW_LIBS)" CORNER=slow VIEWS_DIR=$(LANE_VIEWS) WRITE_LEF=1,flow/abstract.tcl,$(LANE_DIR)/logs/views_slow.log)

$(LANE_VIEWS)/dlf_lane_typical.lib: $(LANE_STAMPS)/views
	$(call layout_stage,$(LANE_ENV) LIB_FILES="$(call cell_libs,TT) $(SRAM_LIB)" CORNER=typical VIEWS_DIR=$(LANE_VIEWS) WRITE_LEF=0,flow/abstract.tcl,$(LANE_DIR)/logs/views_typical.log)

$(LANE_VIEWS)/dlf_lane_fast.lib: $(LANE_STAMPS)/views
	$(call layout_stage,$(LANE_ENV) LIB_FILES="$(FAST_LIBS)" CORNER=fast VIEWS_DIR=$(LANE_VIEWS) WRITE_LEF=0,flow/abstract.tcl,$(LANE_DIR)/logs/views_fast.log)

# Top
$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call layout_stage,$(TOP_ENV) LIB_FILES="$(TOP_SLOW_LIBS)",flow/floorplan_top.tcl,$(TOP_DIR)/logs/2_floorplan.log)

$(TOP_DIR)/3_place.odb $(TOP_PLACED) &: $(TOP_STAMPS)/place
	@mkdir -p $(dir $(TOP_PLACED))
	$(call layout_stage,$(TOP_ENV) LIB_FILES="$(TOP_SLOW_LIBS)",flow/place.tcl,$(TOP_DIR)/logs/3_place.log)

# Floorplan and scan checks of the placed levels
$(LANE_DIR)/floorplan_check.txt: $(LANE_PLACED) scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level dlf_lane --def $< --lef $(ASAP7_LEF) $(SRAM_LEF) \
	  --settings flow/layout.mk --flow flow > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

$(TOP_DIR)/floorplan_check.txt: $(TOP_PLACED) scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level dlf_top --def $< --lef $(ASAP7_LEF) $(SRAM_LEF) \
	  $(LANE_VIEWS)/dlf_lane.lef --settings flow/layout.mk --flow flow > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# Pictures of the placed levels
$(LANE_DIR)/layout.png: $(LANE_PLACED) flow/render_layout.tcl
	env LEF_FILES="$(ASAP7_LEF) $(SRAM_LEF)" LAYOUT_DEF=$< IMAGE=$@ RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE) -no_init -exit flow/render_layout.tcl > $(LANE_DIR)/logs/picture.log 2>&1

$(TOP_DIR)/layout.png: $(TOP_PLACED) flow/render_layout.tcl
	env LEF_FILES="$(ASAP7_LEF) $(SRAM_LEF) $(LANE_VIEWS)/dlf_lane.lef" LAYOUT_DEF=$< IMAGE=$@ RESOLUTION=1.2 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -exit flow/render_layout.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: place-lane lane-views place-top check-floorplan layout-pictures
place-lane: $(LANE_PLACED)
lane-views: $(LANE_VIEW_FILES)
place-top: $(TOP_PLACED)
check-floorplan: $(LANE_DIR)/floorplan_check.txt $(TOP_DIR)/floorplan_check.txt
layout-pictures: $(LANE_DIR)/layout.png $(TOP_DIR)/layout.png

# Clock tree and routing, timed at the slow and the fast corner
# A level whose flow slack is listed in signoff/pending (a row of the project's own, route-slack-LEVEL) routes to
# the end despite a miss. The top's slack is judged after its ECO stage, its last, so its routing stage always
# routes to the end.
slack_pending = $(if $(shell grep -E '^route-slack-$(1)\s' signoff/pending),1,0)
LANE_ROUTED ?= $(LANE_DIR)/final/dlf_lane.def
TOP_ROUTED ?= $(TOP_DIR)/final/dlf_top.def

# The top's routed database gets its final power grid and goes through a timing ECO
TOP_ROUTE_DEF := $(TOP_DIR)/route/dlf_top.def
TOP_FINAL_DB := $(TOP_DIR)/6_eco.odb
TOP_FINAL_SPEF := $(TOP_DIR)/6_eco.spef

$(LANE_DIR)/4_cts.odb: $(LANE_STAMPS)/cts
	$(call layout_stage,$(LANE_ENV) LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)",flow/cts.tcl,$(LANE_DIR)/logs/4_cts.log)

$(LANE_DIR)/5_route.odb $(LANE_DIR)/5_route.spef $(LANE_ROUTED) &: $(LANE_STAMPS)/route
	$(call layout_stage,$(LANE_ENV) LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" ROUTED_DEF=$(LANE_ROUTED) SLACK_PENDING=$(call slack_pending,dlf_lane) ROUTE_HOOKS=$(ROUTE_HOOKS),flow/route.tcl,$(LANE_DIR)/logs/5_route.log)

$(TOP_DIR)/4_cts.odb: $(TOP_STAMPS)/cts
	$(call layout_stage,$(TOP_ENV) LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)",flow/cts.tcl,$(TOP_DIR)/logs/4_cts.log)

$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.spef $(TOP_ROUTE_DEF) &: $(TOP_STAMPS)/route
	$(call layout_stage,$(TOP_ENV) LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" ROUTED_DEF=$(TOP_ROUTE_DEF) SLACK_PENDING=1 ROUTE_HOOKS=$(ROUTE_HOOKS),flow/route.tcl,$(TOP_DIR)/logs/5_route.log)

$(TOP_DIR)/5_grid.odb: $(TOP_STAMPS)/grid
	$(call layout_stage,$(TOP_ENV) LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)",flow/grid_top.tcl,$(TOP_DIR)/logs/5_grid.log)

$(TOP_DIR)/6_eco_func.odb $(TOP_DIR)/6_eco_func.spef $(TOP_DIR)/6_eco_func.protected &: $(TOP_STAMPS)/eco
	$(call layout_stage,$(TOP_ENV) LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" SLACK_PENDING=$(call slack_pending,dlf_top) ECO_HOOKS=$(ECO_HOOKS),flow/eco.tcl,$(TOP_DIR)/logs/6_eco.log)

$(TOP_FINAL_DB) $(TOP_FINAL_SPEF) $(TOP_ROUTED) &: $(TOP_STAMPS)/eco_shift
	@mkdir -p $(dir $(TOP_ROUTED))
	$(call layout_stage,$(TOP_ENV) SDC_FILE=constraints/dlf_top_shift.sdc LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" ROUTED_DEF=$(TOP_ROUTED) ECO_HOOKS=$(ECO_HOOKS),flow/eco_shift.tcl,$(TOP_DIR)/logs/6_eco_shift.log)
	$(call layout_stage,$(TOP_ENV) LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)",flow/eco_check.tcl,$(TOP_DIR)/logs/6_eco_check.log)

# GDS of each level, cells and lanes merged from their own layouts
# The SRAM models have no layout, so their cells stay empty in the GDS.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_SETTING := $(CELL_GDS) $(ASAP7_LEF) $(SRAM_LEF)
merge_gds = $(PYTHON_KLAYOUT) flow/gds.py --def $(1) --lef $(ASAP7_LEF) $(SRAM_LEF) $(3) --gds $(CELL_GDS) $(4) \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --empty 'fakeram*' --out $(2)

$(LANE_DIR)/final/dlf_lane.gds: $(LANE_STAMPS)/gds
	$(call merge_gds,$(LANE_ROUTED),$@,,) > $(LANE_DIR)/logs/6_gds.log 2>&1 || { cat $(LANE_DIR)/logs/6_gds.log; exit 1; }
	@cat $(LANE_DIR)/logs/6_gds.log

$(TOP_DIR)/final/dlf_top.gds: $(TOP_STAMPS)/gds
	$(call merge_gds,$(TOP_ROUTED),$@,$(LANE_VIEWS)/dlf_lane.lef,$(LANE_DIR)/final/dlf_lane.gds) > $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { cat $(TOP_DIR)/logs/6_gds.log; exit 1; }
	@cat $(TOP_DIR)/logs/6_gds.log

.PHONY: cts-lane route-lane gds-lane cts-top route-top gds-top
cts-lane: $(LANE_DIR)/4_cts.odb
route-lane: $(LANE_ROUTED)
gds-lane: $(LANE_DIR)/final/dlf_lane.gds
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_ROUTED)
gds-top: $(TOP_DIR)/final/dlf_top.gds

# Pictures of the routed levels
$(LANE_DIR)/layout_routed.png: $(LANE_ROUTED) flow/render_layout.tcl
	env LEF_FILES="$(ASAP7_LEF) $(SRAM_LEF)" LAYOUT_DEF=$< IMAGE=$@ RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE) -no_init -exit flow/render_layout.tcl > $(LANE_DIR)/logs/picture_routed.log 2>&1

$(TOP_DIR)/layout_routed.png: $(TOP_ROUTED) flow/render_layout.tcl
	env LEF_FILES="$(ASAP7_LEF) $(SRAM_LEF) $(LANE_VIEWS)/dlf_lane.lef" LAYOUT_DEF=$< IMAGE=$@ RESOLUTION=1.2 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -exit flow/render_layout.tcl > $(TOP_DIR)/logs/picture_routed.log 2>&1

.PHONY: routed-pictures
routed-pictures: $(LANE_DIR)/layout_routed.png $(TOP_DIR)/layout_routed.png

# Picture of the top's GDS, with the lanes outlined, for the README
$(TOP_DIR)/layout_gds.png: $(TOP_DIR)/final/dlf_top.gds flow/picture.py
	$(PYTHON_KLAYOUT) flow/picture.py --gds $< --block dlf_lane --width 1200 --out $@

.PHONY: gds-picture
gds-picture: $(TOP_DIR)/layout_gds.png
