# ECO stage on the routed level

set corners {slow fast}
source [file dirname [info script]]/session.tcl

read_db $build_dir/route.odb
source $flow_dir/common/wire_rc.tcl
source $flow_dir/common/eco_round.tcl

# Save the routed level as it stands, then extract its wires
# Extraction drops the router's patches, so each write comes before it. The wires are read ahead of the
# constraints, whose port budgets take their reference pin from the clock arrivals when they are read.
write_db $build_dir/eco.odb
time_extracted

# Time it on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl
puts [format "eco: %s routed setup wns %.1f ps, hold wns %.1f ps" $level [sta::worst_slack -max] [sta::worst_slack -min]]

# Run the level's rounds
source $flow_dir/$level/eco.tcl
puts [format "eco: %s after the rounds setup wns %.1f ps, hold wns %.1f ps" $level [sta::worst_slack -max] [sta::worst_slack -min]]
puts "eco: written $build_dir/eco.odb"
