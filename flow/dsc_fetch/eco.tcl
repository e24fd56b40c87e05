# Changes on the routed database

# Mend slew on the routed wires
# Hold repair put a weak hold buffer on a net into four staging-bank inputs, and its slew breaks the library's
# limit at the slow corner once the routed wire is extracted. One repair round resizes or buffers such drivers.
eco_round {
  repair_design
}
