# Detailed routing stage

set corners {slow fast}
source [file dirname [info script]]/session.tcl

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/common/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill every row before routing, so that the router sees the decaps
# Decaps placed after routing can break spacing to the wires.
# The LVT cells sit on their own implant and take the LVT fillers.
filler_placement [concat $fill_masters [string map {_75t_R _75t_L} $fill_masters]]
global_connect
check_placement

# Route in detail
set violations $build_dir/route_drc.rpt
detailed_route -output_drc $violations -verbose 1
set file [open $violations]
set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
close $file
puts "route: $level detailed route left $count violations, listed in $violations"

# Save the stage
write_db $build_dir/route.odb
puts "route: written $build_dir/route.odb"
