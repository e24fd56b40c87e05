# Hand-off parasitics of a routed level, extracted by the open flow's extractor from the level's DEF
#
# The layout tool's own extraction (final.spef) gave about 9% more wire capacitance and 2% less resistance in
# total than sign-off's on the same routes (run 109), which moved the reference registers of the port budgets
# and up to 6.6 ps of port slack. The hand-off carries parasitics of the extractor that sign-off uses instead.

foreach name {LEVEL BUILD_DIR SPEF THREADS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "handoff spef: $name is not set"
  }
}
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source [file normalize [file dirname [info script]]]/platform.tcl
source [file normalize [file dirname [info script]]]/spef.tcl

# Read the technology, cells, SRAMs and, at the top, the partitions' abstracts, then the routed level
set block_lefs {}
if {$level eq "dsc_top"} {
  foreach partition {dsc_enc dsc_fetch} {
    lappend block_lefs [file dirname $build_dir]/$partition/$partition.lef
  }
}
foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs $block_lefs] {
  if {![file exists $lef]} {
    error "handoff spef: $lef is missing"
  }
  read_lef $lef
}
read_def $build_dir/final.def

# The technology LEF gives the cut layers no resistance: give them the platform's via resistances
set file [open $platform_dir/setRC.tcl]
set text [read $file]
close $file
set cuts 0
foreach {- layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "handoff spef: no cut layer $layer in the technology"
  }
  # The platform gives kilohms, the database takes ohms
  $cut setResistance [expr {$value * 1000.0}]
  incr cuts
}
if {!$cuts} {
  error "handoff spef: no via resistance in $platform_dir/setRC.tcl"
}

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
set_spef_divider $::env(SPEF)
puts "handoff spef: $level extracted from $build_dir/final.def with $cuts cut resistances, written to $::env(SPEF)"
