# Broken copy of a placed level for the floorplan check

set level $::env(LEVEL)
set repo [file normalize [file dirname [info script]]/..]
source $repo/flow/common/platform.tcl
source $repo/flow/$level/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

# Remove the spare cluster nearest the core's centre alone, its flop taken out of its chain
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "spare_cluster"} {
  set core [$block getCoreArea]
  set cx [expr {([$core xMin] + [$core xMax]) / 2}]
  set cy [expr {([$core yMin] + [$core yMax]) / 2}]
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster $inst
    }
  }
  set chosen ""
  set nearest ""
  foreach cluster [dict keys $clusters] {
    set inst [lindex [dict get $clusters $cluster] 0]
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set chosen $cluster
    }
  }
  foreach inst [dict get $clusters $chosen] {
    set si [$inst findITerm SI]
    if {$si ne "NULL"} {
      set previous [$si getNet]
      set next [[$inst findITerm QN] getNet]
      foreach iterm [$next getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $previous
        }
      }
      foreach bterm [$next getBTerms] {
        $bterm disconnect
        $bterm connect $previous
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  puts "broken: spare cluster $chosen removed, [llength [dict get $clusters $chosen]] cells"
  write_db $::env(BROKEN)
  exit
}

# Turn one SRAM so that its pins face away from the logic, and slide another onto it
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams $inst
  }
}
lassign $srams turned moved
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM
puts "broken: [$turned getName] turned to R0"
lassign [$turned getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1000}] $y
$moved setPlacementStatus FIRM
puts "broken: [$moved getName] moved onto [$turned getName]"

# Take one cell off its ground net
foreach inst [$block getInsts] {
  set ground [$inst findITerm VSS]
  if {![[$inst getMaster] isBlock] && $ground ne "NULL" && [$ground getNet] ne "NULL"} {
    $ground disconnect
    puts "broken: [$inst getName] off VSS"
    break
  }
}

# Cut a chain at the first scan flop found
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    $si disconnect
    puts "broken: chain cut at [$inst getName]"
    break
  }
}

write_db $::env(BROKEN)
