# Failing setup endpoints by class

source [file dirname [info script]]/flat_design.tcl
set report $::env(REPORT)

# Name the level that holds a pin
proc level_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  if {[regexp {^(u_enc[0-9]+|u_fetch)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Tell whether a pin is on an SRAM, and on which kind
proc sram_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram_* $cell]} {
    return $cell
  }
  return ""
}

# Sort one path end into its class
proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  if {[$end is_gated_clock]} {
    return gating
  }
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return between_clocks
  }
  if {[get_property $start is_port] || [get_property $finish is_port]} {
    return ports
  }
  set names "[get_full_name $start] [get_full_name $finish]"
  set start_sram [sram_of $start]
  set end_sram [sram_of $finish]
  if {[string match */u_loop/* $names] || [string match *u_loop.* $names]} {
    return loop
  }
  if {($start_sram eq "fakeram_256x64" || $end_sram eq "fakeram_256x64") && [string match u_enc* $names]} {
    return loop
  }
  if {$start_sram ne "" || $end_sram ne ""} {
    return sram
  }
  if {[level_of $start] ne [level_of $finish]} {
    return between_levels
  }
  return "inside_[level_of $start]"
}

# Describe a path: logic depth, threshold flavours, and cell against wire delay
proc path_detail {end} {
  set depth 0
  set flavours [dict create R 0 L 0 SL 0 other 0]
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      set same_cell [expr {![get_property $pin is_port] && ![get_property $previous is_port]
        && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous]]}]
      if {$same_cell} {
        set cell_delay [expr {$cell_delay + $step}]
        incr depth
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
          dict incr flavours $flavour
        } else {
          dict incr flavours other
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set total [expr {$cell_delay + $wire_delay}]
  set cell_share [expr {$total > 0 ? 100.0 * $cell_delay / $total : 0.0}]
  return [list $depth [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $cell_share $total]
}

# Gather every failing setup endpoint
set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1]
puts "timing classes: [llength $ends] failing setup endpoints"
set count [dict create]
set total_negative [dict create]
set worst [dict create]
foreach end $ends {
  set class [path_class $end]
  set slack [expr {[$end slack] * 1e12}]
  dict incr count $class
  if {![dict exists $total_negative $class]} {
    dict set total_negative $class 0.0
  }
  dict set total_negative $class [expr {[dict get $total_negative $class] + $slack}]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $end]
  }
}

# Write one row a class, with the worst path's make-up
set file [open $report w]
puts $file "# failing setup endpoints by class, $mode mode, $corner corner, parasitics $parasitics"
puts $file "# class count worst_ps total_ps depth rvt lvt slvt cell_pct data_ps startpoint endpoint"
foreach class [lsort [dict keys $count]] {
  lassign [dict get $worst $class] slack end
  lassign [path_detail $end] depth rvt lvt slvt cell_share data_ps
  set line [format "%s %d %.1f %.1f %d %d %d %d %.0f %.1f %s %s" $class [dict get $count $class] $slack \
    [dict get $total_negative $class] $depth $rvt $lvt $slvt $cell_share $data_ps \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  puts $file $line
  puts "timing classes: $line"
}
puts $file "end [llength $ends] endpoints"
close $file
puts "timing classes: written $report"
