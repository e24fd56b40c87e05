# Abstract and timing view of a placed partition, one corner a session

source [file dirname [info script]]/session.tcl

read_db $build_dir/placed.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/common/wire_rc.tcl
estimate_parasitics -placement

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: $::env(VIEW_LEF)"
}
write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)
puts "views: $::env(VIEW_LIB) at the $corner corner"
