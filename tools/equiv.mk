# Equivalence of the last netlists with the RTL

# Run in the real build folder, since eqcheck refuses a path through a symbolic link
EQUIV_DIR := $(or $(realpath build),$(CURDIR)/build)/equiv
EQUIV_LANE := $(EQUIV_DIR)/dlf_lane
EQUIV_TOP := $(EQUIV_DIR)/dlf_top

SIGNOFF_CHECKS += equiv-lane equiv-top
.PHONY: equiv-lane equiv-top equiv-bad-lane equiv-bad-top

# Stamp the inputs of each proof
# The stamps hold the proofs to the flow's results as they stand, so that a proof never starts a layout run.
EQUIV_LANE_DB := $(LANE_DIR)/5_route.odb
EQUIV_TOP_DB := $(firstword $(wildcard $(TOP_FINAL_DB)) $(TOP_DIR)/3_place.odb)

$(EQUIV_LANE)/synth.stamp: FORCE
	@$(STAMP) $@ $(LANE_RTL) constraints/dlf_lane_func_aged.sdc $(SYNTH_INPUTS) tools/equiv_synth.tcl \
	  --setting "$(SYNTH_SETTINGS)" --setting "$(LANE_RESETS)"

$(EQUIV_TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) constraints/dlf_top_func_aged.sdc $(LANE_VIEW) $(SYNTH_INPUTS) tools/equiv_synth.tcl \
	  --setting "$(SYNTH_SETTINGS)" --setting "$(TOP_RESETS)"

$(EQUIV_LANE)/layout.stamp: FORCE
	@$(STAMP) $@ $(EQUIV_LANE_DB)

$(EQUIV_TOP)/layout.stamp: FORCE
	@$(STAMP) $@ $(EQUIV_TOP_DB)

# Synthesize each level again, with its stages
# The stages guide the proof. This run repeats the flow's synthesis with the same script and inputs, so its
# netlist should match the flow's byte for byte. Where it does not, the stages guide the proof less well.
$(EQUIV_LANE)/synth/dlf_lane.v $(EQUIV_TOP)/synth/dlf_top.v: private SYNTH_SCRIPT := tools/equiv_synth.tcl

$(EQUIV_LANE)/synth/dlf_lane.v: $(EQUIV_LANE)/synth.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "equiv: synthesizing dlf_lane with stages in $(@D).."
	$(call synthesize,dlf_lane,$(LANE_RTL),constraints/dlf_lane_func_aged.sdc,$(@D),$(MACRO_LIBS),,$(LANE_RESETS)) > /dev/null
	@cmp -s $@ $(LANE_NETLIST) && echo "equiv: dlf_lane netlist matches the flow's" \
	  || echo "equiv: dlf_lane netlist differs from the flow's $(LANE_NETLIST), or that is missing"

$(EQUIV_TOP)/synth/dlf_top.v: $(EQUIV_TOP)/synth.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "equiv: synthesizing dlf_top with stages in $(@D).."
	$(call synthesize,dlf_top,$(TOP_RTL),constraints/dlf_top_func_aged.sdc,$(@D),$(LANE_VIEW),dlf_lane,$(TOP_RESETS)) > /dev/null
	@cmp -s $@ $(TOP_NETLIST) && echo "equiv: dlf_top netlist matches the flow's" \
	  || echo "equiv: dlf_top netlist differs from the flow's $(TOP_NETLIST), or that is missing"

# Write the RTL as the reference, without the scan outputs
$(EQUIV_LANE)/ref/dlf_lane.v: $(LANE_RTL) tools/equiv.mk
	@mkdir -p $(@D)
	$(GATESYN) ref --top dlf_lane $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(LANE_RTL) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

$(EQUIV_TOP)/ref/dlf_top.v: $(TOP_RTL) tools/equiv.mk
	@mkdir -p $(@D)
	$(GATESYN) ref --top dlf_top $(addprefix --lib ,$(SLOW_LIBS)) --blackbox dlf_lane --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(TOP_RTL) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

# Write the last layout's netlist without fill, taps and scan outputs
$(EQUIV_LANE)/net/dlf_lane.v: $(EQUIV_LANE)/layout.stamp tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	EQUIV_DB=$(EQUIV_LANE_DB) EQUIV_NETLIST=$@ $(PNR) -no_init -exit tools/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { cat $(@D)/netlist.log; exit 1; }

$(EQUIV_TOP)/net/dlf_top.v: $(EQUIV_TOP)/layout.stamp tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	EQUIV_DB=$(EQUIV_TOP_DB) EQUIV_NETLIST=$@ $(PNR) -no_init -exit tools/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { cat $(@D)/netlist.log; exit 1; }

# Prove one level in its folder, and keep the exit code in run.status
# $(1) folder, $(2) top
equiv_comma := ,
EQUIV_LIBERTY := $(subst ' ','$(equiv_comma) ',$(foreach lib,$(SLOW_LIBS),'$(lib)'))
EQUIV_CLOCKS := 'core_clk'
EQUIV_WALL ?= 600

define equiv_run
	@sed -e 's|@TOP@|$(2)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/equiv_job.yaml > $(1)/job.yaml
	@echo "equiv: proving $(2) in $(1).."
	cd $(1) && { /usr/bin/time -o time.txt -f '%e s, peak memory %M kB' eqcheck --config job.yaml > run.log 2>&1; \
	  echo $$? > run.status; }
	@grep -h -m1 'Verdict' $(1)/run.log || tail -n 5 $(1)/run.log
	@echo "equiv: $(2) proof exit $$(cat $(1)/run.status), $$(tail -n 1 $(1)/time.txt)"
endef

# Prove the lane and the top
$(EQUIV_LANE)/proved: $(EQUIV_LANE)/synth/dlf_lane.v $(EQUIV_LANE)/ref/dlf_lane.v $(EQUIV_LANE)/net/dlf_lane.v \
		tools/equiv_job.yaml
	$(call equiv_run,$(EQUIV_LANE),dlf_lane)
	@test "$$(cat $(EQUIV_LANE)/run.status)" = 0 || { echo "equiv: dlf_lane FAILED, see $(EQUIV_LANE)/run.log"; exit 1; }
	@grep -h -m1 'Verdict' $(EQUIV_LANE)/run.log > $@

$(EQUIV_TOP)/proved: $(EQUIV_TOP)/synth/dlf_top.v $(EQUIV_TOP)/ref/dlf_top.v $(EQUIV_TOP)/net/dlf_top.v \
		tools/equiv_job.yaml
	$(call equiv_run,$(EQUIV_TOP),dlf_top)
	@test "$$(cat $(EQUIV_TOP)/run.status)" = 0 || { echo "equiv: dlf_top FAILED, see $(EQUIV_TOP)/run.log"; exit 1; }
	@grep -h -m1 'Verdict' $(EQUIV_TOP)/run.log > $@

equiv-lane: $(EQUIV_LANE)/proved
equiv-top: $(EQUIV_TOP)/proved

# Invert one gate of a level's netlist, and expect the proof to find the difference
# $(1) level folder, $(2) top
define equiv_bad
	@rm -rf $(1)_bad && mkdir -p $(1)_bad/net
	cp -rl $(1)/synth $(1)/ref $(1)_bad/
	sed -f tests/cases/equiv/one_gate.sed $(1)/net/$(2).v > $(1)_bad/net/$(2).v
	@diff $(1)/net/$(2).v $(1)_bad/net/$(2).v > $(1)_bad/change.diff; \
	  test $$? = 1 || { echo "equiv: no gate of $(2) was changed"; exit 1; }
	@sed -n 's/^> */equiv: changed to /p' $(1)_bad/change.diff
	$(call equiv_run,$(1)_bad,$(2))
	@test "$$(cat $(1)_bad/run.status)" = 1 || { echo "equiv: the changed gate of $(2) was not found"; exit 1; }
	@echo "equiv: the proof of $(2) found the changed gate, as expected"
endef

equiv-bad-lane: $(EQUIV_LANE)/synth/dlf_lane.v $(EQUIV_LANE)/ref/dlf_lane.v $(EQUIV_LANE)/net/dlf_lane.v \
		tests/cases/equiv/one_gate.sed tools/equiv_job.yaml
	$(call equiv_bad,$(EQUIV_LANE),dlf_lane)

equiv-bad-top: $(EQUIV_TOP)/synth/dlf_top.v $(EQUIV_TOP)/ref/dlf_top.v $(EQUIV_TOP)/net/dlf_top.v \
		tests/cases/equiv/one_gate.sed tools/equiv_job.yaml
	$(call equiv_bad,$(EQUIV_TOP),dlf_top)
