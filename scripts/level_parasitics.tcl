# Netlist and parasitics of a placed or routed level

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set repo [file normalize [file dirname [info script]]/..]
source $repo/flow/common/platform.tcl
source $repo/flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# Read the views and the level
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs [dict get $block_libs slow]] {
  read_liberty $lib
}
set database $build_dir/$stage.odb
if {![file exists $database]} {
  error "parasitics: $database is missing"
}
read_db $database
puts "parasitics: $level read from $database"

# Find whether the level has wires yet
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    set routed 1
    break
  }
}

# Extract from the routes, or estimate from the placement before routing
file mkdir $out_dir
source $repo/flow/common/wire_rc.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$level.spef
  set origin "extracted from the routes in $stage.odb"
} else {
  estimate_parasitics -placement -spef_file $out_dir/$level.spef
  set origin "estimated from the placement in $stage.odb"
}
# Leave fill, decap and tap cells out of the netlist, since they have no logic to simulate
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match -nocase "*FILLER*" [$master getName]] || [string match -nocase "DECAP*" [$master getName]] || [string match -nocase "TAPCELL*" [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/$level.v
set file [open $out_dir/$level.source w]
puts $file $origin
close $file
puts "parasitics: $out_dir/$level.v and $out_dir/$level.spef, $origin"
