# Changes on the routed database

# Mend slew on the routed wires
# Hold repair put a weak hold buffer on a net into four staging-bank inputs, and its slew breaks the library's
# limit at the slow corner once the routed wire is extracted. One repair round resizes or buffers such drivers.
eco_round {
  repair_design
}

# Repair hold on the extracted wires
# Routing eats into the margin that repair left at global route, and timing across the levels needs it whole.
if {[sta::worst_slack -min] < $hold_margin} {
  eco_round {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
  }
}
