# Static IR drop of each level

IR_DIR := build/ir
IR_FEEDS := $(IR_DIR)/bump_map.tcl
IR_LANE_POWER := $(IR_DIR)/dlf_lane/power.txt
IR_ACTIVITY ?= 0.2
IR_CASES := tests/cases/ir_checks
TYPICAL_LIBS = $(call cell_libs,TT) $(SRAM_LIB)
TOP_TYPICAL_LIBS = $(TYPICAL_LIBS) $(LANE_VIEWS)/dlf_lane_typical.lib

# Run the drop script on one level, leaving its log in the result folder
# $(1) level, $(2) database, $(3) parasitics or nothing, $(4) SDC, $(5) limit in %, $(6) feed points,
# $(7) result folder, $(8) Liberty files
ir_run = mkdir -p $(7) && echo "ir: $(1) on $(2) into $(7)" && \
	env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) IR_LEVEL=$(1) IR_DB=$(2) IR_SPEF="$(3)" IR_SDC=$(4) \
	  IR_LIMIT_PCT=$(5) IR_FEEDS=$(6) IR_OUT=$(7) IR_SUPPLY=0.7 IR_ACTIVITY=$(IR_ACTIVITY) IR_FEED_SIZE=0.2 \
	  IR_LANE_POWER=$(IR_LANE_POWER) LIB_FILES="$(8)" \
	  $(PNR) -no_init -exit scripts/ir_drop.tcl > $(7)/ir_drop.log 2>&1

ir_drop = @$(call ir_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8)); \
	status=$$?; grep '^ir:' $(7)/ir_drop.log; [ $$status = 0 ] || tail -n 3 $(7)/ir_drop.log; exit $$status

# Run the drop script on a bad input, which must fail on the drop and nothing else
ir_must_fail = @if $(call ir_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8)); then \
	  grep '^ir:' $(7)/ir_drop.log; echo "ir-bad: $(6) passed, but must fail"; exit 1; \
	fi; \
	grep '^ir:' $(7)/ir_drop.log; \
	if ! grep -q '^Error: .*ir: drop on' $(7)/ir_drop.log; then \
	  tail -n 3 $(7)/ir_drop.log; echo "ir-bad: $(6) failed, but not on the drop"; exit 1; \
	fi; \
	echo "ir-bad: $(6) failed on the drop, as it must"

$(IR_FEEDS): scripts/bump_map.py flow/pdn_top.tcl flow/floorplan_top.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/bump_map.py tcl > $@

.PHONY: ir-lane ir-top ir-top-placed ir-bad

# Lane from its M6 supply pins, within 1%
ir-lane: $(IR_FEEDS)
	$(call ir_drop,lane,$(LANE_DIR)/5_route.odb,$(LANE_DIR)/5_route.spef,constraints/dlf_lane_func.sdc,1.0,$(IR_FEEDS),$(IR_DIR)/dlf_lane,$(TYPICAL_LIBS))

# Top from its bumps to the lane pins and its own cells, within 2%
ir-top: ir-lane
	$(call ir_drop,top,$(TOP_FINAL_DB),$(TOP_FINAL_SPEF),constraints/dlf_top_func.sdc,2.0,$(IR_FEEDS),$(IR_DIR)/dlf_top,$(TOP_TYPICAL_LIBS))

# Placed top, with parasitics estimated from the placement, for early figures only
ir-top-placed: ir-lane
	$(call ir_drop,top,$(TOP_DIR)/3_place.odb,,constraints/dlf_top_func.sdc,2.0,$(IR_FEEDS),$(IR_DIR)/dlf_top_placed,$(TOP_TYPICAL_LIBS))

# Bad feeds: the lane fed from every fourth M7 strap of the top, and the top without its outer bump rows
# The top case runs on the routed top once it exists, and on the placed top until then.
IR_BAD_TOP = $(if $(wildcard $(TOP_FINAL_DB)),$(TOP_FINAL_DB),$(TOP_DIR)/3_place.odb)
IR_BAD_SPEF = $(if $(wildcard $(TOP_FINAL_DB)),$(TOP_FINAL_SPEF))

$(IR_DIR)/top_inner_rows.tcl: $(IR_FEEDS) $(IR_CASES)/inner_rows.py
	$(PYTHON) $(IR_CASES)/inner_rows.py < $< > $@

ir-bad: ir-lane $(IR_DIR)/top_inner_rows.tcl
	$(call ir_must_fail,lane,$(LANE_DIR)/5_route.odb,$(LANE_DIR)/5_route.spef,constraints/dlf_lane_func.sdc,1.0,$(IR_CASES)/lane_sparse_feed.tcl,$(IR_DIR)/bad_lane,$(TYPICAL_LIBS))
	$(call ir_must_fail,top,$(IR_BAD_TOP),$(IR_BAD_SPEF),constraints/dlf_top_func.sdc,2.0,$(IR_DIR)/top_inner_rows.tcl,$(IR_DIR)/bad_top,$(TOP_TYPICAL_LIBS))

SIGNOFF_CHECKS += ir-lane ir-top ir-bad
