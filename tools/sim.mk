# Four-state simulation after reset

POPPY ?= poppy
XPROP_DIR := build/checks/sim/xprop
XPROP_SEEDS ?= 1 2
XPROP_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit's clock gate model takes its latch table from the buffer file.
# Files without a time unit get 1 ns / 1 ps: the simulator's own default of 1 ns / 1 ns rounds sub-nanosecond
# bench delays to zero, and a clock toggled with a zero delay never lets time advance.
XPROP_OPTIONS := -v $(XPROP_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(XPROP_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	--timescale 1ns/1ps --threads 4 --build-threads 4

# Run one level's bench for one seed, with further options
# $(1) level, $(2) RTL files, $(3) seed, $(4) log, $(5) options
xprop_run = $(POPPY) sim $(2) $(MACRO_MODELS) tests/xprop/xprop_$(1)_tb.sv --top xprop_$(1)_tb $(XPROP_OPTIONS) \
	--seed $(3) $(5) > $(4) 2>&1

# Run every seed and pass only on the bench's own verdict
# $(1) level, $(2) RTL files
define xprop_check
	@mkdir -p $(XPROP_DIR)
	@for seed in $(XPROP_SEEDS); do \
	  echo "xprop: $(1), seed $$seed.."; \
	  log=$(XPROP_DIR)/$(1).$$seed.log; \
	  if $(call xprop_run,$(1),$(2),$$seed,$$log) && grep -q '^xprop: $(1) PASSED' $$log; then \
	    grep -E '^xprop: [0-9]|^  ' $$log; \
	  else \
	    grep -v 'Time:' $$log | tail -n 30; echo "xprop: $(1) FAILED with seed $$seed, see $$log"; exit 1; \
	  fi; \
	done
	@echo "xprop: $(1) passed"
endef

.PHONY: xprop-top xprop-lane scan-xprop-lane scan-xprop-top xprop-cases

xprop-top:
	$(call xprop_check,top,$(TOP_RTL))

xprop-lane:
	$(call xprop_check,lane,$(LANE_RTL))

# Scan shift from an unknown state, with the kit's own cell models
# $(1) level
scan_four_state = --seeds 1 --simulate-with "$(POPPY) sim --top scan_$(1)_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4"

scan-xprop-lane:
	@$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_NETLIST))
	$(SCAN_RUN) --level lane --lane-netlist $(SCAN_LANE_NETLIST) --lane-log $(SCAN_LANE_LOG) \
	  --build $(SIM_DIR)/scan_xprop_lane $(call scan_four_state,lane)

scan-xprop-top:
	@$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_NETLIST))
	@$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_NETLIST))
	$(SCAN_RUN) --level top --top-netlist $(SCAN_TOP_NETLIST) --top-log $(SCAN_TOP_LOG) \
	  --lane-netlist $(SCAN_LANE_NETLIST) --lane-log $(SCAN_LANE_LOG) --build $(SIM_DIR)/scan_xprop_top $(call scan_four_state,top)

# Bad inputs: each level with its power-up reset left out, which leaves control outputs unknown
# $(1) level, $(2) RTL files, $(3) plusarg
define xprop_case
	@mkdir -p $(XPROP_DIR)/cases
	@echo "xprop-cases: $(1) with $(3).."
	@if $(call xprop_run,$(1),$(2),1,$(XPROP_DIR)/cases/$(1).log,$(3) --stop-after-errors 40); then \
	  tail -n 20 $(XPROP_DIR)/cases/$(1).log; echo "xprop-cases: $(1) with $(3) passed, but must fail"; exit 1; \
	fi
	@grep -q '^ERROR: .*xprop: unknown control output' $(XPROP_DIR)/cases/$(1).log \
	  || { tail -n 20 $(XPROP_DIR)/cases/$(1).log; echo "xprop-cases: $(1) failed, but not on an unknown output"; exit 1; }
	@echo "xprop-cases: $(1) with $(3) failed as it must: $$(grep -m1 -o 'xprop: unknown control output.*' $(XPROP_DIR)/cases/$(1).log)"
endef

xprop-cases:
	$(call xprop_case,top,$(TOP_RTL),+skip_reg_reset)
	$(call xprop_case,lane,$(LANE_RTL),+skip_reset)
	@$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_NETLIST))
	@$(PYTHON) $(SIM_CASES)/break_link.py --netlist $(SCAN_LANE_NETLIST) --chain 3 --position 600 \
	  --out $(XPROP_DIR)/cases/broken_link/dlf_lane.v
	@echo "xprop-cases: four-state scan shift of the lane with a broken link.."
	@if $(SCAN_RUN) --level lane --lane-netlist $(XPROP_DIR)/cases/broken_link/dlf_lane.v --lane-log $(SCAN_LANE_LOG) \
	    --build $(XPROP_DIR)/cases/broken_link $(call scan_four_state,lane) > $(XPROP_DIR)/cases/broken_link.log 2>&1; then \
	  tail -n 20 $(XPROP_DIR)/cases/broken_link.log; echo "xprop-cases: broken link passed, but must fail"; exit 1; \
	fi
	@grep -q 'scan: chain 3 FAILED: expected length' $(XPROP_DIR)/cases/broken_link.log \
	  || { tail -n 20 $(XPROP_DIR)/cases/broken_link.log; echo "xprop-cases: broken link failed, but not in the shift"; exit 1; }
	@echo "xprop-cases: broken link failed as it must: $$(grep -m1 -o 'scan: chain 3 FAILED.*' $(XPROP_DIR)/cases/broken_link.log)"

SIGNOFF_CHECKS += xprop-top xprop-lane scan-xprop-lane scan-xprop-top xprop-cases
