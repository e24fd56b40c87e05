# Final stage: the routed level's database, DEF, netlist and parasitics

source [file dirname [info script]]/session.tcl

read_db $build_dir/eco.odb
source $flow_dir/common/wire_rc.tcl
check_placement
report_design_area

# Write the layout, which the extraction reads as DEF
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: written $build_dir/final.odb, final.def and final.v"

# Extract for the timing runs and views as sign-off extracts
extract_from_def $build_dir $build_dir/final.spef $build_dir/final_extract.log
puts "final: written $build_dir/final.spef"
