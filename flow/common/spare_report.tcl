# Spare cell report of a routed level for the hand-off

source [file dirname [info script]]/session.tcl
source $flow_dir/common/spares.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set report $::env(REPORT)

# Name the tie cell that drives a net, if any
proc tie_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# List every spare with its place, clock and ties
set lines {}
set count 0
set total {}
set taken {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}c(\\d+)_(\[a-z0-9\]+)_" $name -> cluster type] || $type eq "tie"} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock -
  set ties {}
  set output "NULL"
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [tie_of [$iterm getNet]] eq ""} {
      set used 1
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$pin eq "CLK"} {
      regexp {_flop_([a-z0-9]+)_} $name -> label
      set clock "$label:[[$iterm getNet] getName]"
    } elseif {$pin ni {SE SI}} {
      set tie [tie_of [$iterm getNet]]
      if {$tie eq ""} {
        set tie "$pin=[[$iterm getNet] getName]"
      }
      if {[lsearch -exact $ties $tie] < 0} {
        lappend ties $tie
      }
    }
  }

  # Mark a spare that a fix has taken by the net it drives
  if {$used && $output eq "NULL"} {
    error "spare report: $name has an input off its tie and drives nothing"
  }
  set use [expr {$used && $output ne "NULL" ? "used:[$output getName]" : "free"}]
  dict incr total $type
  if {$used} {
    dict incr taken $type
  }
  lappend lines [format "%-28s %-6s %-22s %9.3f %9.3f %-4s %-26s %-26s %s" $name $type [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $clock $use [join $ties ,]]
  incr count
}
if {$count == 0} {
  error "spare report: no spare cells in $build_dir/final.odb"
}

set file [open $report w]
puts $file "# Spare cells of $level, from $build_dir/final.odb, written by flow/common/spare_report.tcl"
puts $file "# Location is the cell's origin in um; clock is the constraints' clock and the net at CLK."
puts $file "# Use is free, or used with the net that the spare drives; tie lists tie cells, or PIN=NET where a fix took the input."
puts $file [format "%-28s %-6s %-22s %9s %9s %-4s %-26s %-26s %s" instance type master x y orient clock use tie]
foreach line [lsort $lines] {
  puts $file $line
}

# Count each type
puts $file ""
puts $file [format "# %-8s %6s %6s %6s" type spares used free]
foreach type [lsort [dict keys $total]] {
  set used [expr {[dict exists $taken $type] ? [dict get $taken $type] : 0}]
  puts $file [format "# %-8s %6d %6d %6d" $type [dict get $total $type] $used [expr {[dict get $total $type] - $used}]]
  puts [format "spares: %-8s %4d used of %4d" $type $used [dict get $total $type]]
}
close $file
puts "spares: $count spare cells of $level written to $report"
