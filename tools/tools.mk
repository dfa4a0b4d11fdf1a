# Tools of the flow and their options

THREADS ?= 4

# Synthesis reads TOP, RTL_FILES, SDC, OUT_DIR, BLACKBOX and THREADS from the environment
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Placement and routing take OpenROAD scripts
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# Simulation
SIM := poppy

# Equivalence of a placed netlist against the RTL
EQUIV := eqcheck
EQUIV_RUN = tools/equiv.sh

# Own commands of the placement tool, sourced by the stages after placement
PNR_HOOKS := tools/hooks

# Own commands of the placement tool for a change of a routed level, kept apart so that the
# stages of the flow do not depend on them
ECO_HOOKS := tools/eco_hooks

# Versions of the tools, rewritten only when one changes, so that a new version redoes its stages
TOOL_VERSIONS := $(BUILD)/flow/tool_versions.txt
$(TOOL_VERSIONS): FORCE
	@mkdir -p $(dir $@)
	@{ $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version; } > $@.new 2>&1
	@cmp -s $@.new $@ || cp $@.new $@
	@rm -f $@.new
