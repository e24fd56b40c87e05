# Timing of a placed level in one mode

source [file dirname [info script]]/session.tcl

read_db $build_dir/placed.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/common/wire_rc.tcl
estimate_parasitics -placement

# Report the mode
set mode $::env(SIGNOFF_MODE)
set report $::env(REPORT)
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $report.paths
report_checks -path_delay min -group_path_count 5 >> $report.paths
set summary [format "timing: %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" \
  $level $mode $setup_wns $setup_tns $hold_wns]
puts $summary
set file [open $report w]
puts $file $summary
close $file
