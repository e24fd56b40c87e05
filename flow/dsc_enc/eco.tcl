# Changes on the routed database

# Repair hold on the extracted wires
# Routing eats into the margin that repair left at global route, and timing across the levels needs it whole.
if {[sta::worst_slack -min] < $hold_margin} {
  eco_round {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
  }
}
