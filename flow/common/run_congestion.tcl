# Routing congestion of a placed level

source [file dirname [info script]]/session.tcl

read_db $build_dir/placed.odb
source $flow_dir/common/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally and list the crowded places
set report $build_dir/congestion.rpt
file delete $report
global_route -allow_congestion -congestion_report_file $report
set crowded [expr {[file exists $report] && [file size $report] > 0}]
puts "congestion: $level [expr {$crowded ? "has crowded places, listed in $report" : "routes clean"}]"
report_wire_length -global_route -summary
