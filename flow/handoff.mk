# Timing reports and hand-off views of the routed levels

HANDOFF_LEVELS := dlf_lane dlf_top
HANDOFF_REPORTS := build/timing-reports
HANDOFF_VIEWS := build/views
HANDOFF_SUMMARY := $(PYTHON) scripts/handoff_summary.py

# Final databases of each level, as the flow builds them
HANDOFF_DB_dlf_lane = $(LANE_DIR)/5_route.odb
HANDOFF_SPEF_dlf_lane = $(LANE_DIR)/5_route.spef
HANDOFF_DEF_dlf_lane = $(LANE_ROUTED)
HANDOFF_GDS_dlf_lane = $(LANE_DIR)/final/dlf_lane.gds
HANDOFF_LEF_dlf_lane = $(ASAP7_LEF) $(SRAM_LEF)
HANDOFF_DB_dlf_top = $(TOP_FINAL_DB)
HANDOFF_SPEF_dlf_top = $(TOP_FINAL_SPEF)
HANDOFF_DEF_dlf_top = $(TOP_ROUTED)
HANDOFF_GDS_dlf_top = $(TOP_DIR)/final/dlf_top.gds
HANDOFF_LEF_dlf_top = $(ASAP7_LEF) $(SRAM_LEF) $(LANE_VIEWS)/dlf_lane.lef

# Libraries of each level at each corner
# The top reads the lane's own view of the corner, which the flow writes from the routed lane.
LANE_VIEW_SS := slow
LANE_VIEW_TT := typical
LANE_VIEW_FF := fast
handoff_libs = $(call cell_libs,$(2)) $(SRAM_LIB) $(if $(filter dlf_top,$(1)),$(LANE_VIEWS)/dlf_lane_$(LANE_VIEW_$(2)).lib)

# Run one session with its log, and keep its time beside the log
# $(1) settings, $(2) script, $(3) log
define handoff_session
	@mkdir -p $(dir $(3)) $(dir $@)
	@echo "handoff: $@.."
	@start=$$(date +%s); \
	if env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(1) $(PNR) -no_init -exit $(2) > $(3) 2>&1; then \
	  echo $$(( $$(date +%s) - start )) > $(basename $(3)).seconds; \
	  echo "handoff: $@ done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(3); echo "handoff: $@ failed, see $(3)"; exit 1; \
	fi
endef

# Setup and hold reports
# Each mode is timed at each corner that sign-off times it at, one corner a session, with the mode's own
# constraints on the extracted wires.
TIMING_RUNS := func_aged.SS func_aged.TT func_aged.FF func.SS func.TT func.FF shift.SS shift.FF
run_mode = $(word 1,$(subst ., ,$(1)))
run_corner = $(word 2,$(subst ., ,$(1)))

# Interfaces whose port registers the reports give the clock arrival of
PORT_GROUPS_dlf_lane := vec upd msr cfg
PORT_GROUPS_dlf_top := tap nco meas s_axil

# $(1) level, $(2) mode, $(3) corner
define timing_report_rule
$(HANDOFF_REPORTS)/$(1)/$(2)_$(3).rpt: $(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(call handoff_libs,$(1),$(3)) \
  constraints/$(1)_$(2).sdc flow/timing_report.tcl
	$$(call handoff_session,DESIGN=$(1) MODE=$(2) CORNER=$(3) LIB_FILES="$(call handoff_libs,$(1),$(3))" \
	  LAYOUT_DB=$(HANDOFF_DB_$(1)) SPEF_FILE=$(HANDOFF_SPEF_$(1)) SDC_FILE=constraints/$(1)_$(2).sdc REPORT_FILE=$$@ \
	  PORT_GROUPS="$(PORT_GROUPS_$(1))",\
	  flow/timing_report.tcl,$(HANDOFF_REPORTS)/$(1)/logs/$(2)_$(3).log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach run,$(TIMING_RUNS),\
  $(eval $(call timing_report_rule,$(level),$(call run_mode,$(run)),$(call run_corner,$(run))))))

TIMING_REPORT_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach run,$(TIMING_RUNS),\
  $(HANDOFF_REPORTS)/$(level)/$(call run_mode,$(run))_$(call run_corner,$(run)).rpt))

# Clock wire by layer
# The report fails only on a layout that cannot be read. Whether the trunk keeps to its layers is judged by
# make clock-layers-LEVEL, so a miss there (exit status 1) still gives a report here.
# $(1) level
define clock_wire_rule
$(HANDOFF_REPORTS)/$(1)/clock_wire_layers.txt: $(HANDOFF_DEF_$(1)) $(HANDOFF_LEF_$(1)) scripts/check_clock_layers.py
	@mkdir -p $(HANDOFF_REPORTS)/$(1)/logs
	@echo "handoff: $$@.."
	@status=0; \
	$(PYTHON) scripts/check_clock_layers.py --level $(1) --def $(HANDOFF_DEF_$(1)) --lef $(HANDOFF_LEF_$(1)) \
	  --layer-report $$@.part > $(HANDOFF_REPORTS)/$(1)/logs/clock_wire_layers.log 2>&1 || status=$$$$?; \
	if [ $$$$status -gt 1 ] || [ ! -s $$@.part ]; then \
	  tail -n 20 $(HANDOFF_REPORTS)/$(1)/logs/clock_wire_layers.log; echo "handoff: $$@ failed"; exit 1; \
	fi
	@mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call clock_wire_rule,$(level))))

CLOCK_WIRE_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_REPORTS)/$(level)/clock_wire_layers.txt)

.PHONY: timing-reports
timing-reports: $(TIMING_REPORT_FILES) $(CLOCK_WIRE_FILES)
	@$(HANDOFF_SUMMARY) timing --out $(HANDOFF_REPORTS)/summary.txt --clock-wire $(CLOCK_WIRE_FILES) \
	  --reports $(TIMING_REPORT_FILES)

# Hand-off views
# Liberty is written for the fresh and the aged functional mode at every corner. Its check arcs carry the
# mode's variation and aging, and its delay arcs none. The views leave the scan enable and test mode free,
# so the aged ones serve the shift mode too, which has the same derates.
VIEW_MODES := func func_aged
VIEW_CORNERS := SS TT FF
SDC_MODES := func func_aged shift

# $(1) level
define view_rules
$(HANDOFF_VIEWS)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_VIEWS)/$(1)/$(1).lef: $(HANDOFF_DB_$(1)) flow/views.tcl
	$$(call handoff_session,DESIGN=$(1) VIEW=lef VIEW_FILE=$$@ LIB_FILES="$(call handoff_libs,$(1),SS)" \
	  LAYOUT_DB=$(HANDOFF_DB_$(1)),flow/views.tcl,$(HANDOFF_VIEWS)/$(1)/logs/$(1).lef.log)

$(HANDOFF_VIEWS)/$(1)/$(1).v: $(HANDOFF_DB_$(1)) flow/views.tcl
	$$(call handoff_session,DESIGN=$(1) VIEW=netlist VIEW_FILE=$$@ LIB_FILES="$(call handoff_libs,$(1),SS)" \
	  LAYOUT_DB=$(HANDOFF_DB_$(1)),flow/views.tcl,$(HANDOFF_VIEWS)/$(1)/logs/$(1).v.log)

$(HANDOFF_VIEWS)/$(1)/$(1)_pg.v: $(HANDOFF_DB_$(1)) flow/views.tcl
	$$(call handoff_session,DESIGN=$(1) VIEW=netlist_pg VIEW_FILE=$$@ LIB_FILES="$(call handoff_libs,$(1),SS)" \
	  LAYOUT_DB=$(HANDOFF_DB_$(1)),flow/views.tcl,$(HANDOFF_VIEWS)/$(1)/logs/$(1)_pg.v.log)

$(HANDOFF_VIEWS)/$(1)/$(1).spef: $(HANDOFF_DB_$(1)) flow/views.tcl
	$$(call handoff_session,DESIGN=$(1) VIEW=spef VIEW_FILE=$$@ LIB_FILES="$(call handoff_libs,$(1),SS)" \
	  LAYOUT_DB=$(HANDOFF_DB_$(1)),flow/views.tcl,$(HANDOFF_VIEWS)/$(1)/logs/$(1).spef.log)
endef

# $(1) level, $(2) mode
define view_sdc_rules
$(HANDOFF_VIEWS)/$(1)/$(1)_$(2).sdc: constraints/$(1)_$(2).sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_VIEWS)/$(1)/$(1)_$(2)_routed.sdc: $(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(call handoff_libs,$(1),SS) \
  constraints/$(1)_$(2).sdc flow/views.tcl
	$$(call handoff_session,DESIGN=$(1) VIEW=sdc VIEW_FILE=$$@ LIB_FILES="$(call handoff_libs,$(1),SS)" \
	  LAYOUT_DB=$(HANDOFF_DB_$(1)) SPEF_FILE=$(HANDOFF_SPEF_$(1)) SDC_FILE=constraints/$(1)_$(2).sdc,\
	  flow/views.tcl,$(HANDOFF_VIEWS)/$(1)/logs/$(1)_$(2)_routed.sdc.log)
endef

# Constraints of the timing views, without port drivers and derates
# $(1) level, $(2) mode
define view_constraints_rule
$(HANDOFF_VIEWS)/$(1)/logs/$(1)_$(2)_view.sdc: constraints/$(1)_$(2).sdc
	@mkdir -p $$(@D)
	grep -v -E '^\s*(set_driving_cell|set_timing_derate)' $$< > $$@
endef

# $(1) level, $(2) mode, $(3) corner
define view_liberty_rule
$(HANDOFF_VIEWS)/$(1)/$(1)_$(2)_$(3).lib: $(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(call handoff_libs,$(1),$(3)) \
  $(HANDOFF_VIEWS)/$(1)/logs/$(1)_$(2)_view.sdc constraints/$(1)_$(2).sdc flow/views.tcl scripts/view_checks.py
	$$(call handoff_session,DESIGN=$(1) VIEW=liberty VIEW_FILE=$$@ LIB_FILES="$(call handoff_libs,$(1),$(3))" \
	  LAYOUT_DB=$(HANDOFF_DB_$(1)) SPEF_FILE=$(HANDOFF_SPEF_$(1)) SDC_FILE=$(HANDOFF_VIEWS)/$(1)/logs/$(1)_$(2)_view.sdc \
	  DERATE_SDC=constraints/$(1)_$(2).sdc LIBRARY_NAME=$(1)_$(2)_$(3),flow/views.tcl,$(HANDOFF_VIEWS)/$(1)/logs/$(1)_$(2)_$(3).lib.log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(SDC_MODES),$(eval $(call view_sdc_rules,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints_rule,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_liberty_rule,$(level),$(mode),$(corner))))))

view_files = $(addprefix $(HANDOFF_VIEWS)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_pg.v $(1).spef \
  $(foreach mode,$(SDC_MODES),$(1)_$(mode).sdc $(1)_$(mode)_routed.sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_$(mode)_$(corner).lib)))
VIEW_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call view_files,$(level)))

.PHONY: views
views: $(VIEW_FILES)
	@$(HANDOFF_SUMMARY) views --out $(HANDOFF_VIEWS)/README.txt $(VIEW_FILES)

# Agreement of the Liberty views with each level's own timing at its ports
# The view stands alone in a wrapper with the level's port budgets. Its inputs must give the slack of the
# level's own timing, and no port may read more optimistic than there.
AGREEMENT_DIR := $(HANDOFF_VIEWS)/agreement
AGREEMENT_LEVELS ?= $(HANDOFF_LEVELS)
AGREEMENT_MODES := func func_aged
AGREEMENT_CORNERS := SS FF

# $(1) level, $(2) mode, $(3) corner
define agreement_own_rule
$(AGREEMENT_DIR)/$(1)_$(2)_$(3).own: $(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(call handoff_libs,$(1),$(3)) \
  constraints/$(1)_$(2).sdc scripts/view_agreement.tcl
	$$(call handoff_session,DESIGN=$(1) SIDE=own MODE=$(2) CORNER=$(3) LIB_FILES="$(call handoff_libs,$(1),$(3))" \
	  LAYOUT_DB=$(HANDOFF_DB_$(1)) SPEF_FILE=$(HANDOFF_SPEF_$(1)) SDC_FILE=constraints/$(1)_$(2).sdc OUT_FILE=$$@,\
	  scripts/view_agreement.tcl,$(AGREEMENT_DIR)/logs/$(1)_$(2)_$(3).own.log)
endef

# $(1) level, $(2) mode, $(3) corner, $(4) name of the view, $(5) view file
define agreement_rules
$(AGREEMENT_DIR)/$(1)_$(2)_$(3)_$(4)_view.slacks: $(AGREEMENT_DIR)/$(1)_$(2)_$(3).own $(5) scripts/view_agreement.tcl
	$$(call handoff_session,DESIGN=$(1) SIDE=view MODE=$(2) CORNER=$(3) LIB_FILES="$(call handoff_libs,$(1),$(3))" \
	  VIEW_FILE=$(5) OWN_FILE=$$< SDC_FILE=constraints/$(1)_$(2).sdc OUT_FILE=$$@,\
	  scripts/view_agreement.tcl,$(AGREEMENT_DIR)/logs/$(1)_$(2)_$(3)_$(4)_view.log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(AGREEMENT_MODES),$(foreach corner,$(AGREEMENT_CORNERS),\
  $(eval $(call agreement_own_rule,$(level),$(mode),$(corner))) \
  $(eval $(call agreement_rules,$(level),$(mode),$(corner),$(mode),$(HANDOFF_VIEWS)/$(level)/$(level)_$(mode)_$(corner).lib)))))

# Bad views: the fresh view against the aged lane, and the aged view with clock-to-output arcs 10 ps too fast
$(eval $(call agreement_rules,dlf_lane,func_aged,SS,func,$(HANDOFF_VIEWS)/dlf_lane/dlf_lane_func_SS.lib))
$(eval $(call agreement_rules,dlf_lane,func_aged,SS,fast,$(AGREEMENT_DIR)/dlf_lane_fast_SS.lib))
$(AGREEMENT_DIR)/dlf_lane_fast_SS.lib: $(HANDOFF_VIEWS)/dlf_lane/dlf_lane_func_aged_SS.lib scripts/fast_view.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/fast_view.py --view $< --out $@ --ps 10

agreement_judge = $(PYTHON) scripts/view_agreement.py --own $(AGREEMENT_DIR)/$(1)_$(2)_$(3).own \
	--view $(AGREEMENT_DIR)/$(1)_$(2)_$(3)_$(4)_view.slacks --label "$(1) $(2) $(3), $(4) view"
AGREEMENT_RUNS := $(foreach level,$(AGREEMENT_LEVELS),$(foreach mode,$(AGREEMENT_MODES),\
  $(foreach corner,$(AGREEMENT_CORNERS),$(level).$(mode).$(corner))))

.PHONY: view-agreement view-agreement-bad
SIGNOFF_CHECKS += view-agreement
run_part = $(word $(2),$(subst ., ,$(1)))
AGREEMENT_SLACKS := $(foreach run,$(AGREEMENT_RUNS),\
  $(AGREEMENT_DIR)/$(subst .,_,$(run))_$(call run_part,$(run),2)_view.slacks)

# Judge each level's runs together, so that the level's check ends with one verdict line
# $(1) level
agreement_level = $(PYTHON) scripts/view_agreement.py --name $(patsubst dlf_%,view-agreement-%,$(1)) \
	$(foreach run,$(filter $(1).%,$(AGREEMENT_RUNS)),--run $(AGREEMENT_DIR)/$(subst .,_,$(run)).own \
	  $(AGREEMENT_DIR)/$(subst .,_,$(run))_$(call run_part,$(run),2)_view.slacks \
	  "$(subst ., ,$(run)), $(call run_part,$(run),2) view")

view-agreement: $(AGREEMENT_SLACKS)
	@status=0; \
	$(foreach level,$(AGREEMENT_LEVELS),$(call agreement_level,$(level)) || status=1;) \
	exit $$status

# Each bad view must fail on a port's slack
# The fresh view's check arcs leave out the aging, and the fast copy's outputs come 10 ps early.
view-agreement-bad: $(AGREEMENT_DIR)/dlf_lane_func_aged_SS_func_view.slacks $(AGREEMENT_DIR)/dlf_lane_func_aged_SS_fast_view.slacks
	@for view in func fast; do \
	  if $(call agreement_judge,dlf_lane,func_aged,SS,$${view}) > $(AGREEMENT_DIR)/bad_$$view.log 2>&1; then \
	    cat $(AGREEMENT_DIR)/bad_$$view.log; echo "view-agreement-bad: the $$view view passed against aged timing"; exit 1; \
	  fi; \
	  if ! grep -q 'ps against own' $(AGREEMENT_DIR)/bad_$$view.log; then \
	    cat $(AGREEMENT_DIR)/bad_$$view.log; echo "view-agreement-bad: the $$view view failed, but not on a slack"; exit 1; \
	  fi; \
	  grep -m2 FAIL $(AGREEMENT_DIR)/bad_$$view.log; echo "view-agreement-bad: the $$view view failed as it must"; \
	done

# Bad inputs, on which the summaries and a session must fail
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASE_DIR := build/checks/handoff

# Run one case, which must fail with the pattern in its output
# $(1) case, $(2) command, $(3) pattern
handoff_case = @mkdir -p $(HANDOFF_CASE_DIR); echo "handoff-cases: $(1).."; \
	if $(2) > $(HANDOFF_CASE_DIR)/$(1).log 2>&1; then \
	  tail -n 20 $(HANDOFF_CASE_DIR)/$(1).log; echo "handoff-cases: $(1) passed, but must fail"; exit 1; \
	fi; \
	if ! grep -q -E '$(3)' $(HANDOFF_CASE_DIR)/$(1).log; then \
	  tail -n 20 $(HANDOFF_CASE_DIR)/$(1).log; echo "handoff-cases: $(1) failed, but not with '$(3)'"; exit 1; \
	fi; \
	echo "handoff-cases: $(1) failed as it must: $$(grep -m1 -E '$(3)' $(HANDOFF_CASE_DIR)/$(1).log)"

.PHONY: checks-selftest-handoff
checks-selftest-handoff:
	$(call handoff_case,truncated-report,$(HANDOFF_SUMMARY) timing --out $(HANDOFF_CASE_DIR)/summary.txt \
	  --clock-wire $(HANDOFF_CASES)/truncated.rpt --reports $(HANDOFF_CASES)/truncated.rpt,no hold summary in)
	$(call handoff_case,missing-report,$(HANDOFF_SUMMARY) timing --out $(HANDOFF_CASE_DIR)/summary.txt \
	  --clock-wire $(HANDOFF_CASES)/truncated.rpt --reports $(HANDOFF_CASES)/no_such_report.rpt,missing timing report)
	$(call handoff_case,empty-view,$(HANDOFF_SUMMARY) views --out $(HANDOFF_CASE_DIR)/views.txt \
	  $(HANDOFF_CASES)/empty.lib $(HANDOFF_CASES)/no_such_view.lib,2 views missing or empty)
	$(call handoff_case,broken-database,$(MAKE) --no-print-directory HANDOFF_REPORTS=$(HANDOFF_CASE_DIR)/reports \
	  HANDOFF_DB_dlf_lane=$(HANDOFF_CASES)/broken.odb $(HANDOFF_CASE_DIR)/reports/dlf_lane/func_SS.rpt,func_SS.rpt failed)
	$(call handoff_case,underated-view,$(PYTHON) scripts/view_checks.py --plain $(HANDOFF_CASES)/view_plain.lib \
	  --derated $(HANDOFF_CASES)/view_plain.lib --out $(HANDOFF_CASE_DIR)/view.lib,the derates were not applied)
	$(call handoff_case,unlike-views,$(PYTHON) scripts/view_checks.py --plain $(HANDOFF_CASES)/view_plain.lib \
	  --derated $(HANDOFF_CASES)/view_other_shape.lib --out $(HANDOFF_CASE_DIR)/view.lib,views differ in length)
	@$(PYTHON) scripts/view_checks.py --plain $(HANDOFF_CASES)/view_plain.lib --derated $(HANDOFF_CASES)/view_derated.lib \
	  --out $(HANDOFF_CASE_DIR)/view.lib
	@grep -q '11.5,13.5' $(HANDOFF_CASE_DIR)/view.lib && grep -q '40.0,44.0' $(HANDOFF_CASE_DIR)/view.lib \
	  || { echo "handoff-cases: the merged view lacks the derated check arcs or the plain delay arcs"; exit 1; }
	@echo "handoff-cases: passed"
