# Stage reports

# Give the early and late rising arrival at each register clock pin in one scene, SRAMs and flops apart
proc clock_sink_arrivals {scene} {
  set arrivals [dict create flop {} sram {}]
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set kind [expr {[$master isBlock] ? "sram" : "flop"}]
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict lappend arrivals $kind [list [get_full_name $pin] $early $late]
    }
  }
  return $arrivals
}

proc arrival_range {sinks} {
  set early [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set late [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
  return [list $early $late]
}

# Write insertion, skew and clock pin slew of each scene, and print one line a scene
proc report_clock_tree_figures {file_name} {
  set file [open $file_name w]
  foreach scene [lmap s [sta::scenes] {$s name}] name $::corners {
    set arrivals [clock_sink_arrivals $scene]
    set line "clock: $::level $name"
    foreach kind {flop sram} {
      set sinks [dict get $arrivals $kind]
      if {[llength $sinks] == 0} {
        continue
      }
      lassign [arrival_range $sinks] early late
      append line [format ", %d %s pins %.1f to %.1f ps" [llength $sinks] $kind $early $late]
    }
    lassign [arrival_range [concat {*}[dict values $arrivals]]] early late
    append line [format ", spread %.1f ps" [expr {$late - $early}]]
    puts $line
    puts $file $line
    with_output_to_variable skew { report_clock_skew -scenes $scene -digits 1 }
    puts $file $skew
  }
  set worst_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set line [format "clock: %s worst clock pin slew %.1f ps" $::level $worst_slew]
  puts $line
  puts $file $line
  close $file
}
