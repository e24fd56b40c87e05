# Encoder floorplan

set block [ord::get_db_block]
set synchronizers [synchronizer_instances $::env(NETLIST)]

# Report the starting utilization of the fixed outline
set cell_area [standard_cell_area $block $scan_flop_map $synchronizers]
set sram_area [macro_area $block $sram_masters]
set start_utilization [expr {100.0 * ($cell_area + $sram_area) / ($die_width * $die_height)}]
puts [format "floorplan: cell area %.1f um2, SRAM area %.1f um2, die %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $sram_area $die_width $die_height $start_utilization]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM row away from the pins
place_sram_row $block $sram_columns $sram_masters $sram_edge $sram_flush [lindex $sram_orientations 1] $sram_channel $sram_halo

# Taps, then pins and grid
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $sram_halo -halo_width_y $sram_halo
place_pin_groups $pin_groups $pin_layers
build_partition_grid $grid_pin_layer
