ifndef TOOLS_MK
TOOLS_MK := 1

# SYNTHESIS
# gatesyn runs the synthesis script with the output folder as its argument.
SYNTHESIS ?= gatesyn
synthesize = $(SYNTHESIS) tools/synth.tcl $(1)

# LAYOUT
# laypnr runs the OpenROAD scripts of flow/ and exits non-zero on the first Tcl error.
LAYOUT ?= laypnr
run_layout = $(LAYOUT) -exit $(1)

# TIMING MODELS
# Sourced by the layout tool before it writes a timing model, so that it times the block as sign-off does.
LAYOUT_TIMING_SETUP ?= tools/layout_timing.tcl

# SIMULATION AND EQUIVALENCE
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# VERSIONS
# Each tool's own report of its version, which keys the records of the checks that it runs.
SYNTHESIS_VERSION = $(SYNTHESIS) --version
LAYOUT_VERSION = $(LAYOUT) -version
SIMULATOR_VERSION = $(SIMULATOR) --version
EQUIVALENCE_VERSION = $(EQUIVALENCE) --version

endif
