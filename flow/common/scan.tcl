# Scan insertion by database edits

# List the instances of the synchronizer modules in the netlist
# Their flops keep plain masters and stay out of the chains.
proc synchronizer_instances {netlist} {
  set names {}
  set file [open $netlist]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline -line {^\s*(?:sync_2ff|reset_sync)\S*\s+(\S+)\s*\(} $text] {
    lappend names [string trimleft $name \\]
  }
  return $names
}

proc is_synchronizer_flop {inst_name synchronizers} {
  foreach sync $synchronizers {
    if {[string first "$sync/" $inst_name] == 0} {
      return 1
    }
  }
  return 0
}

# Give each plain flop's scan twin, or nothing
proc scan_twin {master_name scan_flop_map} {
  foreach {plain twin} $scan_flop_map {
    if {[regexp "^${plain}_(ASAP7_75t_\\w+)$" $master_name -> suffix]} {
      return ${twin}_$suffix
    }
  }
  return ""
}

proc scan_candidates {block synchronizers scan_flop_map} {
  set flops {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName] $scan_flop_map]
    if {$twin ne "" && ![is_synchronizer_flop [$inst getName] $synchronizers]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Replace plain flops by their scan twins and tie SE to scan_en
proc swap_scan_flops {synchronizers scan_flop_map} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [scan_candidates $block $synchronizers $scan_flop_map] {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName] $scan_flop_map]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan flops"
  return $swapped
}

# Order the scan flops along a serpentine through horizontal bands
proc serpentine_order {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc flop_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Drop whatever drove a scan output port, tie cells included
proc free_output_port {block bterm} {
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  $bterm disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Gate a chain's end with an enable before its port
proc gated_output_net {block chain_end gate_port} {
  set db [ord::get_db]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_[$chain_end getName]"]

  # Put the gate on the chain's last flop, for the legalizer to move beside it
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isOutputSignal]} {
      $gate setLocation {*}[[$iterm getInst] getLocation]
      $gate setPlacementStatus PLACED
    }
  }
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect [[$block findBTerm $gate_port] getNet]
  set gated [odb::dbNet_create $block "[$chain_end getName]_gated"]
  [$gate findITerm Y] connect $gated
  return $gated
}

# Stitch the scan flops by location into the given number of chains
# With a gate port, each chain leaves through an AND gate that the port enables.
proc stitch_scan_chains {chains max_length band_height {gate_port ""}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  set ordered [serpentine_order $flops [ord::microns_to_dbu $band_height]]
  set total [llength $ordered]
  set length [expr {($total + $chains - 1) / $chains}]
  if {$length > $max_length} {
    error "scan: $total flops need chains of $length, over $max_length"
  }
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: ports of chain $chain are missing"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [flop_output_net $block $inst]
    }
    free_output_port $block $scan_out
    if {$gate_port ne ""} {
      set previous [gated_output_net $block $previous $gate_port]
    }
    $scan_out connect $previous
    lappend report [list $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  foreach line $report {
    lassign $line chain count first last
    puts "scan: chain $chain has $count flops, $first to $last"
  }
  return $report
}
