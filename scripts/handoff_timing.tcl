# Timing of the hand-off views in a plain session

set handoff_dir $::env(HANDOFF_DIR)
set sdc $::env(HANDOFF_SDC)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set report $::env(REPORT)

# Pin the threads where the timer has the command
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

# Refuse the port budget helper, which the hand-off constraints must do without
if {[info exists ::env(SDC_HELPER_DIR)]} {
  error "handoff timing: SDC_HELPER_DIR is set, so the session could reach the port budget helper"
}

# Read the cells, SRAMs and partition views of the corner
set repo [file normalize [file dirname [info script]]/..]
source $repo/flow/common/platform.tcl
set corner_libs [dict create slow $slow_libs fast $fast_libs typical [string map {_SS_ _TT_} $slow_libs]]
if {![dict exists $corner_libs $corner]} {
  error "handoff timing: no cell libraries for corner $corner"
}
set partition_libs {}
foreach partition {dsc_enc dsc_fetch} {
  lappend partition_libs $handoff_dir/${partition}_$corner.lib
}
foreach lib [concat [dict get $corner_libs $corner] $sram_libs $partition_libs] {
  if {![file exists $lib]} {
    error "handoff timing: $lib is missing"
  }
  read_liberty $lib
}

# Read the block's netlist and parasitics
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$handoff_dir/dsc_top.spef"}]
read_verilog $handoff_dir/dsc_top.v
link_design dsc_top
# Read the parasitics as they are. A netlist read from Verilog keeps a slash inside a name escaped, so the
# bar that the file names as divider needs no setting here, unlike a design read from DEF.
read_spef $spef
puts "handoff timing: dsc_top from $handoff_dir/dsc_top.v, parasitics from $spef"

# Read the hand-off constraints alone, which propagate the clocks themselves
read_sdc $sdc
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  error "handoff timing: reading $sdc loaded the port budget helper"
}
puts "handoff timing: $mode mode at the $corner corner from $sdc"

# Stop at loaded nets without parasitics, which would time as ideal wires
# Drivers of nets without loads (spare outputs of the levels) have no wires to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> count listed]} {
  error "handoff timing: cannot read the parasitic annotation report"
}
set unannotated {}
foreach name $listed {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts "handoff timing: $count drivers without parasitics, [llength $unannotated] of them with loads"
if {[llength $unannotated]} {
  error "handoff timing: loaded nets without parasitics in $spef, driven by [join $unannotated {, }]"
}

# Find the worst slack of each kind of check over every endpoint
# Recovery and removal are left out, as in the sign-off items compared against.
set kinds {setup setup {output setup} output_setup hold hold {output hold} output_hold}
set worst [dict create]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set role [$end check_role]
    if {![dict exists $kinds $role]} continue
    set kind [dict get $kinds $role]
    set slack [get_property $end slack]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
}

# Write one line for each kind
set file [open $report w]
foreach kind {setup output_setup hold output_hold} {
  if {![dict exists $worst $kind]} {
    puts "handoff timing: $mode $corner $kind has no endpoint"
    continue
  }
  lassign [dict get $worst $kind] slack endpoint
  set line [format "%s %s %s %.3f %s" $mode $corner $kind $slack $endpoint]
  puts "handoff timing: $line"
  puts $file $line
}
close $file

# Keep the worst paths beside the figures
report_checks -path_delay max -group_path_count 3 > $report.paths
report_checks -path_delay min -group_path_count 3 >> $report.paths
