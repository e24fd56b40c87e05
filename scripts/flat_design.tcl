# Flat design across the levels

set top $::env(TOP)
set levels $::env(LEVELS)
set design_dir $::env(DESIGN_DIR)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set_thread_count $::env(THREADS)
source [file normalize [file dirname [info script]]/../flow/common/spef.tcl]

# Read the cells of the corner in every threshold flavour, RVT first since it sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      error "flat design: no single $group $vt library at $corner_tag in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}

# Read the SRAMs' typical view, the only one there is
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$sram.lib
}

# Take the timer settings of the tool that runs the session, where the tools name them
if {[info exists ::env(TIMER_HOOK)] && $::env(TIMER_HOOK) ne ""} {
  source $::env(TIMER_HOOK)
}

# Read the netlists and keep the hierarchy, so that each partition instance takes its own parasitics
foreach level $levels {
  set netlist $design_dir/$level.v
  if {![file exists $netlist]} {
    error "flat design: $netlist is missing"
  }
  read_verilog $netlist
}
link_design -hier $top
puts "flat design: $top linked from [join $levels {, }] in $design_dir"

# Read each level's parasitics, a partition's once for each of its instances
# A level named in WITHOUT_PARASITICS is timed with ideal wires, for a first look only: the checks then fail.
set without_parasitics [expr {[info exists ::env(WITHOUT_PARASITICS)] ? $::env(WITHOUT_PARASITICS) : ""}]
set unannotated {}
set origins {}
foreach level $levels {
  set spef $design_dir/$level.spef
  if {$level in $without_parasitics} {
    lappend unannotated $level
    continue
  }
  if {![file exists $spef]} {
    error "flat design: $spef is missing"
  }
  set origin "from $spef"
  if {[file exists $design_dir/$level.source]} {
    set file [open $design_dir/$level.source]
    set origin [string trim [read $file]]
    close $file
  }
  lappend origins $origin
  if {$level eq $top} {
    read_parasitics $spef
    puts "flat design: $top parasitics $origin"
    continue
  }
  set instances [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $instances]} {
    error "flat design: $top has no instance of $level"
  }
  foreach instance $instances {
    read_parasitics $spef -path [get_full_name $instance]
  }
  puts "flat design: [join [lmap instance $instances {get_full_name $instance}] {, }] parasitics $origin"
}
set parasitics [join [lsort -unique $origins] {; }]
if {[llength $unannotated]} {
  puts "flat design: no parasitics for [join $unannotated {, }], so no verdict can pass"
}

# Take the clock as the tree gives it
# The port budgets count from the mean clock arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "flat design: $mode mode at the $corner corner from $::env(SDC_FILE), clocks propagated"

# Show the largest clock net, which tells whether the clock trees are built
set sinks_on_net [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr sinks_on_net [get_full_name [get_nets -of_objects $pin]]
}
set largest_net ""
set largest_sinks 0
dict for {net sinks} $sinks_on_net {
  if {$sinks > $largest_sinks} {
    set largest_net $net
    set largest_sinks $sinks
  }
}
puts "flat design: the largest clock net, $largest_net, drives $largest_sinks register and SRAM clock pins"
