# Top clock trunk

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {double($value) / [ord::microns_to_dbu 1.0]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Find the net a new buffer drives
# A buffer takes the module prefix of its driver. Strip it, or the buffer behind the root mux would count as
# a mux cell, and the constraints would tie its input to a constant as an unused mux input.
proc buffer_net {buffer} {
  if {[catch {get_full_name $buffer} name]} {
    set name [$buffer getName]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {[string first / $name] >= 0} {
    $inst rename [lindex [split $name /] end]
  }
  return [output_net $inst]
}

# Find the divider's path into the register mux
# It ends at the mux inputs that no port reaches.
set divider_path {}
foreach pin [get_pins -hierarchical u_clocks.u_reg_clock_mux/*] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] == 0 || [lsearch -exact [lmap start $starts {get_property $start is_port}] 1] >= 0} {
    continue
  }
  foreach cell [get_cells -of_objects [get_fanin -to $pin -flat]] {
    lappend divider_path [get_full_name $cell]
  }
}
set divider_path [lsort -unique $divider_path]
set mux_cells [lsearch -all -inline [lmap cell [get_cells -hierarchical {u_clocks.u_root_clock_mux/* u_clocks.u_reg_clock_mux/*}] \
  {get_full_name $cell}] {*/_*}]

# Swap the clock cells for LVT
# Divider and mux together have 150 ps, and an RVT flop's clock-to-output alone takes 91. The inverter after
# the divider also takes a stronger drive, which sharpens the edge into the mux; a stronger flop was slower.
foreach name [lsort -unique [concat $divider_path $mux_cells]] {
  set inst [$block findInst $name]
  set master_name [string map {_75t_R _75t_L} [[$inst getMaster] getName]]
  if {$name in $divider_path && ![string match u_clocks.u_reg_clock_mux/* $name] && ![[$inst getMaster] isSequential]} {
    regsub {x[0-9]+(p[0-9]+)?_ASAP7} $master_name "x${divider_drive}_ASAP7" master_name
  }
  set fast [$db findMaster $master_name]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
  }
  puts "clock: $name is [[$inst getMaster] getName]"
}

# Find the root mux
set clk_net [[$block findBTerm clk] getNet]
set root_mux ""
foreach iterm [$clk_net getITerms] {
  if {[string match u_clocks.u_root_clock_mux/* [[$iterm getInst] getName]]} {
    set root_mux [$iterm getInst]
  }
}
lassign [$root_mux getLocation] mux_x mux_y
set mux_x [microns $mux_x]
set mux_y [microns $mux_y]

# Move the divider's cells beside the root mux
set divider ""
foreach name $divider_path {
  set inst [$block findInst $name]
  if {[string match u_clocks.u_reg_clock_mux/* $name]} {
    continue
  }
  $inst setLocation [ord::microns_to_dbu $mux_x] [ord::microns_to_dbu [expr {$mux_y + 0.54}]]
  if {[[$inst getMaster] isSequential]} {
    set divider $name
  }
}
puts "clock: divider $divider beside the root mux"

# Move the divider to the end of its scan chain
# Its clock comes early, straight off the root, so the flop after it in the chain would miss hold by about
# 300 ps. At the end of the chain it feeds only the scan output gate.
# The walk passes through buffers and inverters that repair put on chain links.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# The net that a chain link reaches its scan output gate on, past its buffers and inverters
# The last flop's output also drives its own logic, so every buffer and inverter branch is searched.
proc scan_link_end {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match scan_out_gate_* [[$iterm getInst] getName]]} {
      return $net
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_link_end [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
set divider_inst [$block findInst $divider]
set chain_in [[$divider_inst findITerm SI] getNet]
set divider_out [[$divider_inst findITerm QN] getNet]
set successor [scan_successor $divider_out]
if {$successor ne ""} {
  set last $successor
  while {[set next [scan_successor [[[$last getInst] findITerm QN] getNet]]] ne ""} {
    set last $next
  }
  set last_out [[[$last getInst] findITerm QN] getNet]
  set gate_input ""
  set link_end [scan_link_end $last_out]
  if {$link_end ne ""} {
    foreach iterm [$link_end getITerms] {
      if {[string match scan_out_gate_* [[$iterm getInst] getName]]} {
        set gate_input $iterm
      }
    }
  }
  if {$gate_input eq ""} {
    error "clock: the chain after [[$last getInst] getName] does not end on a scan output gate"
  }
  $successor disconnect
  $successor connect $chain_in
  [$divider_inst findITerm SI] disconnect
  [$divider_inst findITerm SI] connect $last_out
  if {$gate_input ne ""} {
    $gate_input disconnect
    $gate_input connect $divider_out

    # Bring the gate to the divider, whose output would otherwise run to the old chain end
    set gate [$gate_input getInst]
    $gate setLocation {*}[$divider_inst getLocation]
    $gate setPlacementStatus PLACED
  }
  puts "clock: divider moved to the end of its scan chain, after [[$last getInst] getName]"
}

# Buffer a clock pin up to the root mux
# The pin's driver has 40 ps, which holds only for one buffer next to the pin. Repeaters stand evenly
# between that buffer and the mux.
proc buffer_port_to_mux {port_name repeaters mux_x mux_y} {
  set block [ord::get_db_block]
  lassign [[$block findBTerm $port_name] getFirstPinLocation] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set length [expr {hypot($mux_x - $pin_x, $mux_y - $pin_y)}]
  set start [expr {$::core_inset / $length}]
  set net [[$block findBTerm $port_name] getNet]
  for {set stage 0} {$stage <= $repeaters} {incr stage} {
    set share [expr {$start + (1.0 - $start) * $stage / ($repeaters + 1)}]
    set buffer [insert_buffer -buffer_cell $::clock_trunk_buffer -net [$net getName] \
      -location [list [expr {$pin_x + $share * ($mux_x - $pin_x)}] [expr {$pin_y + $share * ($mux_y - $pin_y)}]] \
      -buffer_name clock_port -net_name clock_port]
    set net [buffer_net $buffer]
  }
  puts [format "clock: %s pin at %.1f %.1f reaches the root mux through %d buffers over %.0f um" \
    $port_name $pin_x $pin_y [expr {$repeaters + 1}] $length]
  return $net
}
buffer_port_to_mux clk $clock_port_repeaters $mux_x $mux_y
set scan_net [buffer_port_to_mux scan_clk $scan_port_repeaters $mux_x $mux_y]

# Root scan_clk's own flops at the mux
# They then start where the shared tree starts, and take delay cells after the tree to meet it in shift.
set scan_pins {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal] && ![string match u_clocks.u_root_clock_mux/* [[$iterm getInst] getName]]} {
    lappend scan_pins [iterm_name $iterm]
  }
}
set buffer [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $scan_pins -location [list $mux_x $mux_y] \
  -buffer_name clock_scan -net_name clock_scan]
set scan_tree_net_name [[buffer_net $buffer] getName]
puts "clock: [llength $scan_pins] scan_clk sinks behind the root of their tree on $scan_tree_net_name"

# Buffer the mux output
# The mux then drives a single input.
set root_net [output_net $root_mux]
set buffer [insert_buffer -buffer_cell $clock_trunk_buffer -net [$root_net getName] -location [list $mux_x $mux_y] \
  -buffer_name clock_root -net_name clock_root]
set root_net [buffer_net $buffer]

# Sort the partitions' clock pins by side
set sides [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $sram_masters} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set side [expr {$x < $mux_x - $clock_side_margin ? "west" : ($x > $mux_x + $clock_side_margin ? "east" : "middle")}]

  # Place the pin's driver outside its edge
  set box [$inst getBBox]
  set edges [list [expr {abs($x - [microns [$box xMin]])}] [list -1 0] [expr {abs($x - [microns [$box xMax]])}] [list 1 0] \
    [expr {abs($y - [microns [$box yMin]])}] [list 0 -1] [expr {abs($y - [microns [$box yMax]])}] [list 0 1]]
  set normal [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  lassign $normal nx ny
  dict lappend sides $side [list [iterm_name $iterm] [expr {$x + $nx * $clock_pin_gap}] [expr {$y + $ny * $clock_pin_gap}]]
}

# Build the branches and pin drivers
# Each side has a branch buffer in the central channel, and each pin a driver of its own.
dict for {side pins} $sides {
  set branch_net $root_net
  if {[llength $pins] > 1} {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    set buffer [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [lmap pin $pins {lindex $pin 0}] \
      -location [list $x $mux_y] -buffer_name clock_branch_$side -net_name clock_branch_$side]
    set branch_net [buffer_net $buffer]
    puts "clock: $side branch at [format "%.1f %.1f" $x $mux_y] for [llength $pins] partitions"
  }
  foreach pin $pins {
    lassign $pin name x y
    set buffer [insert_buffer -buffer_cell $clock_pin_buffer -load_pins [list $name] -location [list $x $y] \
      -buffer_name clock_partition -net_name clock_partition]
    puts "clock: $name driven from [format "%.1f %.1f" $x $y]"
  }
}

# Root the top's own sinks for the tree builder
# The divider and the register mux's scan input stay on the root net, so that reg_clk starts early. In shift
# that mux takes the root net without the divider, and the balancing may delay its scan input.
set top_pins {}
set reg_mux_scan_pins {}
foreach iterm [$root_net getITerms] {
  set name [iterm_name $iterm]
  if {[string match u_clocks.u_reg_clock_mux/* $name]} {
    lappend reg_mux_scan_pins $name
  }
  if {[$iterm isOutputSignal] || [string match clock_* [[$iterm getInst] getName]] || $name eq "$divider/CLK"
      || [string match u_clocks.u_reg_clock_mux/* $name]} {
    continue
  }
  lappend top_pins $name
}
set buffer [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $top_pins -location [list $mux_x $mux_y] \
  -buffer_name clock_top -net_name clock_top]
set top_net [buffer_net $buffer]
set top_net_name [$top_net getName]
puts "clock: [llength $top_pins] top sinks behind the tree root on [$top_net getName]"

# Keep the trunk from the tree builder
# The tree builder moves the cells of a skipped net unless they are firm.
set trunk_cells {}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] && [[$inst getMaster] getName] in [list $clock_trunk_buffer $clock_pin_buffer]
      && [$inst getName] ne [[[net_driver $top_net] getInst] getName]
      && [$inst getName] ne [[[net_driver [$block findNet $scan_tree_net_name]] getInst] getName]} {
    lappend trunk_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend trunk_nets [[$iterm getNet] getName]
      }
    }
  }
}
set trunk_nets [lsort -unique $trunk_nets]
set_cts_config -skip_nets $trunk_nets
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Protect the two tree roots
# A copy would take half the sinks past the delay cells that the balancing puts ahead of the root.
foreach net_name [list $top_net_name $scan_tree_net_name] {
  set_dont_touch [get_cells [[[net_driver [$block findNet $net_name]] getInst] getName]]
}
puts "clock: trunk of [llength $trunk_nets] nets and [llength $trunk_cells] cells kept from the tree builder"

# Name the tree roots for the gated build, which builds the nets behind the clock gates and the gates' own
# clock nets alone
set clock_tree_root_nets [list $top_net_name $scan_tree_net_name]
