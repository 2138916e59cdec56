# Timing across the hierarchy

TIMING_DIR ?= build/checks/timing
TIMING_JUDGE := $(PYTHON) scripts/timing_checks.py
FLAT_NETLIST_DIR := build/checks/timing/netlists

# Routed levels
# An empty netlist is written from the level's database. A SPEF name may hold CORNER, for the files of
# a sign-off run (build/signoff/NAME/parasitics/CORNER.spef), and an SDC name holds MODE.
FLAT_LANE_DB ?= $(LANE_DIR)/5_route.odb
FLAT_LANE_SPEF ?= $(LANE_DIR)/5_route.spef
FLAT_LANE_NETLIST ?=
FLAT_LANE_SDC ?= constraints/dlf_lane_MODE.sdc
FLAT_TOP_DB ?= $(TOP_FINAL_DB)
FLAT_TOP_SPEF ?= $(TOP_FINAL_SPEF)
FLAT_TOP_NETLIST ?=
FLAT_TOP_SDC ?= constraints/dlf_top_MODE.sdc

# Modes and corners of each check
FLAT_MODES ?= func func_aged shift
FLAT_CORNERS ?= SS FF
CLOCK_MODES ?= func func_aged shift
CLOCK_CORNERS ?= SS TT FF

# Clock tree budgets at SS in func_aged, from the specification
CLOCK_INSERTION_PS ?= 646
CLOCK_SKEW_PS ?= 120
CLOCK_TRUNK_PS ?= 380
LANE_INSERTION_PS ?= 250
LANE_SKEW_PS ?= 50

# The limits file gives the clock slew limit unless this is set
CLOCK_SLEW_PS ?=

# Run sessions of more than 4 GB one at a time, so that together they never exhaust the machine's memory
BIG_JOB ?= flock $(BIG_JOB_LOCK)

# Netlists and inputs of each level
FLAT_LANE_VERILOG = $(or $(FLAT_LANE_NETLIST),$(FLAT_NETLIST_DIR)/dlf_lane.v)
FLAT_TOP_VERILOG = $(or $(FLAT_TOP_NETLIST),$(FLAT_NETLIST_DIR)/dlf_top.v)
corner_files = $(sort $(foreach corner,$(CLOCK_CORNERS),$(subst CORNER,$(corner),$(1))))
FLAT_INPUTS_dlf_lane = $(or $(FLAT_LANE_NETLIST),$(FLAT_LANE_DB)) $(call corner_files,$(FLAT_LANE_SPEF))
FLAT_INPUTS_dlf_top = $(FLAT_INPUTS_dlf_lane) $(or $(FLAT_TOP_NETLIST),$(FLAT_TOP_DB)) $(call corner_files,$(FLAT_TOP_SPEF))
FLAT_SDC_dlf_lane = $(FLAT_LANE_SDC)
FLAT_SDC_dlf_top = $(FLAT_TOP_SDC)

FLAT_ENV_dlf_lane = DESIGN=dlf_lane NETLISTS="$(FLAT_LANE_VERILOG)" SPEF_FILE=$(FLAT_LANE_SPEF) \
	BLOCK_CELL= BLOCK_SPEF_FILE=
FLAT_ENV_dlf_top = DESIGN=dlf_top NETLISTS="$(FLAT_TOP_VERILOG) $(FLAT_LANE_VERILOG)" SPEF_FILE=$(FLAT_TOP_SPEF) \
	BLOCK_CELL=dlf_lane BLOCK_SPEF_FILE=$(FLAT_LANE_SPEF)
FLAT_LIBRARIES = LEF_FILES="$(ASAP7_LEF) $(SRAM_LEF)" SS_LIB_FILES="$(call cell_libs,SS) $(SRAM_LIB)" \
	TT_LIB_FILES="$(call cell_libs,TT) $(SRAM_LIB)" FF_LIB_FILES="$(call cell_libs,FF) $(SRAM_LIB)"

# Write a level's netlist from its database, unless it is newer and was written from the same file
# $(1) database, $(2) netlist
write_netlist = mkdir -p $(dir $(2)) && \
	if [ ! $(2) -nt $(1) ] || [ "$$(cat $(2).source 2>/dev/null)" != "$(1)" ]; then \
	  echo "timing: netlist of $(1)"; \
	  env LAYOUT_DB=$(1) NETLIST_FILE=$(2).$$$$ $(PNR) -no_init -exit scripts/write_netlist.tcl > $(2).log 2>&1 \
	    && mv $(2).$$$$ $(2) && echo $(1) > $(2).source \
	    || { tail -n 5 $(2).log; echo "timing: tool error writing $(2)"; exit 1; }; \
	fi
NETLISTS_dlf_lane = $(if $(FLAT_LANE_NETLIST),true,$(call write_netlist,$(FLAT_LANE_DB),$(FLAT_LANE_VERILOG)))
NETLISTS_dlf_top = $(NETLISTS_dlf_lane) && \
	$(if $(FLAT_TOP_NETLIST),true,$(call write_netlist,$(FLAT_TOP_DB),$(FLAT_TOP_VERILOG)))

# Run one timing session, keeping its log, results, exit status, time and peak memory
# The flat top takes several GB, so it waits for the machine's lock on large jobs.
# $(1) level, $(2) script, $(3) mode, $(4) corners, $(5) output prefix, $(6) further settings
timing_session = rm -f $(5).*; echo "timing: $(notdir $(2)) on $(1) in $(3) at $(4).."; \
	$(if $(filter dlf_top,$(1)),$(BIG_JOB)) /usr/bin/time -f 'time: %e s wall, peak memory %M kB' -o $(5).time \
	  env $(FLAT_LIBRARIES) $(FLAT_ENV_$(1)) SDC_FILE=$(subst MODE,$(3),$(FLAT_SDC_$(1))) MODE=$(3) \
	  CORNERS="$(4)" RESULTS_FILE=$(5).tsv PATHS_FILE=$(5).paths THREADS=$(THREADS) $(6) \
	  $(PNR) -no_init -threads $(THREADS) -exit $(2) > $(5).log 2>&1; \
	echo $$? > $(5).rc; grep -h '^timing\|^flat\|^clock tree' $(5).log

# Flat setup and hold in every mode
# $(1) check, $(2) level
define flat_check
	@mkdir -p $(TIMING_DIR)/$(2)
	@$(TIMING_JUDGE) require --name $(1) --report $(TIMING_DIR)/$(2)/$(1).rpt $(FLAT_INPUTS_$(2))
	@$(NETLISTS_$(2))
	@for mode in $(FLAT_MODES); do \
	  $(call timing_session,$(2),scripts/flat_timing.tcl,$${mode},$(FLAT_CORNERS),$(TIMING_DIR)/$(2)/flat_$${mode}); \
	done
	@$(TIMING_JUDGE) flat --name $(1) --level $(2) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --report $(TIMING_DIR)/$(2)/$(1).rpt $(foreach mode,$(FLAT_MODES),$(TIMING_DIR)/$(2)/flat_$(mode))
endef

# Clock insertion and skew at SS in func_aged
# $(1) check, $(2) level, $(3) limits
define tree_check
	@mkdir -p $(TIMING_DIR)/$(2)
	@$(TIMING_JUDGE) require --name $(1) --report $(TIMING_DIR)/$(2)/$(1).rpt $(FLAT_INPUTS_$(2))
	@$(NETLISTS_$(2))
	@$(call timing_session,$(2),scripts/clock_tree_report.tcl,func_aged,SS,$(TIMING_DIR)/$(2)/tree,\
	  CLOCK=core_clk ARRIVAL_CORNERS=SS SLEWS=0)
	@$(TIMING_JUDGE) tree --name $(1) --level $(2) --corner SS $(3) --report $(TIMING_DIR)/$(2)/$(1).rpt \
	  $(TIMING_DIR)/$(2)/tree
endef

# Slew at every pin of the clock tree, at every corner and in every mode
# $(1) check, $(2) level
define slew_check
	@mkdir -p $(TIMING_DIR)/$(2)
	@$(TIMING_JUDGE) require --name $(1) --report $(TIMING_DIR)/$(2)/$(1).rpt $(FLAT_INPUTS_$(2))
	@$(NETLISTS_$(2))
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  $(call timing_session,$(2),scripts/clock_tree_report.tcl,$${mode},$${corner},$(TIMING_DIR)/$(2)/slew_$${mode}_$${corner},\
	    CLOCK=core_clk ARRIVAL_CORNERS= SLEWS=1); \
	done; done
	@$(TIMING_JUDGE) slew --name $(1) --level $(2) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) \
	  $(if $(CLOCK_SLEW_PS),--limit $(CLOCK_SLEW_PS),--limits-file signoff/$(2).limits.toml) --report $(TIMING_DIR)/$(2)/$(1).rpt \
	  $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(TIMING_DIR)/$(2)/slew_$(mode)_$(corner)))
endef

.PHONY: timing-flat timing-flat-lane clock-tree-lane clock-tree-top clock-slew-lane clock-slew-top

# Top with every lane's netlist and parasitics under it
timing-flat:
	$(call flat_check,timing-flat,dlf_top)

# Lane alone, to compare with the router's own figures and to run the bad inputs on
timing-flat-lane:
	$(call flat_check,timing-flat-lane,dlf_lane)

# Lane from its clock port, and the top from its port through each lane's entry
clock-tree-lane:
	$(call tree_check,clock-tree-lane,dlf_lane,--insertion $(LANE_INSERTION_PS) --skew $(LANE_SKEW_PS))

clock-tree-top:
	$(call tree_check,clock-tree-top,dlf_top,--insertion $(CLOCK_INSERTION_PS) --skew $(CLOCK_SKEW_PS) \
	  --trunk $(CLOCK_TRUNK_PS) --block-insertion $(LANE_INSERTION_PS) --block-skew $(LANE_SKEW_PS))

# Lane alone with its own parasitics, and the top flat with every level's own
clock-slew-lane:
	$(call slew_check,clock-slew-lane,dlf_lane)

clock-slew-top:
	$(call slew_check,clock-slew-top,dlf_top)

SIGNOFF_CHECKS += timing-flat clock-tree-lane clock-tree-top clock-slew-lane clock-slew-top

# Bad inputs, on which each check must fail
TIMING_CASES := tests/cases/timing_checks
TIMING_CASE_DIR = $(TIMING_DIR)/cases
SLOW_BUFFER_NETLIST = $(TIMING_CASE_DIR)/slow_clock_buffer.v

# Run a check on a bad input, which must fail with every pattern in its output (a dot stands for a space)
# $(1) case, $(2) target, $(3) patterns, $(4) settings
timing_case = @mkdir -p $(TIMING_CASE_DIR); echo "timing-cases: $(1).."; \
	if $(MAKE) --no-print-directory $(2) TIMING_DIR=$(TIMING_CASE_DIR)/$(1) $(4) > $(TIMING_CASE_DIR)/$(1).log 2>&1; then \
	  tail -n 20 $(TIMING_CASE_DIR)/$(1).log; echo "timing-cases: $(1) passed, but must fail"; exit 1; \
	fi; \
	for pattern in $(3); do \
	  if ! grep -q -E "$$pattern" $(TIMING_CASE_DIR)/$(1).log; then \
	    tail -n 20 $(TIMING_CASE_DIR)/$(1).log; echo "timing-cases: $(1) failed, but not with '$$pattern'"; exit 1; \
	  fi; \
	  echo "timing-cases: $(1) failed as it must: $$(grep -m1 -E "$$pattern" $(TIMING_CASE_DIR)/$(1).log)"; \
	done

.PHONY: checks-selftest-timing

checks-selftest-timing:
	@$(NETLISTS_dlf_lane)
	@mkdir -p $(TIMING_CASE_DIR)
	@sed -f $(TIMING_CASES)/slow_clock_buffer.sed $(FLAT_LANE_VERILOG) > $(SLOW_BUFFER_NETLIST)
	@test "$$(diff $(FLAT_LANE_VERILOG) $(SLOW_BUFFER_NETLIST) | grep -c '^>')" = 1 \
	  || { echo "timing-cases: slow_clock_buffer.sed must change exactly one line"; exit 1; }
	$(call timing_case,flat-margin,timing-flat-lane,FAIL:.func_aged.SS.setup:.worst.slack.- FAIL:.func_aged.FF.hold:.worst.slack.-,\
	  FLAT_MODES=func_aged FLAT_LANE_SDC=$(TIMING_CASES)/lane_MODE_margin.sdc)
	$(call timing_case,flat-missing,timing-flat,missing.input.$(TIMING_CASES)/none.odb,FLAT_TOP_DB=$(TIMING_CASES)/none.odb)
	$(call timing_case,tree-limit,clock-tree-lane,FAIL:.insertion.[0-9.]+.ps.over.200.ps,LANE_INSERTION_PS=200)
	$(call timing_case,tree-buffer,clock-tree-lane,FAIL:.skew.[0-9.]+.ps.over.50.ps,FLAT_LANE_NETLIST=$(SLOW_BUFFER_NETLIST))
	$(call timing_case,slew-limit,clock-slew-lane,FAIL:.func_aged.SS:.[0-9]+.pins.over.40.ps,CLOCK_MODES=func_aged CLOCK_SLEW_PS=40)
	$(call timing_case,slew-buffer,clock-slew-lane,FAIL:.func_aged.SS:.[0-9]+.pins.over.55.ps,\
	  CLOCK_MODES=func_aged FLAT_LANE_NETLIST=$(SLOW_BUFFER_NETLIST))
