# Setup slack of the SRAM paths

set limit_ps $::env(SRAM_SLACK_LIMIT)

# Measure unless a report is given
if {[info exists ::env(REPORT_IN)]} {
  set report $::env(REPORT_IN)
  puts "sram slack: judging $report"
} else {
  source [file dirname [info script]]/flat_design.tcl
  set report $::env(REPORT)
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
  puts "sram slack: [llength $srams] SRAMs"
  set file [open $report w]
  puts $file "# setup slack in ps of the paths into and out of each SRAM, $mode mode, $corner corner, parasitics $parasitics"
  foreach sram $srams {
    set name [get_full_name $sram]
    set inputs [get_pins -of_objects $sram -filter "direction == input"]

    # Write one row for each SRAM input, and one for each register that an SRAM output reaches
    foreach end [find_timing_paths -path_delay max -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
      puts $file [format "into %s %s %.1f" $name [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    }
    foreach end [find_timing_paths -path_delay max -from $sram -group_path_count 100000 -endpoint_path_count 1] {
      puts $file [format "out %s %s %.1f" $name [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    }
    puts "sram slack: $name timed"
  }
  puts $file "end [llength $srams] SRAMs"
  close $file
  puts "sram slack: written $report"
}

# Read the report back
if {![file exists $report]} {
  puts "sram slack: FAIL, $report is missing"
  exit 1
}
set file [open $report]
set lines [split [read -nonewline $file] \n]
close $file
set worst [dict create]
set expected -1
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp {^end (\d+) SRAMs$} $line -> expected]} {
    continue
  }
  if {![regexp {^(into|out) (\S+) (\S+) (-?[0-9.]+)$} $line -> direction sram pin slack]} {
    puts "sram slack: FAIL, unparsed line in $report: $line"
    exit 1
  }
  set key [list $sram $direction]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $pin]
  }
}
if {$expected < 0} {
  puts "sram slack: FAIL, $report has no end line"
  exit 1
}

# Judge the worst path on each side of each SRAM
set srams [lsort -unique [lmap key [dict keys $worst] {lindex $key 0}]]
set misses 0
foreach sram $srams {
  foreach direction {into out} {
    if {![dict exists $worst [list $sram $direction]]} {
      puts "sram slack: $sram has no path $direction it"
      incr misses
      continue
    }
    lassign [dict get $worst [list $sram $direction]] slack pin
    set verdict [expr {$slack >= $limit_ps ? "met" : "MISSED"}]
    if {$slack < $limit_ps} {
      incr misses
    }
    puts [format "sram slack: %-6s %s %s worst %.1f ps at %s" $verdict $sram $direction $slack $pin]
  }
}
if {[llength $srams] != $expected} {
  puts "sram slack: FAIL, $expected SRAMs timed but [llength $srams] in the rows"
  exit 1
}
if {$misses} {
  puts "sram slack: FAIL, $misses of [expr {2 * $expected}] SRAM sides below the specification's $limit_ps ps"
  exit 1
}
if {[info exists unannotated] && [llength $unannotated]} {
  puts "sram slack: FAIL, every side met, but [join $unannotated {, }] had no parasitics"
  exit 1
}
puts "sram slack: PASS, every path into and out of $expected SRAMs keeps $limit_ps ps"
