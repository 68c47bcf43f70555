# Tool commands of the flow. The Makefile speaks only of the variables below.

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# synthesis: the script reads its settings from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# place and route: one Tcl script a session
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_RUN_WITH = $(PNR) -exit -no_splash -threads

# equivalence of a layout's netlist with the RTL
EQUIV_RUN = tools/equiv.sh

# Options of the router's own that the layout scripts take from these lists.
# The tree builder spends skew on timing unless it is bounded. Its bound
# counts a reserve for routing of about 15 ps beside the 30 ps of the tree.
CTS_TOOL_ARGS = -max_skew 45
REPAIR_TOOL_ARGS =

# The router's own mending of markers and repair on extracted wires, for
# the top's ECO stage
export ROUTE_MEND_TCL = tools/route_mend.tcl

# simulation of a gate netlist from a file list, in four states without cell delays
GATE_SIM_RUN = $(SIM) sim --threads $(THREADS) -nospecify --seed 1 -f

# simulation of a file list with the named top, four-state, cell timing off
SIM_RUN = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps -nospecify -f $(1) --top $(2)

# the same with macros, given as NAME=VALUE words
SIM_RUN_DEFINES = $(call SIM_RUN,$(1),$(2)) $(addprefix -D,$(3))
