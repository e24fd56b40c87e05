# Encoder floorplan

set block [ord::get_db_block]
set synchronizers [synchronizer_instances $::env(NETLIST)]

# Size the die from the scan netlist and the SRAMs
set cell_area [standard_cell_area $block $scan_flop_map $synchronizers]
set sram_area [macro_area $block $sram_masters]
set die_width [snap_up [expr {($cell_area + $sram_area) / ($utilization / 100.0) / $die_height}] $die_step_x]
puts "floorplan: cell area [format %.1f $cell_area] um2, die [format %.3f $die_width] x $die_height um"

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
