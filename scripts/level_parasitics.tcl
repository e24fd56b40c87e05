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

# Take sign-off's extraction where it is given, else extract from the routes or estimate from the placement
file mkdir $out_dir
source $repo/flow/common/wire_rc.tcl
set signoff_spef [expr {[info exists ::env(SIGNOFF_SPEF)] ? $::env(SIGNOFF_SPEF) : ""}]
if {$signoff_spef ne ""} {
  if {![file exists $signoff_spef]} {
    error "parasitics: $signoff_spef is missing"
  }
  if {!$routed} {
    error "parasitics: $database has no routes for $signoff_spef to belong to"
  }
  # A build without the Makefile's rule for it can keep an extraction older than its database
  if {[file mtime $signoff_spef] < [file mtime $database]} {
    error "parasitics: $signoff_spef is older than $database"
  }
  set file [open $signoff_spef]
  set header [read $file 4096]
  close $file
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne $level} {
    error "parasitics: $signoff_spef is not an extraction of $level"
  }
  file copy -force $signoff_spef $out_dir/$level.spef
  set origin "sign-off's extraction in $signoff_spef"
} elseif {$routed} {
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
