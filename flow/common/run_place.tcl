# Placement stage

source [file dirname [info script]]/session.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl

read_db $build_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/common/wire_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Density from the average over the free core
set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![info exists place_density]} {
  set place_density [format %.2f [expr {min(0.85, $cell_area / $free_area + $place_density_margin)}]]
}
puts "place: cells take [format %.1f [expr {100 * $cell_area / $free_area}]]% of the free core, density $place_density"

# Place once, then put full spare clusters where the level's logic stands
global_placement -density $place_density -skip_io
insert_spare_clusters dense

# Place for timing, then cover the cells still out of a cluster's reach and stitch the chains by location,
# spare flops included. Legalize first, since global placement leaves some of the top's cells over the partitions.
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
detailed_placement
insert_spare_clusters cover
stitch_scan_chains $scan_chains 1000 $scan_band $scan_output_gate
global_connect

# Buffer the ports after the chains, since sign-off wants a buffer between each switching port and its logic,
# the scan outputs' too
buffer_ports
repair_design
detailed_placement
repair_timing -setup -skip_pin_swap

# Cover the buffers of the repair, with gates alone now that the chains are stitched
insert_spare_clusters gates
global_connect
report_spares $block
detailed_placement
check_placement

# Report and save the stage
report_design_area
report_worst_slack -max
report_tns -max
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
puts "place: written $build_dir/placed.odb"
