# ============================================================================
# tools.mk  Tool commands for synthesis, layout and equivalence
# ============================================================================

TOOL_THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EXE    := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# The script reads its inputs from the environment.
SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_EXE) $(SYNTH_SCRIPT)

SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

PNR_EXE := /usr/local/bin/laypnr

# The tree builder spends skew on timing unless a bound is given (ps). The
# bound includes its own reserve for routing.
CTS_TOOL_OPTIONS := -max_skew 40

# The flow's stages run in the layout tool. Its own Tcl shell runs the
# project's check and export scripts.
LAYOUT_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
                   CTS_TOOL_OPTIONS="$(CTS_TOOL_OPTIONS)"
LAYOUT_SCRIPT    = $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit

# Messages of the timer for a query or exception that matches nothing
LAYOUT_UNMATCHED_MESSAGES := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0473

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_EXE := eqcheck
REF_EXE   := gatesyn ref

EQUIV_JOB_TEMPLATE := tools/equivalence.yaml.in
EQUIV_TOOL_FILES   := $(EQUIV_JOB_TEMPLATE) tools/tools.mk

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_EXE := poppy

# Compiles and runs a bench in four states; callers add -f LIST --top TOP.
SIM_RUN = $(SIM_EXE) sim --threads $(TOOL_THREADS)

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

# These come with the machine image and no package provides them.
TOOL_COMMANDS := $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE)

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null 2>&1 || { echo "not installed: $$tool" >&2; exit 1; }; \
	done
