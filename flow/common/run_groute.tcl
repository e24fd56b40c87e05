# Global routing stage

set corners {slow fast}
source [file dirname [info script]]/session.tcl

read_db $build_dir/cts.odb
source $flow_dir/common/wire_rc.tcl
# Estimate the wires before the constraints, since the port budgets take their reference pin from the clock
# arrivals at the time the constraints are read. Read without wires, the reference sat 20 to 60 ps off the
# mean that sign-off measures.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl
source_level_hook pre_route

# Route globally, and stop on overflow with the crowded places listed
set congestion $build_dir/congestion_route.rpt
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  puts "route: $level overflows, crowded places in $congestion"
  error $message
}
puts "route: $level routes without overflow"
report_wire_length -global_route -summary

# Repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement

# Report and save the stage
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "route: %s global route setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $level $setup_wns $setup_tns $hold_wns]
report_design_area
write_db $build_dir/groute.odb
puts "route: written $build_dir/groute.odb"
