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

# Turn one SRAM so that its pins face away from the logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "broken: [$inst getName] turned to R0"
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
