# Trim round on the routed level, after the ECO rounds of every mode

set corners {slow fast}
source [file dirname [info script]]/session.tcl
source $flow_dir/common/eco_round.tcl

read_db $build_dir/eco.odb
read_eco_spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/common/wire_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl
puts [format "eco: %s trim round as routed setup wns %.1f ps, hold wns %.1f ps" $level [sta::worst_slack -max] [sta::worst_slack -min]]

# Read each input port's least hold slack over the modes that the rounds before repaired
set port_hold {}
foreach file [glob -nocomplain $build_dir/eco_*_input_hold.txt] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line port slack
    if {![dict exists $port_hold $port] || $slack < [dict get $port_hold $port]} {
      dict set port_hold $port $slack
    }
  }
  close $channel
}

# Trim the hold cells of input paths short of setup
# Each mode's hold round pads the port paths against its own clock reference, so an input path into a
# partition can carry cells for shift that func setup then pays for. A hold cell of two to four stages on an
# input path short of setup gives way to a one-stage cell, where the port's least hold slack over func and the
# repaired modes keeps the cell's reserve after the change. An HB3 or HB4 is about 40 ps shorter at SS and
# 19 ps at FF as an HB1, and an HB2 about 22 ps and 9 ps: at 1 GHz one AXI read input with an HB2 read
# 2.3 ps short of setup at sign-off, and another 18.7 ps of hold kept its HB2 with a reserve of 20 (run 130).
# Where hold is too little for that, a one-stage HB1 on the path gives way to a BUFx2, which is 5 to 11 ps
# shorter at SS and 1.5 to 4.5 ps at FF on these paths, with a reserve of 12 ps: at 1 GHz three AXI read
# inputs read up to 1.7 ps short of setup at sign-off with 14 to 15 ps of hold, too little for an HB2 (run 136).
set trim_setup_margin 10
set trim_hold_reserves {HB4xp67* 35 HB3xp67* 35 HB2xp67* 18}
set trim_cell HB1xp67_ASAP7_75t_R
set buffer_hold_reserve 12
set buffer_from HB1xp67*
set buffer_cell BUFx2_ASAP7_75t_R
set trims {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -slack_max $trim_setup_margin \
  -group_path_count 1000 -endpoint_path_count 1] {
  set port [get_full_name [get_property $path startpoint]]
  set func_hold [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] 0] slack]
  set hold $func_hold
  if {[dict exists $port_hold $port] && [dict get $port_hold $port] < $hold} {
    set hold [dict get $port_hold $port]
  }

  # Find the first multi-stage hold cell and the first HB1 on the path
  set long_cell ""
  set short_cell ""
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    foreach {pattern cell_reserve} $trim_hold_reserves {
      if {$long_cell eq "" && [string match $pattern $master]} {
        set long_cell [list [get_full_name $cell] $master $cell_reserve]
      }
    }
    if {$short_cell eq "" && [string match $buffer_from $master]} {
      set short_cell [list [get_full_name $cell] $master]
    }
  }

  # Take the larger trim that hold allows
  if {$long_cell ne "" && $hold >= [lindex $long_cell 2]} {
    dict set trims [lindex $long_cell 0] [list $port $trim_cell]
  } elseif {$short_cell ne "" && $hold >= $buffer_hold_reserve} {
    puts [format "eco: %s short of setup, hold %.1f ps keeps the reserve of a %s for a %s" $port $hold \
      [lindex $short_cell 1] $buffer_cell]
    dict set trims [lindex $short_cell 0] [list $port $buffer_cell]
  } elseif {$long_cell ne "" || $short_cell ne ""} {
    puts [format "eco: %s short of setup, hold %.1f ps too little to trim its hold cells" $port $hold]
  }
}
if {[dict size $trims]} {
  eco_round {
    dict for {name trim} $trims {
      replace_cell $name [lindex $trim 1]
    }
  }
}
puts [format "eco: %d hold cells trimmed on input paths short of setup, setup wns %.1f ps, hold wns %.1f ps" \
  [dict size $trims] [sta::worst_slack -max] [sta::worst_slack -min]]
puts "eco: written $build_dir/eco.odb"
