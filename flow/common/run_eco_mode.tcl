# ECO round in one timing mode, on the routed level after its own rounds

set corners {slow fast}
source [file dirname [info script]]/session.tcl
source $flow_dir/common/eco_round.tcl

# Load the mode as sign-off does: the extracted wires first, then the mode's constraints alone after the tree
# With the layout constraints read first and the clocks swapped afterwards, the port delays kept stale
# references, so port hold in shift and capture was read long and went unrepaired.
set mode $::env(SIGNOFF_MODE)
read_db $build_dir/eco.odb
read_eco_spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/common/wire_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl

# Report each corner
proc report_mode {when} {
  foreach scene [lmap s [sta::scenes] {$s name}] {
    puts [format "eco: %s %s %s %s setup wns %.1f ps, hold wns %.1f ps" $::level $::mode $scene $when \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
report_mode "as routed"

# Level's own step for the mode, where it has one
source_level_hook eco_$mode

# Weaken the port buffer of an input that misses hold by a few ps
# A hold cell adds about 15 ps at FF and 35 ps at SS, where func setup on such an input may not have it: 20
# AXI read inputs missed hold in capture by up to 2.8 ps at FF, and their hold cells took func setup 73 ps short
# at 1 GHz (run 130). The weakest buffer adds a few ps at either corner.
set weak_port_buffer BUFx2_ASAP7_75t_R
set weak_port_reach -8.0
set weakened {}
foreach port [all_inputs -no_clocks] {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack >= 0 || $slack < $weak_port_reach} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [get_cells -of_objects $loads]
  if {[string match BUF* [get_property $buffer ref_name]] && [get_property $buffer ref_name] ne $weak_port_buffer} {
    lappend weakened [get_full_name $buffer]
  }
}
if {[llength $weakened]} {
  eco_round {
    foreach name $weakened {
      replace_cell $name $weak_port_buffer
    }
  }
  puts "eco: [llength $weakened] port buffers weakened to $weak_port_buffer for hold in $mode"
  report_mode "after the weaker port buffers"
}

# Leave the ports that already meet hold in this mode out of its hold round
# The margin is for paths inside the level, whose flat timing reads a few ps worse. A port's hold is measured
# from the same reference register at sign-off and in the flat check, so a port path that meets hold takes no
# cell here, where func setup, which this session does not time, may have none to give: the AXI read inputs
# met hold in shift by 6 to 10 ps at FF, and the cells that brought them to the margin took func setup 50 ps
# short at 1 GHz (run 130). Sign-off and the flat check still judge their hold in every mode.
set kept_inputs {}
set kept_hold [dict create]
foreach port [all_inputs -no_clocks] {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] >= 0} {
    lappend kept_inputs $port
    dict set kept_hold [get_full_name $port] [get_property [lindex $paths 0] slack]
  }
}
set kept_outputs {}
foreach port [all_outputs] {
  set paths [find_timing_paths -to $port -path_delay min -group_path_count 1]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] >= 0} {
    lappend kept_outputs $port
  }
}
if {[llength $kept_inputs]} {
  set_false_path -hold -from $kept_inputs
}
if {[llength $kept_outputs]} {
  set_false_path -hold -to $kept_outputs
}
puts "eco: [llength $kept_inputs] inputs and [llength $kept_outputs] outputs that meet hold in $mode left out of its hold round"

# Repair hold with the margin where the mode reads short of it
if {[sta::worst_slack -min] < $hold_margin} {
  eco_round {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
  }
  report_mode "after its hold round"
}
# Record each input port's worst hold slack in this mode, for the trim round that follows the modes
# A port left out of the round keeps the slack that it had, since the round added nothing to its path.
set hold_file [open $build_dir/eco_${mode}_input_hold.txt w]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[dict exists $kept_hold $name]} {
    puts $hold_file [format "%s %.2f" $name [dict get $kept_hold $name]]
    continue
  }
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {[llength $paths]} {
    puts $hold_file [format "%s %.2f" $name [get_property [lindex $paths 0] slack]]
  }
}
close $hold_file
puts "eco: written $build_dir/eco.odb"
