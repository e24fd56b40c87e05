# Spare cell clusters

# Spare names: spare_c<cluster>_<type>_<index>, with the type from the level's cluster list, flop_<clock> for
# flops and tie for their tie cells, so that an ECO script finds a spare by query.
set spare_prefix spare_

proc spare_name {cluster type index} {
  return [format "%sc%02d_%s_%d" $::spare_prefix $cluster $type $index]
}

proc is_spare {inst} {
  return [string match "${::spare_prefix}c*" [$inst getName]]
}

proc is_physical_only {master} {
  set name [$master getName]
  return [expr {[$master getType] ne "CORE" || [string match TAPCELL* $name] || [string match FILLER* $name]
    || [string match DECAP* $name] || [string match TIE* $name]}]
}

# The level's own standard cells: no macro, tap, fill, tie or spare
proc own_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_physical_only $master] && ![is_spare $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop_master {name} {
  return [expr {[string match SDFH* $name] || [string match DFFHQN* $name] || [string match DFFLQN* $name]}]
}

# Follow a flop's clock back through clock gates to the ungated net of its clock
proc ungated_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

# Free stretches of each row, in sites
# Macros with their keep-out, placement blockages, fence regions and fixed cells are taken out.
proc spare_row_space {block} {
  set rects {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set keepout [ord::microns_to_dbu [expr {[$master getName] in $::sram_masters ? $::spare_sram_keepout : $::spare_block_keepout}]]
      lappend rects [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [$row getSpacing]
    set x0 [$box xMin]
    set sites [$row getSiteCount]
    set used {}
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$ry1 <= [$box yMin] || $ry0 >= [$box yMax] || $rx1 <= $x0 || $rx0 >= [$box xMax]} {
        continue
      }
      set first [expr {max(0, int(floor(double($rx0 - $x0) / $site_width)))}]
      set last [expr {min($sites, int(ceil(double($rx1 - $x0) / $site_width)))}]
      lappend used [list $first $last]
    }
    lappend rows [dict create row $row x0 $x0 y0 [$box yMin] y1 [$box yMax] site $site_width sites $sites used $used]
  }
  return $rows
}

# Nearest free stretch of a row for a cell of the given sites, or an empty list
proc spare_row_fit {row_info centre_x width gap} {
  set x0 [dict get $row_info x0]
  set site [dict get $row_info site]
  set sites [dict get $row_info sites]
  set want [expr {int(round(double($centre_x - $x0) / $site - $width / 2.0))}]
  set want [expr {max(0, min($sites - $width, $want))}]
  for {set step 0} {$step < $sites} {incr step} {
    foreach candidate [list [expr {$want - $step}] [expr {$want + $step}]] {
      if {$candidate < 0 || $candidate + $width > $sites} {
        continue
      }
      set free 1
      foreach span [dict get $row_info used] {
        lassign $span first last
        if {$candidate < $last + $gap && $candidate + $width + $gap > $first} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return ""
}

# Place one cell of a cluster on the free site nearest the cluster's target
# Rows are searched outwards from the target's, so that the cell lands on the nearest free site in both
# directions, and the search stops at the reach.
proc spare_place {rows_var inst target gap} {
  upvar $rows_var rows
  lassign $target tx ty
  set master [$inst getMaster]
  set limit [ord::microns_to_dbu $::spare_reach]
  set candidates {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row_info [lindex $rows $index]
    set dy [expr {abs(([dict get $row_info y0] + [dict get $row_info y1]) / 2 - $ty)}]
    if {$dy <= $limit} {
      lappend candidates [list $dy $index]
    }
  }
  set best_cost ""
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy index
    if {$best_cost ne "" && double($dy) * $dy >= $best_cost} {
      break
    }
    set row_info [lindex $rows $index]
    set width [expr {[$master getWidth] / [dict get $row_info site]}]
    set start [spare_row_fit $row_info $tx $width $gap]
    if {$start eq ""} {
      continue
    }
    set x [expr {[dict get $row_info x0] + $start * [dict get $row_info site]}]
    set dx [expr {abs($x + [$master getWidth] / 2 - $tx)}]
    set cost [expr {double($dx) * $dx + double($dy) * $dy}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best [list $index $start $width $x]
    }
  }
  if {$best eq "" || $best_cost > double($limit) * $limit} {
    error "spares: no free site for [$inst getName] within $::spare_reach um of [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] um"
  }
  lassign $best index start width x
  set row_info [lindex $rows $index]
  set row [dict get $row_info row]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [dict get $row_info y0]
  $inst setPlacementStatus FIRM
  dict lappend row_info used [list $start [expr {$start + $width}]]
  lset rows $index $row_info
}

# Name a clock net by the constraints' clock on its loads, without underscores, scan_clk last
proc clock_label {net} {
  set names {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      foreach clock [get_property $pin clocks] {
        lappend names [get_full_name $clock]
      }
      if {[llength $names]} {
        break
      }
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] > 1} {
    set names [lsearch -all -inline -not -exact $names scan_clk]
  }
  if {[llength $names] == 0} {
    return [string map {_ {} / {} . {} [ {} ] {}} [$net getName]]
  }
  return [string map {_ {}} [lindex $names 0]]
}

# Clocks whose registers stand in the area of a point, each as its ungated net
# A clock counts where its registers within reach number at least spare_flop_registers, or a quarter of all
# its registers for a small clock. A spare flop beside a few stray registers would stretch the clock's tree.
proc clocks_near {flops point reach} {
  lassign $point px py
  set all {}
  set near {}
  foreach flop $flops {
    set net [ungated_clock_net $flop]
    if {$net eq "NULL"} {
      continue
    }
    dict incr all $net
    lassign [inst_centre $flop] x y
    if {hypot($x - $px, $y - $py) <= $reach} {
      dict incr near $net
    }
  }
  set nets {}
  dict for {net count} $near {
    if {$count >= min($::spare_flop_registers, [dict get $all $net] / 4)} {
      lappend nets $net
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}

# Build one cluster at a target point: the level's spare gates, a scan flop on each clock near it, and their ties
proc spare_cluster {rows_var cluster target flops with_flops contents} {
  upvar $rows_var rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::spare_reach]
  set members {}
  foreach {type master_name count} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend members [odb::dbInst_create $block $master [spare_name $cluster $type $index]]
    }
  }

  # Add a scan flop on each clock with registers in reach
  if {$with_flops} {
    set flop_master [$db findMaster $::spare_flop_master]
    set scan_enable [[$block findBTerm scan_en] getNet]
    foreach net [clocks_near $flops $target $reach] {
      set flop [odb::dbInst_create $block $flop_master [spare_name $cluster flop_[clock_label $net] 0]]
      [$flop findITerm CLK] connect $net
      [$flop findITerm SE] connect $scan_enable
      lappend members $flop
    }
  }

  # Tie every input but clock and scan pins, a stated number of inputs to each tie cell
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm getName] ni {CLK SE SI}} {
        lappend inputs $iterm
      }
    }
  }
  set tie_master [$db findMaster [lindex $::tie_low 0]]
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master [spare_name $cluster tie $index]]
    set net [odb::dbNet_create $block "[spare_name $cluster tie $index]_net"]
    [$tie findITerm [lindex $::tie_low 1]] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }

  # Place the cluster round its target, biggest cells first
  set sized {}
  foreach inst [concat $members $ties] {
    lappend sized [list [[$inst getMaster] getWidth] $inst]
  }
  foreach entry [lsort -integer -decreasing -index 0 $sized] {
    spare_place rows [lindex $entry 1] $target $::spare_gap
  }

  # Keep repair from sizing or removing the gates and ties. Flops stay free, since the tree builder
  # stops on a flop that it may not touch.
  foreach inst [concat $members $ties] {
    if {![string match "*_flop_*" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return [concat $members $ties]
}

proc cluster_centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Centres of the clusters already in the block
proc spare_centres {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp "^${::spare_prefix}c(\\d+)_" [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
      regexp "^${::spare_prefix}c(\\d+)_" [$inst getName] -> cluster
      dict lappend groups [scan $cluster %d] $inst
    }
  }
  set centres {}
  foreach cluster [lsort -integer [dict keys $groups]] {
    lappend centres $cluster [cluster_centre [dict get $groups $cluster]]
  }
  return $centres
}

# SRAM keep-outs, where the pin gaps are left to hold buffers
proc sram_keepouts {block} {
  set rects {}
  set keepout [ord::microns_to_dbu $::spare_sram_keepout]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      set box [$inst getBBox]
      lappend rects [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
  }
  return $rects
}

proc in_rects {point rects} {
  lassign $point x y
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Own cells that a cluster must reach: those outside the SRAM keep-outs
# Spares stay out of the pin gaps, so the cells in a gap are reached from the gap's mouth instead.
proc reach_cells {block} {
  set keepouts [sram_keepouts $block]
  set cells {}
  foreach inst [own_cells $block] {
    if {![in_rects [inst_centre $inst] $keepouts]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Own cells farther than the reach from every cluster
proc cells_out_of_reach {block centres} {
  set reach [ord::microns_to_dbu $::spare_reach]
  set far {}
  foreach inst [reach_cells $block] {
    lassign [inst_centre $inst] x y
    set covered 0
    foreach {cluster centre} $centres {
      lassign $centre cx cy
      if {hypot($x - $cx, $y - $cy) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend far $inst
    }
  }
  return $far
}

# Contents of a cluster at a point: the full set, or the sparse set where few of the level's cells are in reach
proc spare_contents {cells point} {
  if {![info exists ::spare_sparse_limit]} {
    return $::spare_cells
  }
  lassign $point px py
  set reach [ord::microns_to_dbu $::spare_reach]
  set near 0
  foreach inst $cells {
    lassign [inst_centre $inst] x y
    if {hypot($x - $px, $y - $py) <= $reach} {
      incr near
    }
  }
  return [expr {$near < $::spare_sparse_limit ? $::spare_cells_sparse : $::spare_cells}]
}

# Points that reach the most cells: each cell's neighbours within the reach, from buckets of the reach's size
proc reach_neighbours {points reach} {
  set buckets {}
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend buckets [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
    incr index
  }
  set neighbours {}
  set index 0
  foreach point $points {
    lassign $point x y
    set bx [expr {$x / $reach}]
    set by [expr {$y / $reach}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          lassign [lindex $points $other] ox oy
          if {hypot($ox - $x, $oy - $y) <= $reach} {
            lappend near $other
          }
        }
      }
    }
    lappend neighbours $near
    incr index
  }
  return $neighbours
}

# Insert clusters in two kinds of place. For dense, one full cluster goes to each square tile of the core
# whose middle has enough of the level's cells in reach. For cover, clusters cover the cells still out of
# reach, each at the cell that reaches the most of them, until none is left. For gates, the covering clusters
# hold no flop, for cells that come after the chains are stitched.
proc insert_spare_clusters {kind} {
  set block [ord::get_db_block]
  set rows [spare_row_space $block]
  set flops {}
  foreach inst [own_cells $block] {
    if {[is_flop_master [[$inst getMaster] getName]] && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  set cells [reach_cells $block]
  set centres [spare_centres $block]
  set cluster [expr {[llength $centres] / 2}]
  set added 0

  # One cluster a dense tile, at the cell nearest the tile's centre
  if {$kind eq "dense"} {
    set core [$block getCoreArea]
    set pitch [ord::microns_to_dbu $::spare_pitch]
    set tiles {}
    foreach inst $cells {
      lassign [inst_centre $inst] x y
      set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
      dict lappend tiles $key $inst
    }
    foreach key [lsort -command {apply {{a b} {
        expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] - [lindex $b 0]}}}} [dict keys $tiles]] {
      lassign $key column row
      set tx [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
      set ty [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
      set nearest ""
      set nearest_distance ""
      foreach inst [dict get $tiles $key] {
        lassign [inst_centre $inst] x y
        set distance [expr {hypot($x - $tx, $y - $ty)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest [list $x $y]
        }
      }
      set contents [spare_contents $cells $nearest]
      if {$contents ne $::spare_cells} {
        continue
      }
      set members [spare_cluster rows $cluster $nearest $flops 1 $contents]
      lappend centres $cluster [cluster_centre $members]
      incr cluster
      incr added
    }
    puts "spares: $added full clusters in tiles of $::spare_pitch um"
    return $added
  }

  # Cover the cells still out of reach
  set reach [ord::microns_to_dbu $::spare_reach]
  set far [cells_out_of_reach $block $centres]
  while {[llength $far] > 0} {
    set points {}
    foreach inst $far {
      lappend points [inst_centre $inst]
    }
    set neighbours [reach_neighbours $points $reach]
    set best 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {[llength [lindex $neighbours $index]] > [llength [lindex $neighbours $best]]} {
        set best $index
      }
    }
    set target [lindex $points $best]
    set near {}
    foreach index [lrange [lindex $neighbours $best] 0 3] {
      set inst [lindex $far $index]
      lappend near "[$inst getName] ([[$inst getMaster] getName])"
    }
    puts "spares: out of reach near [ord::dbu_to_microns [lindex $target 0]] [ord::dbu_to_microns [lindex $target 1]] um: [join $near {, }]"
    set members [spare_cluster rows $cluster $target $flops [expr {$kind eq "cover"}] [spare_contents $cells $target]]
    set centre [cluster_centre $members]
    puts [format "spares: cluster %d at %.1f %.1f um for %d cells out of reach, %.1f um from its aim" $cluster \
      [ord::dbu_to_microns [lindex $centre 0]] [ord::dbu_to_microns [lindex $centre 1]] \
      [llength [lindex $neighbours $best]] [expr {hypot([lindex $centre 0] - [lindex $target 0], [lindex $centre 1] - [lindex $target 1]) / [ord::microns_to_dbu 1.0]}]]
    lappend centres $cluster $centre
    incr cluster
    incr added
    set still {}
    foreach inst $far point $points {
      lassign $point x y
      if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) > $reach} {
        lappend still $inst
      }
    }
    if {[llength $still] == [llength $far]} {
      error "spares: cluster $cluster reaches none of the cells out of reach near [ord::dbu_to_microns [lindex $target 0]] [ord::dbu_to_microns [lindex $target 1]] um"
    }
    set far $still
  }
  puts "spares: $added clusters added to cover the rest, [expr {[llength $centres] / 2}] in all, every own cell within $::spare_reach um of one"
  return $added
}

# Count the spares by type
proc report_spares {block} {
  set counts {}
  set total 0
  foreach inst [$block getInsts] {
    if {[regexp "^${::spare_prefix}c\\d+_(\[a-z0-9]+)_" [$inst getName]] && ![string match "*_tie_*" [$inst getName]]} {
      set master [[$inst getMaster] getName]
      dict incr counts $master
      incr total
    }
  }
  set own [llength [own_cells $block]]
  foreach master [lsort [dict keys $counts]] {
    puts "spares: [dict get $counts $master] $master"
  }
  puts [format "spares: %d spare cells, %.2f%% of %d own cells" $total [expr {100.0 * $total / $own}] $own]
}
