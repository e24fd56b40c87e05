# Picture of a placed level from its DEF

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells and macros, leave the grid and the routing layers out
set options {}
foreach control {Layers/* Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
foreach control {Instances/* Misc/Instances/*} {
  lappend options -display_option [list $control true]
}
# For the spares' picture, take out every standard cell but the spares, so that their clusters show
if {[info exists ::env(SPARES_ONLY)]} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match spare_c* [$inst getName]]} {
      incr kept
    } else {
      odb::dbInst_destroy $inst
    }
  }
  puts "picture: $kept spare cells kept, other standard cells left out"
}

save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
puts "picture: written $::env(IMAGE)"
