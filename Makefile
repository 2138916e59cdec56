# Milanor-DLF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

all: synth-top

THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
STAMP := $(PYTHON) scripts/stamp.py
SIGNOFF := signoff run -j $(THREADS)

# Design files
LANE_RTL := $(shell $(PYTHON) scripts/design_files.py designs/dlf_lane.json)
TOP_RTL := $(shell $(PYTHON) scripts/design_files.py designs/dlf_top.json)
MACROS := $(shell $(PYTHON) scripts/design_files.py designs/dlf_lane.json --macros)
MACRO_MODELS := $(foreach macro,$(MACROS),rtl/macros/$(macro).sv)
MACRO_LIBS := $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Stage outputs
LANE_SYNTH := build/dlf_lane/synth
TOP_SYNTH := build/dlf_top/synth
LANE_NETLIST := $(LANE_SYNTH)/dlf_lane.v
TOP_NETLIST := $(TOP_SYNTH)/dlf_top.v
LANE_SYNTH_VIEW := $(LANE_SYNTH)/dlf_lane_synth.lib
LANE_SLOW_VIEW := build/dlf_lane/views/dlf_lane_slow.lib
LANE_PLACED := build/dlf_lane/place/dlf_lane.def
TOP_PLACED := build/dlf_top/place/dlf_top.def

include tools/tools.mk
-include flow/layout.mk

# Project checks for sign-off, each adding its targets to SIGNOFF_CHECKS
# Jobs of several gigabytes take this lock one at a time.
BIG_JOB_LOCK ?= build/.bigjob.lock
SIGNOFF_CHECKS :=
-include flow/handoff.mk
include $(sort $(wildcard checks/*.mk))
include $(sort $(filter-out tools/tools.mk,$(wildcard tools/*.mk)))

.PHONY: all ci rtl-lint synth-lane synth-top cells bench function-lane function-top early early-lane early-top layout-lane layout-top routing-lane clean FORCE
FORCE:

# RTL checks
# Unused signals and empty pin connections are reported but allowed; every other warning fails.
LINT_ALLOWED := UNUSED|PINCONNECTEMPTY

# Stand in for the kit's clock gate, whose own model holds timing primitives that lint does not read.
build/lint/ICGx1_ASAP7_75t_R.sv:
	@mkdir -p $(@D)
	printf '%s\n' '// Kit clock gate for lint' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enabled;' '  always_latch if (!CLK) enabled = ENA | SE;' '  assign GCLK = CLK & enabled;' 'endmodule' > $@

rtl-lint: build/lint/ICGx1_ASAP7_75t_R.sv
	verilator --lint-only -Wall -Wno-fatal --top-module dlf_lane $(LANE_RTL) $(MACRO_MODELS) $< 2>&1 | tee build/lint/dlf_lane.log
	verilator --lint-only -Wall -Wno-fatal --top-module dlf_top $(TOP_RTL) $(MACRO_MODELS) $< 2>&1 | tee build/lint/dlf_top.log
	! grep -P '^%(Error|Warning-(?!$(LINT_ALLOWED)))' build/lint/dlf_lane.log build/lint/dlf_top.log
	yosys -q -l build/lint/dlf_top_slang.log -p "read_slang --top dlf_top $(TOP_RTL) $(MACRO_MODELS) $<; hierarchy -check"
	@echo "rtl-lint: passed"

# Lane synthesis
LANE_RESETS := rst_n

$(LANE_SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ $(LANE_RTL) constraints/dlf_lane_func_aged.sdc $(SYNTH_INPUTS) --setting "$(SYNTH_SETTINGS)" --setting "$(LANE_RESETS)"

$(LANE_NETLIST): $(LANE_SYNTH)/inputs.stamp
	$(call synthesize,dlf_lane,$(LANE_RTL),constraints/dlf_lane_func_aged.sdc,$(LANE_SYNTH),$(MACRO_LIBS),,$(LANE_RESETS))
	$(PYTHON) scripts/cell_report.py $@ --json $(LANE_SYNTH)/cells.json

synth-lane: $(LANE_NETLIST)

# Lane view for the top, from the synthesized lane until the laid-out lane has views
# Its arcs must not hold the clock port's driver, so the view's constraints leave out the driving cells.
$(LANE_SYNTH)/view.stamp: $(LANE_NETLIST) FORCE
	@$(STAMP) $@ $(LANE_NETLIST) constraints/dlf_lane_func_aged.sdc scripts/synth_view.tcl

$(LANE_SYNTH_VIEW): $(LANE_SYNTH)/view.stamp
	grep -v '^set_driving_cell' constraints/dlf_lane_func_aged.sdc > $(LANE_SYNTH)/view.sdc
	VIEW_TOP=dlf_lane VIEW_NETLIST=$(LANE_NETLIST) VIEW_SDC=$(LANE_SYNTH)/view.sdc VIEW_LIB=$@ VIEW_MACROS="$(MACROS)" \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/synth_view.tcl 2>&1 | tee $(LANE_SYNTH)/view.log

# The top is synthesized against the synthesized lane's view, so that its netlist does not follow each lane layout.
LANE_VIEW := $(LANE_SYNTH_VIEW)

# Top synthesis, with each lane as a black box timed by its view
TOP_RESETS := core_rst_n reg_rst_n

$(TOP_SYNTH)/inputs.stamp: $(LANE_VIEW) FORCE
	@$(STAMP) $@ $(TOP_RTL) constraints/dlf_top_func_aged.sdc $(LANE_VIEW) $(SYNTH_INPUTS) --setting "$(SYNTH_SETTINGS)" --setting "$(TOP_RESETS)"

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.stamp
	$(call synthesize,dlf_top,$(TOP_RTL),constraints/dlf_top_func_aged.sdc,$(TOP_SYNTH),$(LANE_VIEW),dlf_lane,$(TOP_RESETS))
	$(PYTHON) scripts/cell_report.py $@ --json $(TOP_SYNTH)/cells.json

synth-top: $(TOP_NETLIST)

# Cell counts of both levels
cells: $(LANE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/cell_report.py $(LANE_NETLIST)
	$(PYTHON) scripts/cell_report.py $(TOP_NETLIST)

# Testbench at each level
bench:
	$(SIGNOFF) signoff/dlf_lane.toml --only design,bench --out build/signoff/bench-lane
	$(SIGNOFF) signoff/dlf_top.toml --only design,bench --out build/signoff/bench-top

# Lock, design, bench, coverage and mutants at each level
function-lane:
	$(SIGNOFF) signoff/dlf_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-lane

function-top:
	$(SIGNOFF) signoff/dlf_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-top

# Constraints and taps on the placed design
early: early-lane early-top

early-lane: $(LANE_PLACED)
	$(SIGNOFF) signoff/dlf_lane.toml --early $(LANE_PLACED) --out build/signoff/early-lane

early-top: $(TOP_PLACED)
	$(SIGNOFF) signoff/dlf_top.toml --early $(TOP_PLACED) --out build/signoff/early-top

# Macro legality and supply connections on the placed design
layout-lane: $(LANE_PLACED)
	$(SIGNOFF) signoff/dlf_lane.toml --only macros,grid -D stage=place --out build/signoff/layout-lane

layout-top: $(TOP_PLACED)
	$(SIGNOFF) signoff/dlf_top.toml --only macros,grid -D stage=place --out build/signoff/layout-top

# Router and wiring checks of the routed lane
routing-lane: route-lane
	$(SIGNOFF) signoff/dlf_lane.toml --only routing --out build/signoff/routing-lane

# Project checks of both levels
.PHONY: checks signoff signoff-lane signoff-top power-groups check-machine check-machine-cases
checks: $(SIGNOFF_CHECKS)

# Supply bumps of the top for sign-off, from the power grid's straps
signoff/dlf_top.bumps.toml: scripts/bump_map.py flow/pdn_top.tcl flow/floorplan_top.tcl
	{ echo "# Supply bumps of the top, generated by scripts/bump_map.py sources from flow/pdn_top.tcl; do not edit"; \
	  echo "[power]"; $(PYTHON) scripts/bump_map.py sources; } > $@

# Whole sign-off of each level from its GDS, the lane first, then the project's own checks
# The top's run reads the lane's run from build/signoff/dlf_lane. The checks run on past a miss, so that a
# listed miss leaves none of the others unrun.
# Each level's job count follows SIGNOFF, so that it also holds when SIGNOFF is given on the command line.
# The top takes twelve jobs. Its RTL read and two mutant proofs take about 20 GB each and overlap at any
# count (run r19), while its DRC runs one window a job: at four jobs the DRC read about two of its 586
# windows a minute beside the other checks, and the whole run would have needed over six hours (runs r21
# and r22); at twelve its DRC was done after 6,855 s (run r22).
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 12

# Memory and swap together that make signoff needs, from the 89.3 GB in use at the top's peak (run r22)
SIGNOFF_MEMORY_GB ?= 98

# Swap file that make signoff adds, as root, when the machine has less, and deletes when it ends
SIGNOFF_SWAP ?= build/machine/signoff.swap

signoff-lane: gds-lane lane-views
	$(SIGNOFF) -j $(SIGNOFF_LANE_JOBS) signoff/dlf_lane.toml

signoff-top: gds-top signoff-lane signoff/dlf_top.bumps.toml
	$(SIGNOFF) -j $(SIGNOFF_TOP_JOBS) signoff/dlf_top.toml

# Share of the lane's power in its registers and clock tree, from the lane's sign-off run
power-groups:
	$(PYTHON) scripts/power_groups.py build/signoff/dlf_lane/power/instances.tsv signoff/dlf_lane.toml

# Check the machine before anything is built, adding the swap that it lacks, then build and judge both levels;
# the swap file is deleted at the end, whatever the result
signoff:
	$(MACHINE_CHECK) --add-swap $(SIGNOFF_SWAP)
	status=0; { $(MAKE) signoff-top && $(MAKE) -k checks; } || status=$$?; \
	  $(PYTHON) scripts/check_machine.py --remove-swap $(SIGNOFF_SWAP) || status=1; exit $$status

# Machine check on its own, and on bad inputs, on which it must stop: among them a swap file that the disk
# has no room for
MACHINE_CASES := tests/cases/memory
MACHINE_CHECK = $(PYTHON) scripts/check_machine.py --need-gb $(SIGNOFF_MEMORY_GB)

check-machine:
	$(MACHINE_CHECK)

check-machine-cases:
	@mkdir -p build/checks/machine
	@for case in small_machine no_swap_line no_such_file; do \
	  echo "check-machine-cases: $$case.."; \
	  if $(MACHINE_CHECK) --meminfo $(MACHINE_CASES)/$$case.meminfo > build/checks/machine/$$case.log 2>&1; then \
	    cat build/checks/machine/$$case.log; echo "check-machine-cases: $$case passed, but must fail"; exit 1; \
	  fi; \
	  grep -q '^check-machine: FAIL' build/checks/machine/$$case.log \
	    || { cat build/checks/machine/$$case.log; echo "check-machine-cases: $$case failed without its message"; exit 1; }; \
	  echo "check-machine-cases: $$case failed as it must: $$(grep -m1 '^check-machine: FAIL' build/checks/machine/$$case.log)"; \
	done
	@echo "check-machine-cases: no_room.."; \
	if $(MACHINE_CHECK) --meminfo $(MACHINE_CASES)/small_machine.meminfo --add-swap build/checks/machine/no_room.swap \
	    --keep-free-gb 1000000 > build/checks/machine/no_room.log 2>&1; then \
	  cat build/checks/machine/no_room.log; echo "check-machine-cases: no_room passed, but must fail"; exit 1; \
	fi; \
	grep -q '^check-machine: FAIL  cannot add the swap' build/checks/machine/no_room.log \
	  || { cat build/checks/machine/no_room.log; echo "check-machine-cases: no_room failed without its message"; exit 1; }; \
	test ! -e build/checks/machine/no_room.swap \
	  || { echo "check-machine-cases: no_room left a swap file behind"; exit 1; }; \
	echo "check-machine-cases: no_room failed as it must: $$(grep -m1 '^check-machine: FAIL' build/checks/machine/no_room.log)"
	@$(MACHINE_CHECK) --meminfo $(MACHINE_CASES)/large_machine.meminfo > build/checks/machine/large_machine.log 2>&1 \
	  || { cat build/checks/machine/large_machine.log; echo "check-machine-cases: large_machine failed, but must pass"; exit 1; }
	@echo "check-machine-cases: large_machine passed as it must: $$(grep -m1 '^check-machine: PASS' build/checks/machine/large_machine.log)"

# Continuous integration: .ci/run calls these targets one by one
ci: rtl-lint function-lane function-top synth-lane synth-top place-lane place-top check-floorplan early layout-lane layout-top routing-lane

clean:
	rm -rf build/lint $(LANE_SYNTH) $(TOP_SYNTH) build/signoff/bench-* build/signoff/function-* build/signoff/early-*
