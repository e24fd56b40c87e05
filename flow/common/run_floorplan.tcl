# Floorplan stage

source [file dirname [info script]]/session.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/grid.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock_gates.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $flow_dir/common/wire_rc.tcl
set_dont_use $dont_use_cells

# Give the clock gates the level's cells
if {[info exists clock_gate_cells]} {
  size_clock_gates $clock_gate_cells
}

# Level floorplan: die, SRAMs, taps, pins and grid
source $flow_dir/$level/floorplan.tcl

# Swap the flops for scan flops
swap_scan_flops $synchronizers $scan_flop_map

# Save the stage
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: written $build_dir/floorplan.odb"
