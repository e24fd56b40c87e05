# Routing congestion of a placed level

source [file dirname [info script]]/session.tcl

read_db $build_dir/placed.odb
source $flow_dir/common/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route a copy globally and list the crowded places, worst first
set report $build_dir/congestion.rpt
file delete $report
set clean [check_routability -allow_congestion -report_file $report]
puts "congestion: $level [expr {$clean ? "routes clean" : "has crowded places, listed in $report"}]"

# Route for real, for the layer use
global_route -allow_congestion
report_wire_length -global_route -summary
