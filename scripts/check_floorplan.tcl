# Floorplan and scan check of a placed level

set level $::env(LEVEL)
set repo [file normalize [file dirname [info script]]/..]
set flow_dir $repo/flow
source $flow_dir/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/spares.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "check: $name PASS $detail"
  } else {
    puts "check: $name FAIL $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_tap {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Limits that the specification locks for this level
proc locked_routing {level key} {
  global repo
  set file [open $repo/signoff/$level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp "\\n\\\[routing\\\]\[^\\\[\]*\\n$key = \"(\[A-Za-z0-9\]+)\"" $text -> value]} {
    error "check: no $key under \[routing\] in signoff/$level.limits.toml"
  }
  return $value
}

# Routing layers of the flow against the locked limits
set top_layer [locked_routing $level top_layer]
set top_supply_layer [locked_routing $level top_supply_layer]
lassign [split $signal_layers -] low_layer high_layer
result routing_layers [expr {$high_layer eq $top_layer}] "signals $signal_layers, top layer $top_layer"

set tech [ord::get_db_tech]
set top_routing_level [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer"

set supply_layers {}
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[lsearch -exact $supply_layers [$layer getName]] < 0} {
        lappend supply_layers [$layer getName]
      }
      if {[$layer getRoutingLevel] > $top_supply_level} {
        incr high_supply
      }
    }
  }
}
result grid_layers [expr {$high_supply == 0 && [lsearch -exact $supply_layers $top_supply_layer] >= 0}] \
  "grid on [lsort $supply_layers], top supply layer $top_supply_layer"

# Utilization: cells and SRAMs over the outline, or over the top's own logic region
set die [$block getDieArea]
if {[info exists utilization_region]} {
  lassign $utilization_region rx0 ry0 rx1 ry1
} else {
  lassign [box_um $die] rx0 ry0 rx1 ry1
}
set region_area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
set used_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {[$master getName] ni {dsc_enc dsc_fetch}} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set width [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set height [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$width > 0 && $height > 0} {
      set used_area [expr {$used_area + $width * $height}]
    }
  }
}
set used [expr {100.0 * $used_area / $region_area}]
set low [expr {$utilization - 5}]
set high [expr {$utilization + 12}]
result utilization [expr {$used >= $low && $used <= $high}] \
  [format "%.1f%% of %.0f um2, aim %s%% at the floorplan, allowed %s to %s" $used $region_area $utilization $low $high]

# Macros inside the core, on the grid, apart and fixed
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
result macros_legal [expr {[llength $faults] == 0}] "[llength $macros] macros[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"

# SRAM orientation: as planned, with the pin edge facing core area that no other macro takes
proc planned_orientation {name orientations} {
  foreach {pattern orientation} $orientations {
    if {[string match $pattern $name]} {
      return $orientation
    }
  }
  return ""
}

set faults {}
set gaps {}
set channel [ord::microns_to_dbu $sram_channel]
foreach inst [block_instances $block $sram_masters] {
  set name [$inst getName]
  set planned [planned_orientation $name $sram_orientations]
  if {[$inst getOrient] ne $planned} {
    lappend faults "$name is [$inst getOrient], not $planned"
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pin_x $x
    }
  }
  set east [expr {[lindex [lsort -integer $pin_x] 0] > ([$box xMin] + [$box xMax]) / 2}]
  if {$east} {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  } else {
    set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < [$core xMin] || $fx1 > [$core xMax]} {
    lappend faults "$name faces the core edge"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMin] < $fx1 && [$obox xMax] > $fx0 && [$obox yMin] < $fy1 && [$obox yMax] > $fy0} {
      lappend faults "[$other getName] stands in front of $name"
    }
  }
  lappend gaps [list $name $fx0 $fy0 $fx1 $fy1]
}
result sram_orientation [expr {[llength $faults] == 0}] "[llength [block_instances $block $sram_masters]] SRAMs, pins facing the logic[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"

# Gaps in front of the SRAM pins left to hold buffers: logic takes at most a tenth of each
set crowded {}
set fullest 0.0
foreach gap $gaps {
  lassign $gap name gx0 gy0 gx1 gy1
  set taken 0.0
  foreach cell $cells {
    if {[is_tap $cell]} {
      continue
    }
    set cbox [$cell getBBox]
    set width [expr {min([$cbox xMax], $gx1) - max([$cbox xMin], $gx0)}]
    set height [expr {min([$cbox yMax], $gy1) - max([$cbox yMin], $gy0)}]
    if {$width > 0 && $height > 0} {
      set taken [expr {$taken + double($width) * $height}]
    }
  }
  set share [expr {$taken / (double($gx1 - $gx0) * ($gy1 - $gy0))}]
  set fullest [expr {max($fullest, $share)}]
  if {$share > 0.1} {
    lappend crowded [format "%s %.0f%%" $name [expr {100 * $share}]]
  }
}
result sram_gaps [expr {[llength $crowded] == 0}] \
  [format "logic takes at most %.1f%% of a gap in front of SRAM pins%s" [expr {100 * $fullest}] [expr {[llength $crowded] ? ": [join $crowded {, }]" : ""}]]

# Keep-outs: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu $sram_halo]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMin] < [lindex $keepout 2] && [$cbox xMax] > [lindex $keepout 0] \
        && [$cbox yMin] < [lindex $keepout 3] && [$cbox yMax] > [lindex $keepout 1]} {
      incr intruders
    }
  }
}
result keepouts [expr {$intruders == 0}] "$intruders cells within $sram_halo um of a macro"

# Pins on their edges and stretches
set misplaced {}
set placed_pins 0
foreach group $pin_groups {
  lassign $group patterns edge start end
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend misplaced "[$bterm getName] unplaced"
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
      right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
      bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
      top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
    }
    if {!$on_edge || $along < $start - 0.01 || $along > $end + 0.01} {
      lappend misplaced "[$bterm getName] off $edge [format %.2f-%.2f $start $end]"
    }
    incr placed_pins
  }
}
set unplanned 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr unplanned
  }
}
set unplanned [expr {$unplanned - $placed_pins}]
result pin_sides [expr {[llength $misplaced] == 0 && $unplanned == 0}] \
  "$placed_pins pins in their groups, $unplanned outside any group[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"

# Supplies: every supply pin on its net, each net whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supplies
      }
    }
  }
}
result supply_pins [expr {$open_supplies == 0}] "$open_supplies supply pins off their nets"
foreach net {VDD VSS} {
  set whole [expr {![catch {check_power_grid -net $net} message]}]
  result grid_$net $whole [expr {$whole ? "connected" : $message}]
}

# Taps within 30 um along each row
set taps {}
foreach cell $cells {
  if {[is_tap $cell]} {
    lassign [$cell getLocation] x y
    dict lappend taps $y $x
  }
}
set far 0
set reach [ord::microns_to_dbu 30.0]
foreach cell $cells {
  if {[is_tap $cell]} {
    continue
  }
  set box [$cell getBBox]
  set y [$box yMin]
  set near 0
  if {[dict exists $taps $y]} {
    foreach x [dict get $taps $y] {
      if {abs($x - [$box xMin]) <= $reach || abs($x - [$box xMax]) <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    incr far
  }
}
result taps [expr {$far == 0}] "$far cells farther than 30 um from a tap in their row"

# Scan: every flop but the synchronizer stages is a scan flop
set synchronizers [synchronizer_instances $::env(BUILD_DIR)/synth.v]
set plain {}
set scan_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[$cell findITerm SI] ne "NULL"} {
    lappend scan_flops $cell
  } elseif {[string match DFF* $master] && ![is_synchronizer_flop [$cell getName] $synchronizers]} {
    lappend plain [$cell getName]
  }
}
result scan_swap [expr {[llength $plain] == 0}] "[llength $scan_flops] scan flops, [llength $plain] plain flops outside synchronizers"

# An AND gate that the level's gate port enables, on the chain's side
proc is_output_gate {inst pin} {
  global scan_output_gate block
  if {$scan_output_gate eq "" || ![string match AND2* [[$inst getMaster] getName]] || $pin ne "A"} {
    return 0
  }
  set net [[$inst findITerm B] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_output_gate} {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set driver [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $driver
  }
  return 0
}

# Follow a net through buffers, inverters and output gates to the scan inputs and ports that it reaches
proc scan_reach {net} {
  set reached {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend reached [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [is_output_gate $inst $pin]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $reached
}

# Trace each chain from its input port to its output port
set chained 0
set faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "chain $chain has no input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$length <= [llength $scan_flops]} {
    set flops {}
    set ports {}
    foreach hit [scan_reach $net] {
      lassign $hit kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } else {
        lappend ports $object
      }
    }
    if {[llength $flops] == 0} {
      set ended [expr {"scan_out\[$chain\]" in $ports}]
      break
    }
    if {[llength $flops] > 1} {
      lappend faults "chain $chain forks after $length flops"
      break
    }
    incr length
    set net [[[lindex $flops 0] findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    lappend faults "chain $chain breaks after $length flops at net [$net getName]"
  }
  if {$length > 1000} {
    lappend faults "chain $chain has $length flops"
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != [llength $scan_flops]} {
  lappend faults "[expr {[llength $scan_flops] - $chained}] scan flops in no chain"
}
result scan_chains [expr {[llength $faults] == 0}] \
  "$scan_chains chains of [join $lengths {, }] flops[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"

# Scan enable reaches every scan flop through buffers and pairs of inverters
set enable_net [[$block findBTerm scan_en] getNet]
set enabled 0
set inverted 0
set gate_enables 0
set queue [list [list $enable_net 0]]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net parity
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match ICG* $master]} {
      incr gate_enables
      if {$parity} {
        incr inverted
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      if {$parity} {
        incr inverted
      } else {
        incr enabled
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $flip]
        }
      }
    }
  }
}
result scan_enable [expr {$enabled == [llength $scan_flops] && $inverted == 0}] \
  "$enabled of [llength $scan_flops] scan enables and $gate_enables clock gate test enables on scan_en, $inverted inverted"

# Spares: each cluster holds its set, about 2% of the level's own cells in all
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}c(\\d+)_(\[a-z0-9\]+)_" [$inst getName]] && ![string match "*_tie_*" [$inst getName]]} {
    regexp "^${spare_prefix}c(\\d+)_(\[a-z0-9\]+)_" [$inst getName] -> cluster type
    dict lappend clusters [scan $cluster %d] $inst
  }
}
set sets [list $spare_cells]
if {[info exists spare_cells_sparse]} {
  lappend sets $spare_cells_sparse
}
set faults {}
set total 0
set full 0
set flop_count 0
foreach cluster [lsort -integer [dict keys $clusters]] {
  set counts {}
  foreach inst [dict get $clusters $cluster] {
    incr total
    set master [[$inst getMaster] getName]
    if {[string match "*_flop_*" [$inst getName]]} {
      incr flop_count
      if {$master ne $spare_flop_master} {
        lappend faults "[$inst getName] is $master"
      }
    } else {
      dict incr counts $master
    }
  }
  set matched 0
  foreach set $sets {
    set want {}
    foreach {type master count} $set {
      dict incr want $master $count
    }
    if {[lsort -stride 2 -index 0 $want] eq [lsort -stride 2 -index 0 $counts]} {
      set matched 1
      if {$set eq $spare_cells} {
        incr full
      }
    }
  }
  if {!$matched} {
    lappend faults "cluster $cluster holds [lsort -stride 2 -index 0 $counts]"
  }
}
set own [llength [own_cells $block]]
set share [expr {$own ? 100.0 * $total / $own : 0.0}]
if {$share < 1.5 || $share > 2.5} {
  lappend faults [format "%.2f%% of the own cells, outside 1.5%% to 2.5%%" $share]
}
result spare_count [expr {[dict size $clusters] > 0 && [llength $faults] == 0}] \
  [format "%d clusters (%d full), %d spares with %d flops, %.2f%% of %d own cells%s" [dict size $clusters] $full $total \
    $flop_count $share $own [expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]]

# Spares within reach of every own cell outside the SRAM keep-outs, with room for legalization
set tolerance 2.0
set centres {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  lappend centres $cluster [cluster_centre [dict get $clusters $cluster]]
}
set reach_um $spare_reach
set spare_reach [expr {$reach_um + $tolerance}]
set far [cells_out_of_reach $block $centres]
set spare_reach $reach_um
set worst 0.0
foreach inst $far {
  lassign [inst_centre $inst] x y
  set nearest ""
  foreach {cluster centre} $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest eq "" ? 1e9 : $nearest)}]
}
result spare_reach [expr {[dict size $clusters] > 0 && [llength $far] == 0}] \
  [format "%d cells farther than %.0f um (and %.0f for legalization) from a cluster%s" [llength $far] $reach_um $tolerance \
    [expr {[llength $far] ? [format ", worst %.1f um" $worst] : ""}]]

# Spare inputs tied, gates and ties kept from repair, flops on an ungated clock
set faults {}
foreach cluster [dict keys $clusters] {
  foreach inst [dict get $clusters $cluster] {
    set name [$inst getName]
    set is_flop [string match "*_flop_*" $name]
    if {!$is_flop && ![$inst isDoNotTouch]} {
      lappend faults "$name not kept from repair"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {!$is_flop && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend faults "$name/$pin drives a load"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$is_flop && $pin eq "CLK"} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [[[$other getInst] getMaster] getName]
            }
          }
        }
        if {$net eq "NULL" || [string match ICG* $driver]} {
          lappend faults "$name/CLK not on an ungated clock"
        }
        continue
      }
      if {$is_flop && $pin in {SE SI}} {
        continue
      }
      set tie ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            set tie [$other getInst]
          }
        }
      }
      if {$tie eq ""} {
        lappend faults "$name/$pin not tied"
      } elseif {[llength [$net getITerms]] - 1 > $spare_tie_fanout} {
        lappend faults "[$tie getName] ties [expr {[llength [$net getITerms]] - 1}] inputs"
      }
    }
  }
}
result spare_ties [expr {[llength $faults] == 0}] \
  "[llength $faults] faults in ties, repair keep-outs and clocks[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

puts "check: $level [expr {$failures ? "FAILED with $failures faults" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
