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

# Keep the top's cells out of the margins on the encoders' outer sides, where no pin stands
# Placement left stray cells there, each far from the rest of the top's logic and from any spare cluster.
# The blockages are soft, since the rows' end caps stand under them, so repair buffers and spares may still stand there.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsc_enc"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    set strips [list [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]]
  } else {
    set strips [list [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]]
  }
  if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
    lappend strips [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  } else {
    lappend strips [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  }
  foreach strip $strips {
    [odb::dbBlockage_create $block {*}$strip] setSoft
  }
  puts "floorplan: margins of [$inst getName] on its outer sides kept free of cells"
}

# Fence a set of cells into a box
proc fence_cells {block name box insts} {
  set fence [odb::dbRegion_create $block $name]
  set dbu [ord::microns_to_dbu 1.0]
  lassign $box fx0 fy0 fx1 fy1
  odb::dbBox_create $fence [expr {round($fx0 * $dbu)}] [expr {round($fy0 * $dbu)}] [expr {round($fx1 * $dbu)}] [expr {round($fy1 * $dbu)}]
  set group [odb::dbGroup_create $fence $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: [llength $insts] cells fenced as $name at [format "%.1f %.1f" [expr {($fx0 + $fx1) / 2}] [expr {($fy0 + $fy1) / 2}]]"
}

# Fence the root clock mux into the central channel at the die centre
set root_insts {}
foreach inst [$block getInsts] {
  if {[string match $clock_root_cells [$inst getName]]} {
    lappend root_insts $inst
  }
}
fence_cells $block clock_root $clock_root_box $root_insts

# Fence the divider beside it: the divider flop, the register clock mux, and the logic cells between them
set divider_insts {}
set divider_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $divider_mux_cells $name]} {
    lappend divider_insts $inst
  } elseif {[string match $divider_cells $name] && [[$inst getMaster] isSequential]} {
    lappend divider_insts $inst
    lappend divider_flops $inst
  }
}
if {[llength $divider_flops] != 1} {
  error "floorplan: [llength $divider_flops] divider flops match $divider_cells"
}
foreach iterm [[lindex $divider_flops 0] getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![[$inst getMaster] isSequential] && [lsearch -exact $divider_insts $inst] < 0} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach next [[$out getNet] getITerms] {
            if {[string match $divider_mux_cells [[$next getInst] getName]]} {
              lappend divider_insts $inst
              break
            }
          }
        }
      }
    }
  }
}
fence_cells $block clock_divider $divider_box [lsort -unique $divider_insts]

# Taps, then pins and grid
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Put the pins where release 1.1 put them, since chip integration routes to them
# The pin placer places by the netlist's connections, and the new RTL moved 201 of the top's pins.
source $flow_dir/dsc_top/pins.tcl
source $flow_dir/dsc_top/grid.tcl
