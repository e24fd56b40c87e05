# Clock insertion delay across the levels

source [file dirname [info script]]/flat_design.tcl

set limits $::env(LATENCY_LIMITS)
set report $::env(REPORT)

# Take the latest rising arrival at every register and SRAM clock pin
# Every clock here rises at time 0 and every register takes the rising edge, so the arrival is the insertion delay.
set latencies [dict create]
set unlimited 0
set clock_pins [all_registers -clock_pins]
puts "insertion delay: [llength $clock_pins] register and SRAM clock pins"
foreach pin $clock_pins {
  set limited {}
  foreach clock [get_property $pin clocks] {
    if {[dict exists $limits [get_name $clock]]} {
      lappend limited [get_name $clock]
    }
  }
  if {![llength $limited]} {
    incr unlimited
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  foreach name $limited {
    dict lappend latencies $name [list $arrival [get_full_name $pin]]
  }
}
puts "insertion delay: $unlimited clock pins on clocks without a limit"

# Write every pin, latest first
set file [open $report w]
puts $file "# insertion delay in ps, $mode mode, $corner corner, parasitics $parasitics"
dict for {name pins} $latencies {
  foreach entry [lsort -real -decreasing -index 0 $pins] {
    puts $file [format "%s %.1f %s" $name {*}$entry]
  }
}
close $file
puts "insertion delay: written $report"

# Judge each clock against its limit
set misses 0
dict for {name limit} $limits {
  if {![dict exists $latencies $name]} {
    puts "insertion delay: $name reaches no register or SRAM clock pin"
    incr misses
    continue
  }
  set sorted [lsort -real -decreasing -index 0 [dict get $latencies $name]]
  set over 0
  foreach entry $sorted {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  lassign [lindex $sorted 0] latest latest_pin
  lassign [lindex $sorted end] earliest earliest_pin
  foreach entry [lrange $sorted 0 4] {
    puts [format "insertion delay: %s %.1f ps at %s" $name {*}$entry]
  }
  set verdict [expr {$over ? "MISSED" : "met"}]
  puts [format "insertion delay: %s %s on %d pins, %.1f to %.1f ps against the specification's %s ps, %d pins over" \
    $verdict $name [llength $sorted] $earliest $latest $limit $over]
  if {$over} {
    incr misses
  }
}

if {$misses} {
  puts "insertion delay: FAIL, $misses of [dict size $limits] clocks over their limit or without pins"
  exit 1
}
if {[llength $unannotated]} {
  puts "insertion delay: FAIL, every clock met, but [join $unannotated {, }] had no parasitics"
  exit 1
}
puts "insertion delay: PASS, every clock within its limit"
