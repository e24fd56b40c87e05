# ECO stage on the routed level

set corners {slow fast}
source [file dirname [info script]]/session.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/common/wire_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl

# Time on extracted wires, which reach the timer through a SPEF
proc time_extracted {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/eco.spef
  read_spef $::build_dir/eco.spef
}

# Repair on the routed database in one round: fill out, edits, legalization, new wires, fill back
# Wires of the nets whose pins changed or moved are destroyed so that the router draws them anew.
proc eco_round {edits} {
  global fill_masters build_dir
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  uplevel #0 $edits
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  filler_placement [concat $fill_masters [string map {_75t_R _75t_L} $fill_masters]]
  global_connect
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  write_db $build_dir/eco.odb
  time_extracted
}

# Save the routed level as it stands, then time it on extracted wires
# Extraction drops the router's patches, so each write comes before it.
write_db $build_dir/eco.odb
time_extracted
puts [format "eco: %s routed setup wns %.1f ps, hold wns %.1f ps" $level [sta::worst_slack -max] [sta::worst_slack -min]]

# Run the level's rounds
source $flow_dir/$level/eco.tcl
puts [format "eco: %s after the rounds setup wns %.1f ps, hold wns %.1f ps" $level [sta::worst_slack -max] [sta::worst_slack -min]]
puts "eco: written $build_dir/eco.odb"
