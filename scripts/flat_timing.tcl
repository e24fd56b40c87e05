# Flat timing of one mode and corner

source [file dirname [info script]]/flat_design.tcl

set report $::env(REPORT)

# Name the reference register of each clock's port budgets where the constraints give one
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set references {}
foreach {- clock pin} [regexp -all -inline -line {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
  dict set references $clock $pin 1
}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    puts [format "flat timing: %s %s %s budgets from %s, clock arrival %.1f to %.1f ps" $mode $corner $clock $pin $early $late]
  }
}

# Count the register and SRAM clock pins that no rising clock edge reaches
# OpenSTA passes no rising edge through a clock gate whose enable or test enable the mode holds at 1, and
# still names the clock on the pins behind it, so the arrival is what tells. Such pins fail the run.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![llength [get_property $pin clocks]] || $arrival eq "" || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
puts [format "flat timing: %s %s %d of %d register and SRAM clock pins without a rising clock edge%s" $mode $corner \
  [llength $unclocked] [llength $clock_pins] [expr {[llength $unclocked] ? ", such as [join [lrange $unclocked 0 2] {, }]" : ""}]]

# Measure setup and hold over every endpoint
set setup_worst [expr {[sta::worst_slack -max] * 1.0}]
set hold_worst [expr {[sta::worst_slack -min] * 1.0}]
set setup_total [expr {[sta::total_negative_slack -max] * 1.0}]
set hold_total [expr {[sta::total_negative_slack -min] * 1.0}]
set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

# Keep the worst paths beside the summary
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report.paths
report_checks -path_delay min -group_path_count 5 >> $report.paths

# Report the worst endpoint of each partition instance and of the top's own logic
# Paths with more than 50 ps of slack are not collected, so an instance without one reads "over 50 ps".
foreach side {max min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -slack_max 50 -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set owner top
    regexp {^(u_enc[0-3]|u_fetch)/} $name -> owner
    set slack [expr {[get_property $path slack] * 1.0}]
    if {![dict exists $worst $owner] || $slack < [dict get $worst $owner]} {
      dict set worst $owner $slack
    }
  }
  foreach owner {top u_fetch u_enc0 u_enc1 u_enc2 u_enc3} {
    set figure [expr {[dict exists $worst $owner] ? [format "%.1f ps" [dict get $worst $owner]] : "over 50 ps"}]
    puts "flat timing: $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] in $owner $figure"
  }
}

# Judge the mode and corner
set verdict PASS
if {$setup_worst < 0 || $hold_worst < 0 || [llength $unannotated] || [llength $unclocked]} {
  set verdict FAIL
}
set summary [format "flat timing: %s %s %s setup %.1f ps (%d endpoints, %.1f ps total), hold %.1f ps (%d endpoints, %.1f ps total), parasitics %s" \
  $verdict $mode $corner $setup_worst $setup_failing $setup_total $hold_worst $hold_failing $hold_total $parasitics]
if {[llength $unannotated]} {
  append summary ", none for [join $unannotated {, }]"
}
if {[llength $unclocked]} {
  append summary ", [llength $unclocked] clock pins without a rising clock edge"
}
puts $summary
puts "flat timing: worst paths in $report.paths"
set file [open $report w]
puts $file $summary
close $file
if {$verdict ne "PASS"} {
  exit 1
}
