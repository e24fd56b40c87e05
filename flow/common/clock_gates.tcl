# Clock gate steps

# Sort the level's clock gates into partition and register gates, each list innermost first
# A partition gate is one that the clock pin reaches through no other gate and that more than half of the
# level's clock pins sit behind, as in the clock tree reports.
proc clock_gates_by_kind {} {
  set behind [dict create]
  set all 0
  foreach pin [all_registers -clock_pins] {
    incr all
    foreach gate [gates_ahead [sta::sta_to_db_pin $pin]] {
      dict incr behind [$gate getName]
    }
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates [list $inst [llength [gates_ahead [$inst findITerm CLK]]]]
    }
  }
  set kinds [dict create partition {} register {}]
  foreach entry [lsort -integer -decreasing -index 1 $gates] {
    lassign $entry gate depth
    set pins [expr {[dict exists $behind [$gate getName]] ? [dict get $behind [$gate getName]] : 0}]
    set kind [expr {$depth == 0 && 2 * $pins > $all ? "partition" : "register"}]
    dict lappend kinds $kind $gate
  }
  return $kinds
}

# Give each gate the level's cell for its kind
proc size_clock_gates {cells} {
  dict for {kind gates} [clock_gates_by_kind] {
    if {![dict exists $cells $kind]} {
      continue
    }
    foreach gate $gates {
      replace_cell [$gate getName] [dict get $cells $kind]
      puts "clock: $kind gate [$gate getName] is [dict get $cells $kind]"
    }
  }
}

# Put each partition gate beside the pin that drives its clock, and each register gate at the centre of the
# registers that it clocks, and hold them there
proc place_clock_gates {} {
  set dbu [ord::microns_to_dbu 1.0]
  set core [[ord::get_db_block] getCoreArea]
  set targets [dict create]
  foreach gate [dict get [clock_gates_by_kind] partition] {
    set bterms [[[$gate findITerm CLK] getNet] getBTerms]
    if {[llength $bterms]} {
      set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
      dict set targets $gate [list partition [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set clocked [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [lindex [gates_ahead $iterm] end]
    if {$gate ne "" && ![dict exists $targets $gate]} {
      dict lappend clocked $gate [inst_centre [$iterm getInst]]
    }
  }
  dict for {gate centres} $clocked {
    set xs [lmap centre $centres {lindex $centre 0}]
    set ys [lmap centre $centres {lindex $centre 1}]
    dict set targets $gate [list register [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  dict for {gate target} $targets {
    lassign $target kind x y
    set master [$gate getMaster]
    $gate setLocation [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $gate setPlacementStatus PLACED
  }
  detailed_placement
  dict for {gate target} $targets {
    $gate setPlacementStatus FIRM
    lassign [$gate getLocation] x y
    puts [format "clock: %s gate %s placed at %.1f %.1f um" [lindex $target 0] [$gate getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Take out the buffer that the tree builder put between a gate's output and the first level of its tree
proc remove_gate_root_buffer {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    puts "clock: [[lindex $loads 0] getName] taken out behind [$gate getName]"
    remove_buffers [list [[lindex $loads 0] getName]]
  }
}

# Build the trees behind the gates, innermost first, then the tree of each ungated clock net
# The builder counts the latency behind a gate once the gate's tree stands, so the ungated branches come out
# balanced against the gated ones. A level keeps the root buffer behind the gates of the kinds in
# clock_gate_root_buffers, and names in clock_tree_root_nets the roots of any other trees to build.
proc build_gated_clock_trees {options} {
  set kinds [clock_gates_by_kind]
  set kept_kinds [expr {[info exists ::clock_gate_root_buffers] ? $::clock_gate_root_buffers : {}}]
  set ungated_nets [expr {[info exists ::clock_tree_root_nets] ? $::clock_tree_root_nets : {}}]
  foreach kind {register partition} {
    foreach gate [dict get $kinds $kind] {
      clock_tree_synthesis {*}$options -clk_nets [[[$gate findITerm GCLK] getNet] getName]
      if {$kind ni $kept_kinds} {
        remove_gate_root_buffer $gate
      }
      if {![llength [gates_ahead [$gate findITerm CLK]]]} {
        lappend ungated_nets [[[$gate findITerm CLK] getNet] getName]
      }
    }
  }
  clock_tree_synthesis {*}$options -clk_nets [lsort -unique $ungated_nets]

  # Drive each partition gate straight from its pin
  # The root buffer ahead of the gate also drives the ungated branch, so both lose the same delay.
  foreach gate [dict get $kinds partition] {
    set driver [net_driver [[$gate findITerm CLK] getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input_net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$input_net getBTerms]]} {
      puts "clock: [[$driver getInst] getName] taken out ahead of [$gate getName]"
      remove_buffers [list [[$driver getInst] getName]]
    }
  }
}
