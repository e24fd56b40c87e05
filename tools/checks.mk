# Tool commands for the project's own checks

# Four-state simulation of one top from a file list: $(call SIM_CHECK,TOP,LIST)
SIM_CHECK = $(SIM) sim --top $(1) --seed 1 -f $(2)

# The same for a gate netlist, with the cells' timing left out
SIM_NETLIST_CHECK = $(SIM) sim --top $(1) --seed 1 -nospecify -f $(2)

# A bench run that dumps every signal and array: $(call SIM_DUMP,TOP,LIST,VCD,PLUSARGS)
# The bench sets no time unit. Give it ns with ps precision, or its half periods round to whole units.
SIM_DUMP = $(SIM) sim --top $(1) --seed 1 --threads $(THREADS) --timescale 1ns/1ps +vcd_arrays -vcd $(3) -f $(2) $(4)

# The locked testbench on netlists: its own time unit, since the bench sets none, and at most THREADS threads,
# since the simulator otherwise takes every core for its run and its build
SIM_NETLIST_BENCH = $(SIM) sim --top $(1) --seed 1 -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) -f $(2)
