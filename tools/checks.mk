# Tool commands for the project's own checks

# Four-state simulation of one top from a file list: $(call SIM_CHECK,TOP,LIST)
SIM_CHECK = $(SIM) sim --top $(1) --seed 1 -f $(2)

# The same for a gate netlist, with the cells' timing left out
SIM_NETLIST_CHECK = $(SIM) sim --top $(1) --seed 1 -nospecify -f $(2)

# A bench run that dumps every signal and array: $(call SIM_DUMP,TOP,LIST,VCD,PLUSARGS)
# The bench sets no time unit. Give it ns with ps precision, or its half periods round to whole units.
SIM_DUMP = $(SIM) sim --top $(1) --seed 1 --threads $(THREADS) --timescale 1ns/1ps +vcd_arrays -vcd $(3) -f $(2) $(4)

# The testbench on netlists: its own time unit, since the bench sets none, and at most THREADS threads,
# since the simulator otherwise takes every core for its run and its build
SIM_NETLIST_BENCH = $(SIM) sim --top $(1) --seed 1 -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) -f $(2)

# A gate netlist with back-annotated delays and the cells' timing checks: $(call SIM_NETLIST_SDF,TOP,LIST,SCOPES,TRIPLET,CHECKS)
# SCOPES lists an instance path and its SDF file on each line. TRIPLET is min or max. CHECKS receives every
# violation, which the cells' checks only report, so that a run goes on past its first one.
# Each partition and SRAM model is timed by its own contents, never as a macro at its pins, and the checks
# take the libraries' negative limits as they are.
SIM_NETLIST_SDF = python3 tools/sim_annotated.py --scopes $(3) --checks $(5) -- \
  $(SIM) sim --top $(1) --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
  -sdf_mtm $(4) -sdf_macro none -sdf_port_wires +neg_tchk -tchk_report $(5).raw -f $(2)
