# Tool commands

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Layout
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit
LAYOUT_ROUTE_HOOK := $(CURDIR)/tools/route_hook.tcl

# Gate-level simulation
SIM_TOOL := poppy
SIM_RUN = tools/sim.sh

# Equivalence
EQUIV_TOOL := eqcheck
EQUIV_RUN = tools/equiv.sh

# RTL lint
LINT_RUN = tools/lint.sh

# Log checks
LOG_CHECK = tools/check_log.sh

# Versions, for the stamps
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# Synthesis summary lines
SYNTH_SCRIPT_FILES := tools/synth.tcl
SYNTH_SUMMARY = tools/synth_summary.sh

# Tools that the build needs on the path
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "check-tools: $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) found"
