# Tool commands of the flow, included by the Makefile

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
export FLOW_THREADS = $(THREADS)

# synthesis: gatesyn, driven by its own Tcl script
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# placement and routing: laypnr, which takes OpenROAD's commands
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
# The router's hold repair also pads ends that already meet the margin. At
# the tile's global routes that took 7,416 delay cells for 245 ends within
# 6 ps of it (run T31); with padding only where the margin is missed, 317.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# equivalence: eqcheck against gatesyn's reference of the RTL
EQUIV = tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# simulation: poppy
SIM = poppy sim

# layout stream: KLayout in batch mode
STREAM = klayout -zz

# pictures: OpenROAD without a display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
# with its selection commands, which need the GUI's own session
PICTURE_SELECT = $(PICTURE) -gui

# pictures for the documents: ImageMagick
SHRINK = convert
