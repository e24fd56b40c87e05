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
