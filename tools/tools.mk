# ==========================================================================
# tools.mk : tool names and tool options for the build
# ==========================================================================

# Tools
SYNTH        := gatesyn
PNR          := laypnr
VIEWER       := openroad
TCLSH        := tclsh
PYTHON       := python3

# Synthesis
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
# The stage scripts reach the router's own commands through the procedures
# of PNR_HOOKS.
PNR_HOOKS    := tools/pnr_hooks.tcl
PNR_RUN       = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_splash -threads $(THREADS)

# Pictures
# The viewer reads only DEF from the router, and draws without a display.
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash -threads $(THREADS)

# Stream edits, with the layout module of Python
GDS_EDIT_RUN  = $(PYTHON)

# Tool settings that count toward the stage stamps
TOOL_SETTINGS = $(SYNTH) $(SYNTH_EFFORT) $(PNR)
