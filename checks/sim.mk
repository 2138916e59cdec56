# Scan shift simulation

SIM_DIR := build/checks/sim
SIM_CASES := tests/cases/sim_checks
SCAN_RUN := $(PYTHON) tests/scan/run_scan.py
SCAN_LANE_LOG ?= $(LANE_DIR)/logs/3_place.log
SCAN_TOP_LOG ?= $(TOP_DIR)/logs/3_place.log

# The top's bench takes about 6 GB to compile, so it waits for the lock on large jobs
SIM_LOCK ?= $(BIG_JOB_LOCK)

# Netlists after stitching, as the flow left them: the routed level where it has a database, else the placed one
# The checks never start a layout run, so they name no layout stage as a prerequisite.
SCAN_LANE_DB ?= $(LANE_DIR)/5_route.odb
SCAN_TOP_DB ?= $(TOP_FINAL_DB)
SCAN_LANE_NETLIST ?= $(if $(wildcard $(SCAN_LANE_DB)),$(SIM_DIR)/dlf_lane_routed.v,$(LANE_DIR)/3_place.v)
SCAN_TOP_NETLIST ?= $(if $(wildcard $(SCAN_TOP_DB)),$(SIM_DIR)/dlf_top_routed.v,$(TOP_DIR)/3_place.v)

# Write a routed netlist from its database, unless it is newer than the database
# Several checks read the same netlist, and under make -j two of them wrote it at once, so that one moved the
# other's file away and failed (run r18): the writer holds a lock on the netlist.
# $(1) database, $(2) netlist
scan_netlist = $(if $(filter $(SIM_DIR)/%_routed.v,$(2)),mkdir -p $(SIM_DIR); \
	( flock 9; \
	if [ ! $(2) -nt $(1) ]; then \
	  env DB=$(1) NETLIST=$(2).part $(PNR) -no_init -exit tests/scan/write_netlist.tcl > $(2).log 2>&1 \
	    && mv $(2).part $(2) && echo "scan: wrote $(2) from $(1)" \
	    || { tail -n 5 $(2).log; echo "scan: writing $(2) failed"; exit 1; }; \
	fi ) 9> $(2).lock,true)

.PHONY: scan-lane scan-top scan-cases

# Shift through every chain of each level
scan-lane:
	@$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_NETLIST))
	$(SCAN_RUN) --level lane --lane-netlist $(SCAN_LANE_NETLIST) --lane-log $(SCAN_LANE_LOG) --build $(SIM_DIR)/scan_lane

scan-top:
	@$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_NETLIST))
	@$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_NETLIST))
	$(SCAN_RUN) --level top --top-netlist $(SCAN_TOP_NETLIST) --top-log $(SCAN_TOP_LOG) \
	  --lane-netlist $(SCAN_LANE_NETLIST) --lane-log $(SCAN_LANE_LOG) --build $(SIM_DIR)/scan_top --lock $(SIM_LOCK)

# Bad input: a lane netlist with one flop taken out of chain 3, which the trace and the shift must both reject
scan-cases:
	@$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_NETLIST))
	@mkdir -p $(SIM_DIR)/cases
	$(PYTHON) $(SIM_CASES)/break_link.py --netlist $(SCAN_LANE_NETLIST) --chain 3 --position 600 \
	  --out $(SIM_DIR)/cases/broken_link/dlf_lane.v
	@echo "scan-cases: broken_link.."
	@if $(SCAN_RUN) --level lane --lane-netlist $(SIM_DIR)/cases/broken_link/dlf_lane.v --lane-log $(SCAN_LANE_LOG) \
	    --build $(SIM_DIR)/cases/broken_link --seeds 1 > $(SIM_DIR)/cases/broken_link.log 2>&1; then \
	  tail -n 20 $(SIM_DIR)/cases/broken_link.log; echo "scan-cases: broken_link passed, but must fail"; exit 1; \
	fi
	@for pattern in 'scan: chain 3 FAILED: expected length' 'dlf_lane: chain 3: after .* the chain reaches flop .*, flop' \
	    'scan: lane FAILED'; do \
	  grep -q -E "$$pattern" $(SIM_DIR)/cases/broken_link.log \
	    || { tail -n 20 $(SIM_DIR)/cases/broken_link.log; echo "scan-cases: broken_link failed, but not with '$$pattern'"; exit 1; }; \
	done
	@grep -E 'FAILED|passes the pattern|chain reaches' $(SIM_DIR)/cases/broken_link.log
	@echo "scan-cases: broken_link failed as it must"

SIGNOFF_CHECKS += scan-lane scan-top scan-cases
