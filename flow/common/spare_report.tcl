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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}c(\\d+)_(\[a-z0-9\]+)_" $name -> cluster type] || $type eq "tie"} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock -
  set ties {}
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
        error "spare report: $name/$pin is not tied"
      }
      if {[lsearch -exact $ties $tie] < 0} {
        lappend ties $tie
      }
    }
  }
  lappend lines [format "%-28s %-6s %-22s %9.3f %9.3f %-4s %-26s %s" $name $type [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $clock [join $ties ,]]
  incr count
}
if {$count == 0} {
  error "spare report: no spare cells in $build_dir/final.odb"
}

set file [open $report w]
puts $file "# Spare cells of $level, from $build_dir/final.odb, written by flow/common/spare_report.tcl"
puts $file "# Location is the cell's origin in um; clock is the constraints' clock and the net at CLK."
puts $file [format "%-28s %-6s %-22s %9s %9s %-4s %-26s %s" instance type master x y orient clock tie]
foreach line [lsort $lines] {
  puts $file $line
}
close $file
puts "spares: $count spare cells of $level written to $report"
