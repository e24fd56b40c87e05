# Timing of the routed level in one mode, from its extracted parasitics

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
source [file dirname [info script]]/session.tcl
source $flow_dir/common/reports.tcl

read_db $build_dir/final.odb

# Read the extracted wires ahead of the constraints, as sign-off does, since the port budgets take their
# reference pin from the clock arrivals when the constraints are read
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

# Report each corner of the mode
set mode $::env(SIGNOFF_MODE)
set report $::env(REPORT)
set file [open $report w]
foreach scene [lmap s [sta::scenes] {$s name}] name $corners {
  set setup_wns [sta::worst_slack -max -scene $scene]
  set setup_tns [sta::total_negative_slack -max -scene $scene]
  set hold_wns [sta::worst_slack -min -scene $scene]
  set line [format "final: %s %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" \
    $level $mode $name $setup_wns $setup_tns $hold_wns]
  puts $line
  puts $file $line
}

# Report the worst slack from the inputs and to the outputs, for comparison with sign-off's port figures
proc port_slack {direction side scene} {
  if {$direction eq "from"} {
    set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -scene $scene -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to [all_outputs] -path_delay $side -scene $scene -group_path_count 1 -sort_by_slack]
  }
  set slacks [lmap path $paths {get_property $path slack}]
  if {![llength $slacks]} {
    return "none"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}
foreach scene [lmap s [sta::scenes] {$s name}] name $corners {
  set line [format "final: %s %s %s ports setup from inputs %s ps, to outputs %s ps, hold from inputs %s ps, to outputs %s ps" \
    $level $mode $name [port_slack from max $scene] [port_slack to max $scene] [port_slack from min $scene] [port_slack to min $scene]]
  puts $line
  puts $file $line
}

# Report the worst setup slack into and out of each SRAM
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set into {}
  set out {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20 || [sta::is_clock $pin]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into $slack
    } else {
      lappend out $slack
    }
  }
  set line [format "final: %s %s SRAM %s setup slack into %.1f ps, out of %.1f ps" $level $mode [$inst getName] \
    [tcl::mathfunc::min {*}$into] [tcl::mathfunc::min {*}$out]]
  puts $line
  puts $file $line
}
close $file

# Keep the paths and the clock tree beside the summary
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $report.paths
report_checks -path_delay min -group_path_count 10 >> $report.paths
report_clock_tree_figures $report.clock
