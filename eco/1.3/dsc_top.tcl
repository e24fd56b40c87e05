# Release 1.3 ECO on the released top

set corners {slow fast}
set repo [file normalize [file dirname [info script]]/../..]
source $repo/flow/common/session.tcl
source $flow_dir/common/wire_rc.tcl
source $flow_dir/common/eco_round.tcl
source $flow_dir/common/spares.tcl

# Read the released routed top
set start $::env(START_DB)
read_db $start
puts "eco: $level read from $start"
set block [ord::get_db_block]

# Time it as released
time_extracted
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $flow_dir/$level/clock.tcl
set released_setup [sta::worst_slack -max]
set released_hold [sta::worst_slack -min]
puts [format "eco: released setup wns %.1f ps, hold wns %.1f ps" $released_setup $released_hold]

# Checks of the start database
# Gate and net names are those of the released netlist. Each is checked for its cell and connections
# before it is touched, so that the script stops on any other database.
proc expect_master {instance master} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: $instance is not a $master in the start database"
  }
  return $inst
}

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

proc flop_output {instance} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || ![is_flop_master [[$inst getMaster] getName]]} {
    error "eco: no flop $instance in the start database"
  }
  return [[$inst findITerm QN] getNet]
}

# STATUS bit 0: busy, the OR of the frame monitor's busy flag and the copy request, into the read mux
# of s_axil_rdata[0] on its B2 input
set read_mux [expect_master _17267_ AO331x1_ASAP7_75t_R]
set read_mux_pin [expect_pin _17267_ B2 _04781_]
expect_master _13927_ OR2x2_ASAP7_75t_L
expect_pin _13927_ Y _04781_
expect_pin _17267_ Y _08121_
expect_pin {u_registers.s_axil_rdata[0]$_DFFE_PP_} D _08121_
set busy [$block findNet _04781_]

# The two events, taken inverted from their flops' QN
set not_done [flop_output {u_frame_monitor.done_event$_DFFE_PP_}]
set not_abort [flop_output {u_frame_monitor.abort_event$_DFFE_PP_}]

# Flush flags of the DSI output stage's two entries, and their next-state nets
set flags {}
foreach entry {out_data tail_data} {
  set flop "u_dsi_output.u_stage.$entry\[64\]\$_DFFE_PP_"
  expect_master $flop SDFHx1_ASAP7_75t_R
  set pin [[$block findInst $flop] findITerm D]
  lappend flags $entry $pin [$pin getNet]
}

# The core reset, asserted high: the QN of its flop and the buffers behind it
set reset_nets [list [flop_output {u_clocks.core_rst_n$_DFF_P_}]]
set frontier $reset_nets
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      lappend reset_nets $output
      lappend frontier $output
    }
  }
}
puts "eco: [llength $reset_nets] nets carry the core reset"

# Spare picking
# A spare is free while its output has no net. The nearest free one of a type to a point is taken, by
# the distance of its centre, and equal distances go by name, so that the pick repeats exactly.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc iterm_point {iterm} {
  return [inst_centre [$iterm getInst]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set taken {}
proc pick_spare {type point why} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^${::spare_prefix}c\\d+_${type}_\\d+\$" $name] || [lsearch -exact $::taken $name] >= 0} {
      continue
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    set key [list [distance [inst_centre $inst] $point] $name]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && [string compare $name [lindex $best 1]] < 0)} {
      set best [list {*}$key $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no free $type spare left"
  }
  lappend ::taken [lindex $best 1]
  puts [format "eco: took %s (%s) for %s, %.1f um from the pins it joins" [lindex $best 1] \
    [[[lindex $best 2] getMaster] getName] $why [ord::dbu_to_microns [lindex $best 0]]]
  return [lindex $best 2]
}

# The net of a list whose pins come nearest a point
proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set key [list [distance [iterm_point $iterm] $point] [$net getName]]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && [string compare [lindex $key 1] [lindex $best 1]] < 0)} {
        set best [list {*}$key $net]
      }
    }
  }
  return [lindex $best 2]
}

# Pick the spares
# STATUS bit 0 reads busy or done or abort: an OR2 beside the read mux, fed by a NAND2 of the inverted events
set status_or [pick_spare or2 [centroid [list [iterm_point [net_driver $busy]] [iterm_point $read_mux_pin]]] \
  "STATUS bit 0, busy or an outcome on its way"]
set status_nand [pick_spare nand2 [centroid [list [iterm_point [net_driver $not_done]] \
  [iterm_point [net_driver $not_abort]] [inst_centre $status_or]]] "done or abort"]

# Each flush flag loads 1 while the core reset is asserted: an OR2 of its next state and the reset
set flag_gates {}
foreach {entry pin net} $flags {
  set gate [pick_spare or2 [centroid [list [iterm_point [net_driver $net]] [iterm_point $pin]]] \
    "the flush flag of the stage's $entry entry"]
  set reset [nearest_net $reset_nets [inst_centre $gate]]
  puts "eco: the core reset taken from [$reset getName] for [$gate getName]"
  lappend flag_gates $entry $pin $net $gate $reset
}

# Edit the netlist
# Each input leaves its tie net for the function's net, and the output gets a new net that takes the load
# pin from its old net. Every net whose pins change is routed again.
global_route -start_incremental
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc use_spare {gate inputs output_name load_pins} {
  set block [ord::get_db_block]
  $gate setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$gate findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      touch $tie
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  if {[$block findNet $output_name] ne "NULL"} {
    error "eco: net $output_name already stands in the start database"
  }
  set output [odb::dbNet_create $block $output_name]
  [$gate findITerm Y] connect $output
  foreach iterm $load_pins {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
  }
  touch $output
  $gate setDoNotTouch 1
  puts "eco: [$gate getName] drives $output_name from [join [lmap {pin net} $inputs {string cat $pin = [$net getName]}] {, }]"
  return $output
}

set outcome [use_spare $status_nand [list A $not_done B $not_abort] eco_status_outcome {}]
use_spare $status_or [list A $busy B $outcome] eco_status_busy [list $read_mux_pin]
foreach {entry pin net gate reset} $flag_gates {
  use_spare $gate [list A $net B $reset] eco_${entry}_flush [list $pin]
}

# Route the touched nets again, on M2 and M3 alone
# Every net that the change touches is short and stays inside the top logic, so two layers route it, and
# the upper layers keep the released top's wires but for those of the touched nets.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again: [join [lsort [dict keys $touched]] { }]"
if {![info exists ::env(ROUTE_HOOK)] || $::env(ROUTE_HOOK) eq ""} {
  error "eco: ROUTE_HOOK names no file that keeps nets to layers"
}
source $::env(ROUTE_HOOK)
keep_nets_to_layers [dict keys $touched] M2 M3
global_route -end_incremental
global_connect
check_placement
set violations $build_dir/eco_drc.rpt
detailed_route -output_drc $violations -verbose 1
set file [open $violations]
set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
close $file
puts "eco: detailed route left $count violations, listed in $violations"
if {$count > 0} {
  error "eco: the router left $count violations"
}
write_db $build_dir/eco.odb

# Time the result on its extracted wires
time_extracted
puts [format "eco: after the change setup wns %.1f ps, hold wns %.1f ps (released %.1f ps, %.1f ps)" \
  [sta::worst_slack -max] [sta::worst_slack -min] $released_setup $released_hold]
set new_outputs [get_pins [lmap gate [list $status_nand $status_or {*}[lmap {entry pin net gate reset} $flag_gates {set gate}]] {string cat [$gate getName] /Y}]]
report_checks -through $new_outputs -path_delay max -format full_clock_expanded -group_path_count 4
report_checks -through $new_outputs -path_delay min -format full_clock_expanded -group_path_count 4

# Stop where timing asks for a repair round
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin} {
  error [format "eco: below the margins of %.0f ps setup and %.0f ps hold, a repair round is needed" $setup_margin $hold_margin]
}
puts "eco: written $build_dir/eco.odb"
