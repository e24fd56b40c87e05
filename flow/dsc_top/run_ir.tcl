# Static drop of the top from its bumps

source [file dirname [info script]]/../common/session.tcl

read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $flow_dir/common/wire_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Set the macros' power
# The partitions' views carry no power, and the SRAMs' typical view gives less than the plan.
set macro_power 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach table [list $partition_power_mw $sram_power_mw] {
    if {[dict exists $table $master_name]} {
      set power_mw [dict get $table $master_name]
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw / 1000.0}]
      set macro_power [expr {$macro_power + $power_mw}]
    }
  }
}
report_power
puts [format "ir: partitions and SRAMs take %.1f mW" $macro_power]

# Analyze each net
set report $::env(REPORT)
set file [open $report w]
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  with_output_to_variable text {
    analyze_power_grid -net $net_name -vsrc $build_dir/bumps_$net_name.vsrc \
      -voltage_file $build_dir/ir_$net_name.csv
  }
  puts $text
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE]+)\s*V} $text -> worst]} {
    error "ir: no worst-case drop for $net_name in the analysis"
  }
  set line [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V" $net_name [expr {$worst * 1000}] \
    [expr {100 * $worst / $supply_volts}] $supply_volts]
  puts $line
  puts $file $line
}
close $file
