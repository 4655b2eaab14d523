# Commands of the flow's tools. The Makefile and the stage scripts name only these variables.
THREADS ?= 8

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES[,EXTRA WORDS])
synthesize = gatesyn tools/synth.tcl -threads $(THREADS) -top $(1) -out $(2) -sdc $(3) $(5) $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; false; }
SYNTH_VERSION = gatesyn --version

# PLACE AND ROUTE
# $(call place_and_route,SCRIPT,LOG): an OpenROAD Tcl stage script.
place_and_route = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); false; }
PNR_VERSION = laypnr -version

# EQUIVALENCE
# $(call prove,TOP,NETLIST,STAGES_DIR,OUT_DIR,SOURCES)
prove = THREADS=$(THREADS) tools/prove.sh $(1) $(2) $(3) $(4) $(5) > $(4).log 2>&1 || { tail -20 $(4).log; false; }
EQUIV_VERSION = eqcheck --version

# ECO REPAIR
# Options of the router's repair for a stage that may move no start cell and must leave the
# clock tree as it is: no cell moves, no placing again.
ECO_REPAIR_OPTIONS = -skip_cell_moves -skip_placing_again
