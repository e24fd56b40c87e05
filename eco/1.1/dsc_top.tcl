# Release 1.1 ECO on the released top

set corners {slow fast}
set repo [file normalize [file dirname [info script]]/../..]
source $repo/flow/common/session.tcl
source $flow_dir/common/wire_rc.tcl
source $flow_dir/common/eco_round.tcl

# Read the released routed top
set start $::env(START_DB)
read_db $start
puts "eco: $level read from $start"
set block [ord::get_db_block]

# Time it as released, the wires read ahead of the constraints as in the release's ECO stage
time_extracted
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl
set released_setup [sta::worst_slack -max]
set released_hold [sta::worst_slack -min]
puts [format "eco: released setup wns %.1f ps, hold wns %.1f ps" $released_setup $released_hold]

# Find the start decision in the register block
# Synthesis folded busy and the start write into these gates, whose names are those of the released
# netlist. Each is checked for its cell and its connections before it is touched.
proc expect_pin {instance pin net} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
    error "eco: $instance/$pin is not on $net in the start database"
  }
  return $iterm
}
proc expect_master {instance master} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: $instance is not a $master in the start database"
  }
  return $inst
}

# not busy: NOR2 of the frame monitor's busy flag and the copy request
expect_master _14582_ NOR2x2_ASAP7_75t_R
expect_pin _14582_ Y _05198_
set not_busy [$block findNet _05198_]

# start write and not busy: the enable of the settings copy and of CONFIG_ERROR
set start_gate [expect_master _14583_ AND2x4_ASAP7_75t_R]
set start_gate_pin [expect_pin _14583_ A _05198_]
expect_pin _14583_ B _05196_

# busy, the inverse of not busy behind a hold buffer, for START_REFUSED and the STATUS read
# The AND-OR gate ahead of the START_REFUSED flop takes busy on A2 and the start write on A3.
expect_master _17788_ INVx1_ASAP7_75t_L
expect_pin _17788_ Y _08404_
set busy [$block findNet _08404_]
set refused_gate [expect_master _22303_ AO32x1_ASAP7_75t_R]
set refused_gate_pin [expect_pin _22303_ A2 _08404_]
expect_pin _22303_ A3 _05196_
if {[llength [get_cells {u_registers.status_start_refused*}]] != 1} {
  error "eco: no START_REFUSED flop in the start database"
}

# Take mbist_mode from the chain of buffers behind its port
# Of the nets of that chain, the one whose driver stands nearest the start gates is used, to keep the new
# wires short. The port's own net keeps its single buffer.
set port_net [$block findNet mbist_mode]
if {$port_net eq "NULL"} {
  error "eco: no mbist_mode port net in the start database"
}
set mode_nets {}
set frontier [list $port_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([string match BUF* [$master getName]] || [string match HB* [$master getName]])} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      lappend mode_nets $output
      lappend frontier $output
    }
  }
}
set target_x [[$start_gate getBBox] xMin]
set target_y [[$start_gate getBBox] yMin]
set mode_net ""
set nearest 0
foreach net $mode_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y)}]
      if {$mode_net eq "" || $distance < $nearest} {
        set mode_net $net
        set nearest $distance
      }
    }
  }
}
if {$mode_net eq ""} {
  error "eco: no buffered mbist_mode net in the start database"
}
puts [format "eco: mbist_mode taken from %s, %.1f um from the start gate, of %d buffered nets" \
  [$mode_net getName] [ord::dbu_to_microns $nearest] [llength $mode_nets]]

# Make room beside each gate that takes a new input
# Fill cells within a few sites of the spot come out, and filler placement closes the gaps afterwards.
proc clear_fill {inst width} {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $width]
  set removed {}
  foreach other [[ord::get_db_block] getInsts] {
    if {![[$other getMaster] isFiller]} {
      continue
    }
    set fill [$other getBBox]
    if {[$fill yMin] == [$box yMin] && [$fill xMax] > [$box xMin] - $margin && [$fill xMin] < [$box xMax] + $margin} {
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  return $removed
}

# Keep every start cell where it is
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Add the two gates
# start free: neither busy nor in BIST, into the start gate in place of not busy
# start blocked: busy or in BIST, into the START_REFUSED gate in place of busy
set removed_fill [concat [clear_fill $start_gate 2.0] [clear_fill $refused_gate 2.0]]
puts "eco: fill cells removed: [join $removed_fill { }]"
set new_cells {}
foreach {name net_name master near load_iterm} [list \
  eco_start_free start_free NOR2x1_ASAP7_75t_R $start_gate $start_gate_pin \
  eco_start_blocked start_blocked OR2x2_ASAP7_75t_R $refused_gate $refused_gate_pin \
] {
  if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    error "eco: $name or $net_name already stands in the start database"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm A] connect $busy
  [$inst findITerm B] connect $mode_net
  [$inst findITerm Y] connect $net
  $load_iterm disconnect
  $load_iterm connect $net
  set box [$near getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  puts "eco: added $name ($master) driving [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"
}
global_connect

# Legalize the new gates alone
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %s placed at %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Route the touched nets again
set touched [list $not_busy $busy $mode_net [$block findNet start_free] [$block findNet start_blocked]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: nets to route again: [join [lmap net $touched {$net getName}] { }]"
global_route -end_incremental
filler_placement [concat $fill_masters [string map {_75t_R _75t_L} $fill_masters]]
global_connect
check_placement
set violations $build_dir/eco_drc.rpt
detailed_route -output_drc $violations -verbose 1
set file [open $violations]
set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
close $file
puts "eco: detailed route left $count violations, listed in $violations"
write_db $build_dir/eco.odb

# Time the result on its extracted wires
time_extracted
puts [format "eco: after the change setup wns %.1f ps, hold wns %.1f ps (released %.1f ps, %.1f ps)" \
  [sta::worst_slack -max] [sta::worst_slack -min] $released_setup $released_hold]
report_checks -through [get_pins {eco_start_free/Y eco_start_blocked/Y}] -path_delay max -format full_clock_expanded
report_checks -through [get_pins {eco_start_free/Y eco_start_blocked/Y}] -path_delay min -format full_clock_expanded

# Stop where timing asks for a repair round
# The release's margins held after the change, so no round is scripted, and a later change that needs one
# stops here instead of landing below them.
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin} {
  error [format "eco: below the margins of %.0f ps setup and %.0f ps hold, a repair round is needed" $setup_margin $hold_margin]
}
puts "eco: written $build_dir/eco.odb"
