# Floorplan helpers

proc block_instances {block masters} {
  set found {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc master_area_um2 {master} {
  set dbu [ord::microns_to_dbu 1.0]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Area of the standard cells, with each plain flop counted at its scan twin's size
proc standard_cell_area {block scan_flop_map synchronizers} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName] $scan_flop_map]
    if {$twin ne "" && ![is_synchronizer_flop [$inst getName] $synchronizers]} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [master_area_um2 $master]}]
  }
  return $area
}

proc macro_area {block masters} {
  set area 0.0
  foreach inst [block_instances $block $masters] {
    set area [expr {$area + [master_area_um2 [$inst getMaster]]}]
  }
  return $area
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Find the SRAM of each wrapper pattern, each exactly once
proc find_sram {block pattern masters} {
  set found {}
  foreach inst [block_instances $block $masters] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: SRAM pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Shift a macro's y onto the tracks of its pins on horizontal layers, up or down
# The router finds no access to a pin between tracks, and place_macro -exact keeps the place it is given.
proc track_aligned_y {master y orientation direction} {
  set block [ord::get_db_block]
  set dbu [ord::microns_to_dbu 1.0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          continue
        }
        lassign [$grid getGridPatternY 0] origin count step
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orientation in {MX R180}} {
          set pin_y [expr {[$master getHeight] - $pin_y}]
        }
        set y_dbu [expr {round($y * $dbu)}]
        set offset [expr {($y_dbu + $pin_y - $origin) % $step}]
        if {$offset == 0} {
          return $y
        }
        set shift [expr {$direction eq "down" ? -$offset : $step - $offset}]
        return [expr {double($y_dbu + $shift) / $dbu}]
      }
    }
  }
  return $y
}

# Place the SRAM columns from one core edge inward, each flush with the south or north core edge
# Columns are set on the placement grid so that the rows beside them stay whole sites.
# A start other than the core edge may be given for a row inside the core.
proc place_sram_row {block columns masters edge flush orientation channel halo {start ""}} {
  set dbu [ord::microns_to_dbu 1.0]
  set core [$block getCoreArea]
  set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]
  set core_left [expr {$start eq "" ? double([$core xMin]) / $dbu : $start}]
  set core_right [expr {$start eq "" ? double([$core xMax]) / $dbu : $start}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set core_top [expr {double([$core yMax]) / $dbu}]
  set offset 0.0
  set placed {}
  foreach column $columns {
    set column_width 0.0
    foreach pattern $column {
      set master [[find_sram $block $pattern $masters] getMaster]
      set column_width [expr {max($column_width, double([$master getWidth]) / $dbu)}]
    }
    if {$edge eq "left"} {
      set x [snap_up [expr {$core_left + $offset}] $site_width]
      set offset [expr {$x - $core_left}]
    } else {
      set x [snap_down [expr {$core_right - $offset - $column_width}] $site_width]
      set offset [expr {$core_right - $x - $column_width}]
    }
    set y [expr {$flush eq "top" ? $core_top : $core_bottom}]
    foreach pattern $column {
      set inst [find_sram $block $pattern $masters]
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      if {$flush eq "top"} {
        set y [expr {$y - $height}]
      }
      set y [track_aligned_y [$inst getMaster] $y $orientation [expr {$flush eq "top" ? "down" : "up"}]]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      lappend placed [list [$inst getName] $x $y $orientation]
      set y [expr {$flush eq "top" ? $y - 2 * $halo : $y + $height + 2 * $halo}]
    }
    # Keep the placer out of the gap in front of the pins, which the hold buffers need later
    set column_bottom [expr {min($y, $flush eq "top" ? $core_top : $core_bottom)}]
    set column_top [expr {max($y, $flush eq "top" ? $core_top : $core_bottom)}]
    set gap_x [expr {$edge eq "left" ? $x + $column_width : $x - $channel}]
    set gap [odb::dbBlockage_create $block [ord::microns_to_dbu $gap_x] [ord::microns_to_dbu $column_bottom] \
      [ord::microns_to_dbu [expr {$gap_x + $channel}]] [ord::microns_to_dbu $column_top]]
    $gap setSoft
    set offset [expr {$offset + $column_width + $channel}]
  }
  foreach line $placed {
    lassign $line name x y orientation
    puts [format "floorplan: SRAM %s at %.3f %.3f %s" $name $x $y $orientation]
  }
  return $placed
}

# Constrain each pin group to its stretch of an edge, then place the pins
proc place_pin_groups {groups layers} {
  set block [ord::get_db_block]
  set dbu [ord::microns_to_dbu 1.0]
  set die [$block getDieArea]
  foreach group $groups {
    lassign $group patterns edge start end
    if {$edge in {left right}} {
      set length [expr {double([$die dy]) / $dbu}]
    } else {
      set length [expr {double([$die dx]) / $dbu}]
    }
    set ports {}
    foreach port [get_ports $patterns] {
      lappend ports [get_full_name $port]
    }
    set region "$edge:[format %.2f [expr {$start * $length}]]-[format %.2f [expr {$end * $length}]]"
    set_io_pin_constraint -pin_names $ports -region $region
    puts "floorplan: [llength $ports] pins from [lindex $ports 0] on $region"
  }
  lassign $layers horizontal vertical
  place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks
}
