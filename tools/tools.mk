# ----------------------------------------------------------------------
# tools.mk    Tool choice for synthesis and layout
# ----------------------------------------------------------------------

ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Place and route
export OPENROAD_EXE := $(shell command -v laypnr)

# Hooks that hold the router's own commands
export TOOL_HOOKS := $(abspath $(TOOLS_DIR)/hooks)

# Clock tree limits in the router's own options. Each level sets
# CTS_MAX_SKEW and CTS_MAX_SINK_SLEW in ps.
CTS_LIMIT_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SINK_SLEW)

# Synthesis of one level:
#   $(SYNTHESIZE) TOP SDC OUT_DIR [-lib MACRO.lib] [-blackbox MODULE] RTL_FILES..
# writes OUT_DIR/TOP.v, the reference TOP.ref.v and the stages for the
# equivalence check.
SYNTHESIZE := gatesyn $(TOOLS_DIR)/synth.tcl

# Equivalence check of a netlist against the reference of its synthesis
EQUIVALENCE := eqcheck --config

# Simulation
SIMULATE := poppy sim

# Equivalence of a level's database netlist with its RTL:
#   $(EQUIVALENCE_OF) LEVEL DATABASE CLOCK..
EQUIVALENCE_OF := $(TOOLS_DIR)/equivalence.sh

# The tools of this layer and the open ones the build calls, each on PATH
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy openroad verilator signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

endif
