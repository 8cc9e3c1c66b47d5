# TOOLS
GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
POPPY    ?= poppy
EQCHECK  ?= eqcheck

TOOLS_DIR ?= tools
TOOL_THREADS ?= 8

# SYNTHESIS
SYNTH_TOOL_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = $(GATESYN) $(SYNTH_TOOL_SCRIPT)
SYNTH_VERSION = $(shell $(GATESYN) --version 2>&1 | head -1)

# LAYOUT
# Every layout stage is a plain OpenROAD script. The router's own settings
# stand in the hook file, which setup.tcl sources.
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit
PNR_HOOKS := $(TOOLS_DIR)/pnr_hooks.tcl
PNR_VERSION = $(shell $(LAYPNR) -version 2>&1 | head -1)
# The router stamps the first line of every file it writes with its name
# and build. Committed views drop that line for a header of their own.
PNR_STAMP_STRIP = sed -e '1{/^\(\#\|\/\*\) generated-by: /d}'

# PICTURES
# The router draws no pictures, so OpenROAD renders the DEF off screen.
PICTURE_RUN = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads 1 -exit
PICTURE_VERSION = $(shell $(OPENROAD) -version 2>&1 | head -1)

# GDS MERGE
# KLayout's Python module streams the final DEF out with the cells' GDS.
GDS_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
GDS_MERGE_RUN = $(GDS_PYTHON)
GDS_MERGE_VERSION = $(shell $(GDS_PYTHON) -c 'import klayout.db as db; print("klayout", db.__version__)' 2>&1 | head -1)

# SIMULATION AND EQUIVALENCE
SIM_RUN = $(POPPY) sim
EQUIV_RUN = $(EQCHECK) --config
