# Synthesis of one level

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set repo [file normalize [file dirname [info script]]/..]
source $repo/flow/common/platform.tcl
file mkdir $out_dir

# Read the libraries, SRAMs last
set_thread_count $::env(THREADS)
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $sram_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$sram_lefs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Read the sources
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}]
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)

# Keep crossings and clock cells visible
# Patterns, since a level that lacks one of these modules would otherwise stop.
set_keep_hierarchy -ports {clock_mu? sync_2f? reset_syn?}

# Keep every register of the source
# The sign-off structure check pairs registers by name, so constant and equal ones must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints, which may source the sign-off helper
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Build and report
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
write_register_record -flat $out_dir/synth_registers.tsv
