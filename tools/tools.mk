# Tool commands

GATESYN ?= gatesyn

# Place and route; every layout stage must use the same tool, since their checkpoints differ
PNR := laypnr
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VTS ?= LVT RVT SLVT
SYNTH_EFFORT ?= high

# Settings that change a netlist, for the stage stamps
SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_SETTINGS := $(shell $(GATESYN) --version 2>/dev/null) vts=$(SYNTH_VTS) effort=$(SYNTH_EFFORT)

# synthesize: top, RTL files, SDC, output folder, macro Liberty files, black boxes, reset inputs
synthesize = $(GATESYN) $(SYNTH_SCRIPT) top $(1) files "$(2)" sdc $(3) out $(4) threads $(THREADS) \
	vts "$(SYNTH_VTS)" effort $(SYNTH_EFFORT) macro_libs "$(5)" boxes "$(6)" resets "$(7)" 2>&1 | tee $(4)/synth.log

# Versions of the tools
tool-versions:
	@$(GATESYN) --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions
