# Abstract and timing view of a routed partition, one corner a session

source [file dirname [info script]]/session.tcl

read_db $build_dir/final.odb
read_parasitics $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: $::env(VIEW_LEF)"
}
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)
  puts "views: $::env(VIEW_LIB) at the $corner corner"
}
