# Constraint check of a placed level in one mode

source [file dirname [info script]]/session.tcl

read_db $build_dir/placed.odb
source $flow_dir/common/wire_rc.tcl

# Note each query of the constraints that finds nothing, unless it was asked to be quiet
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}

set mode $::env(SIGNOFF_MODE)
set failures 0
if {[llength $unmatched]} {
  puts "check: $level $mode constraints FAIL [llength $unmatched] queries find nothing: [join [lrange $unmatched 0 4] {; }]"
  incr failures
} else {
  puts "check: $level $mode constraints PASS every query finds its objects"
}

# Every endpoint timed
if {[check_setup -verbose -unconstrained_endpoints]} {
  puts "check: $level $mode endpoints PASS every endpoint constrained"
} else {
  puts "check: $level $mode endpoints FAIL unconstrained endpoints, listed above"
  incr failures
}
exit [expr {$failures ? 1 : 0}]
