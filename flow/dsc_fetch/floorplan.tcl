# Fetch floorplan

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

# Staging banks back to back about the middle
set bank0 [find_sram $block [lindex $sram_orientations 0] $sram_masters]
set bank1 [find_sram $block [lindex $sram_orientations 2] $sram_masters]
set dbu [expr {double([ord::microns_to_dbu 1.0])}]
set bank_width [expr {[[$bank0 getMaster] getWidth] / $dbu}]
set middle [expr {$die_width / 2}]
set y [expr {$core_margin}]
set x0 [snap_down [expr {$middle - $sram_back_gap / 2 - $bank_width}] 0.054]
set x1 [snap_up [expr {$middle + $sram_back_gap / 2}] 0.054]
set y [track_aligned_y [$bank0 getMaster] $y [lindex $sram_orientations 1] up]
place_macro -macro_name [$bank0 getName] -location [list $x0 $y] -orientation [lindex $sram_orientations 1] -exact
place_macro -macro_name [$bank1 getName] -location [list $x1 $y] -orientation [lindex $sram_orientations 3] -exact
foreach bank [list $bank0 $bank1] {
  $bank setPlacementStatus FIRM
  lassign [$bank getLocation] bank_x bank_y
  puts [format "floorplan: SRAM %s at %.3f %.3f %s" [$bank getName] [expr {$bank_x / $dbu}] [expr {$bank_y / $dbu}] [$bank getOrient]]
}

# Keep the placer out of the gaps in front of the pins, which the hold buffers need later
set bank_top [expr {$y + [[$bank0 getMaster] getHeight] / $dbu}]
foreach gap_x [list [expr {$x0 - $sram_channel}] [expr {$x1 + $bank_width}]] {
  set gap [odb::dbBlockage_create $block [ord::microns_to_dbu $gap_x] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu [expr {$gap_x + $sram_channel}]] [ord::microns_to_dbu $bank_top]]
  $gap setSoft
}

# Taps, then pins and grid
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $sram_halo -halo_width_y $sram_halo
place_pin_groups $pin_groups $pin_layers
build_partition_grid $grid_pin_layer
