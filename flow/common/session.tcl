# Libraries and level settings for a layout session

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
source $flow_dir/common/spef.tcl
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

# Read the physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}

# Typical corner from the slow corner's files
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set corner_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]

# Read the stage's corners, or one corner, the slow one unless asked
# A stage that repairs both corners sets corners before it sources this file.
if {![info exists corners]} {
  set corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach scene $corners {
  set scene_option [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
  set scene_block_libs [expr {[dict exists $block_libs $scene] ? [dict get $block_libs $scene] : {}}]
  foreach lib [concat [dict get $corner_libs $scene] $sram_libs $scene_block_libs] {
    read_liberty {*}$scene_option $lib
  }
}

# Source a level's own step for a stage point, where the level has one
proc source_level_hook {name} {
  set hook $::flow_dir/$::level/$name.tcl
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# Timer settings of the tool that runs the session, where the tools name them
if {[info exists ::env(TIMER_HOOK)] && $::env(TIMER_HOOK) ne ""} {
  source $::env(TIMER_HOOK)
}
