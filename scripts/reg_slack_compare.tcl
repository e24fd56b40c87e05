# Register-to-register slack of a routed level

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
source [file dirname [file normalize [info script]]]/../flow/common/session.tcl

read_db $build_dir/final.odb

# Read the extracted wires ahead of the constraints, as the final timing does
if {[llength $corners] > 1} {
  foreach scene $corners {
    read_parasitics $build_dir/final.spef -corner $scene
  }
} else {
  read_parasitics $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Collect the registers, macro views among them
set mode $::env(SIGNOFF_MODE)
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
puts "reg slack: $level $mode, [llength $clock_pins] register clock pins, [llength $data_pins] register data pins"
if {![llength $clock_pins] || ![llength $data_pins]} {
  error "reg slack: no registers in $level"
}
set per_ps [sta::time_sta_ui 1e-12]

# Find the worst path of each check in each corner
set file [open $::env(REPORT) w]
puts $file [join {level mode corner check slack_ps startpoint endpoint} \t]
foreach scene [lmap s [sta::scenes] {$s name}] name $corners {
  foreach {side check} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -from $clock_pins -to $data_pins -path_delay $side -scene $scene \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      if {[$end check_role] ne $check} {
        error "reg slack: $level $mode $name $check path ends in a [$end check_role] check"
      }
      set slack [expr {[get_property $end slack] / $per_ps}]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    if {![llength $worst]} {
      puts "reg slack: $level $mode $name $check has no path"
      puts $file [join [list $level $mode $name $check none - -] \t]
      continue
    }
    lassign $worst slack start end
    puts [format "reg slack: %s %s %s %s %.1f ps, %s to %s" $level $mode $name $check $slack $start $end]
    puts $file [join [list $level $mode $name $check [format %.3f $slack] $start $end] \t]
  }
}
close $file

# Keep the worst paths beside the figures
file delete $::env(REPORT).paths
foreach scene [lmap s [sta::scenes] {$s name}] {
  foreach side {max min} {
    report_checks -from $clock_pins -to $data_pins -path_delay $side -scene $scene -fields {slew capacitance fanout} \
      -digits 2 >> $::env(REPORT).paths
  }
}
