# Libraries and level settings for a layout session

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
source $flow_dir/$level/setup.tcl
set_thread_count $::env(THREADS)

# Read the physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}

# Read one corner, the slow one unless asked
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
foreach lib [concat $corner_libs $sram_libs [dict get $block_libs $corner]] {
  read_liberty $lib
}
