# Top floorplan

set block [ord::get_db_block]
set synchronizers [synchronizer_instances $::env(NETLIST)]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, central channel %.3f um" \
  $die_width $die_height $channel $central_channel]

# Partitions in their columns
foreach {name x y orientation} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: partition $name is missing"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: partition $name ([[$inst getMaster] getName]) at $x $y $orientation"
}

# Packet buffers in the top's logic region, below the fetch
place_sram_row $block $sram_columns $sram_masters left bottom [lindex $sram_orientations 1] $sram_channel $sram_halo $middle_x

# Fence the root clock mux into the central channel at the die centre
set fence [odb::dbRegion_create $block clock_root]
set dbu [ord::microns_to_dbu 1.0]
lassign $clock_root_box fx0 fy0 fx1 fy1
odb::dbBox_create $fence [expr {round($fx0 * $dbu)}] [expr {round($fy0 * $dbu)}] [expr {round($fx1 * $dbu)}] [expr {round($fy1 * $dbu)}]
set group [odb::dbGroup_create $fence clock_root]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match $clock_root_cells [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "floorplan: $fenced root clock mux cells fenced at [format "%.1f %.1f" [expr {($fx0 + $fx1) / 2}] [expr {($fy0 + $fy1) / 2}]]"

# Taps, then pins and grid
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $partition_halo -halo_width_y $partition_halo
place_pin_groups $pin_groups $pin_layers
source $flow_dir/dsc_top/grid.tcl
