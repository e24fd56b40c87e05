# ECO rounds on a routed database

# Read the extracted wires for each corner
# Read once for all corners, the fast corner's hold came out a few ps off sign-off's.
proc read_eco_spef {} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_parasitics $::build_dir/eco.spef -corner $corner
    }
  } else {
    read_parasitics $::build_dir/eco.spef
  }
}

# Time on wires extracted as sign-off extracts them, from a DEF in a folder beside the level's
proc time_extracted {} {
  set folder $::build_dir.extract
  file mkdir $folder
  write_def $folder/final.def
  extract_from_def $folder $::build_dir/eco.spef $::build_dir/eco_extract.log
  file delete -force $folder
  read_eco_spef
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
