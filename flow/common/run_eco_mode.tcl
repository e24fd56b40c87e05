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

# Repair hold with the margin, ports included, where the mode reads short of it
if {[sta::worst_slack -min] < $hold_margin} {
  eco_round {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
  }
  report_mode "after its hold round"
}
# Record each input port's worst hold slack in this mode, for the trim round that follows the modes
set hold_file [open $build_dir/eco_${mode}_input_hold.txt w]
foreach port [all_inputs -no_clocks] {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {[llength $paths]} {
    puts $hold_file [format "%s %.2f" [get_full_name $port] [get_property [lindex $paths 0] slack]]
  }
}
close $hold_file
puts "eco: written $build_dir/eco.odb"
