# Tool commands for the project's own checks

# Four-state simulation of one top from a file list: $(call SIM_CHECK,TOP,LIST)
SIM_CHECK = $(SIM) sim --top $(1) --seed 1 -f $(2)

# The same for a gate netlist, with the cells' timing left out
SIM_NETLIST_CHECK = $(SIM) sim --top $(1) --seed 1 -nospecify -f $(2)
