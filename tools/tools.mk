# Tool commands for the flow

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# Runs pinned to a fixed thread count
THREADS ?= 4

# Synthesis of one level by its script
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Cell and flop counts from the synthesis reports
SYNTH_COUNTS = bash tools/synth_counts.sh

# A layout session running one script, with the timer settings that its sessions source
PNR_TIMER_HOOK = $(CURDIR)/tools/timer.tcl
PNR_SESSION_FILES = tools/timer.tcl
PNR_RUN = env TIMER_HOOK=$(PNR_TIMER_HOOK) $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence of a placed netlist against the RTL: level, build folder, netlist, sources
EQUIVALENCE_SCRIPT = tools/equivalence.sh
EQUIVALENCE = bash $(EQUIVALENCE_SCRIPT)

# Options of the layout tool's own for the clock tree stage
PNR_CLOCK_TREE_HOOK = tools/clock_tree.tcl
