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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Give the clock gates ahead of a clock pin, root first
# The walk goes up through single-input tree cells and the gates' CLK pins, and stops at a port or any other cell.
proc gates_ahead {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set gates [linsert $gates 0 $inst]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  return $gates
}

# Tree delay of a partition from its view at the slew on its clock pin, min or max
proc clock_tree_table {text kind slew} {
  if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"\\)" $text -> template values]} {
    error "clock: no $kind clock tree delay in the view"
  }
  set template_text [string range $text [string first "lu_table_template($template)" $text] end]
  regexp {index_1\("([^"]*)"\)} $template_text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} {
      set s0 [lindex $slews [expr {$i - 1}]]
      set v0 [lindex $values [expr {$i - 1}]]
      set share [expr {max(0.0, ($slew - $s0) / ([lindex $slews $i] - $s0))}]
      return [expr {$v0 + $share * ([lindex $values $i] - $v0)}]
    }
  }
  return [lindex $values 0]
}

proc view_tree_delay {master_name kind slew} {
  set view [lsearch -inline [dict get $::block_libs slow] */${master_name}_slow.lib]
  set file [open $view]
  set text [read $file]
  close $file
  return [clock_tree_table $text $kind $slew]
}

# Collect every register, SRAM and partition clock pin with its late arrival per clock at SS and its gates
# A partition's pin counts with the latest flop of its view, so that its entry is the insertion inside it too.
proc clock_pin_table {} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inside 0.0
    if {[$master isBlock] && [$master getName] ni $::sram_masters} {
      set inside [view_tree_delay [$master getName] max [get_property $pin slew_max]]
    }
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
      lappend rows [list [get_full_name $pin] $clock [expr {$late + $inside}] $inst [gates_ahead $iterm]]
    }
  }
  return $rows
}

# Report each clock gate: place, arrivals at its pins and the pins behind it
# A partition gate is one that the root reaches through no other gate and that more than half of the pins sit
# behind. Every other gate counts as a register gate.
proc report_clock_gates {rows file} {
  set behind [dict create]
  set all 0
  foreach row $rows {
    lassign $row pin_name clock late inst gates
    incr all
    foreach gate $gates {
      dict lappend behind [$gate getName] [list $late $inst]
    }
  }
  set partition_gates {}
  set dbu [ord::microns_to_dbu 1.0]
  foreach gate_name [lsort [dict keys $behind]] {
    set gate [[ord::get_db_block] findInst $gate_name]
    set pins [dict get $behind $gate_name]
    set latest [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 0}]]
    set earliest [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 0}]]
    set kind register
    if {[llength [gates_ahead [$gate findITerm CLK]]] == 0 && 2 * [llength $pins] > $all} {
      set kind partition
      lappend partition_gates $gate
    }
    set xs [lmap entry $pins {lindex [inst_centre [lindex $entry 1]] 0}]
    set ys [lmap entry $pins {lindex [inst_centre [lindex $entry 1]] 1}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    lassign [inst_centre $gate] gate_x gate_y
    set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    set line [format "clock: %s gate %s (%s) at %.1f %.1f um, CLK %.1f ps, GCLK %.1f ps, %d pins behind it %.1f to %.1f ps in %.0f x %.0f um, %.1f um from their centre" \
      $kind $gate_name [[$gate getMaster] getName] [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] \
      [get_property [get_pins $gate_name/CLK] arrival_max_rise] [get_property [get_pins $gate_name/GCLK] arrival_max_rise] \
      [llength $pins] $earliest $latest $width $height [expr {hypot($gate_x - $centre_x, $gate_y - $centre_y) / $dbu}]]
    puts $line
    puts $file $line
  }
  return $partition_gates
}

# Check the insertion of each clock against the level's share, and keep SRAMs and spare flops off register gates
# Returns the number of faults; each has a line of its own.
proc check_clock_insertion {limits file_name} {
  set file [open $file_name w]
  set rows [clock_pin_table]
  set partition_gates [report_clock_gates $rows $file]
  set faults 0

  # Check the latest pin of each clock
  dict for {clock limit} $limits {
    set pins [lsort -real -decreasing -index 2 [lsearch -all -inline -index 1 $rows $clock]]
    if {![llength $pins]} {
      continue
    }
    lassign [lindex $pins 0] latest_pin - latest
    set over [llength [lmap row $pins {if {[lindex $row 2] > $limit} {set row} else continue}]]
    if {$over} {
      set line [format "clock: FAIL insertion of %s %.1f ps at %s, over the level's share of %s ps by %.1f ps on %d of %d pins" \
        $clock $latest $latest_pin $limit [expr {$latest - $limit}] $over [llength $pins]]
      incr faults
    } else {
      set line [format "clock: insertion of %s %.1f ps at %s, within the level's share of %s ps by %.1f ps on %d pins" \
        $clock $latest $latest_pin $limit [expr {$limit - $latest}] [llength $pins]]
    }
    puts $line
    puts $file $line
  }

  # Keep SRAM clock pins and spare flops behind no gate but a partition gate
  set srams 0
  set spares 0
  foreach row $rows {
    lassign $row pin_name clock late inst gates
    set is_sram [expr {[[$inst getMaster] getName] in $::sram_masters}]
    set is_spare [is_spare $inst]
    if {!$is_sram && !$is_spare} {
      continue
    }
    incr [expr {$is_sram ? "srams" : "spares"}]
    foreach gate $gates {
      if {$gate ni $partition_gates} {
        set line "clock: FAIL $pin_name sits behind the register gate [$gate getName]"
        puts $line
        puts $file $line
        incr faults
      }
    }
  }
  set line "clock: $srams SRAM clock pins and $spares spare flop pins checked, behind [llength $partition_gates] partition gates and no register gate"
  puts $line
  puts $file $line
  close $file
  return $faults
}
