# Encoder partition constraints

# Select the mode
# The flow sets nothing and gets func with scan_en left free, so that shift paths get hold repair at the core clock.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {layout func mbist shift capture}} {
  error "dsc_enc.sdc: unknown mode $mode"
}
set test_mode [expr {$mode in {shift capture}}]

# Clock on port clk
# The top feeds this port from its clock mux, so the clock is scan_clk in shift and capture.
# The core clock's period is the grade's, from the mode's variable CLK_PERIOD_PS (1176 or 1000 ps).
# The flow passes the 1 GHz grade's, the tighter one.
set setup_uncertainty 35
set hold_uncertainty 10
if {$test_mode} {
  set clock_name scan_clk
  set period 10000
} else {
  if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "dsc_enc.sdc: CLK_PERIOD_PS gives no core clock period for mode $mode"
  }
  set clock_name clk
  set period $::env(CLK_PERIOD_PS)
}
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock_name]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock_name]

# Mode pins
# Hold mbist_mode at 1 only in mbist, where the collars give the line and rate buffers to the BIST controller.
set_case_analysis [expr {$mode eq "mbist"}] [get_ports mbist_mode]

# Hold scan_en at 1 only in shift, where the six chains shift. The flow leaves it free to repair shift hold.
if {$mode ne "layout"} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Drivers and loads
# Ports face a neighbour's port buffer across a channel of about 15 um, hence BUFx2 and 3 fF.
# SDC_VIEWS leaves the drivers out when timing views are written, since the view would count the clock driver into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since their Liberty has only a typical view.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets from the mean clock arrival
# A path between levels gives 28% of the period to this partition, the rest outside less the uncertainty.
# The helper's folder comes from make, which exports SDC_HELPER_DIR to the flow and the sign-off runs.
if {![info exists ::env(SDC_HELPER_DIR)]} {
  error "dsc_enc.sdc: SDC_HELPER_DIR names no folder of the port budget helper"
}
source $::env(SDC_HELPER_DIR)/sdc.tcl
set core [at_mean_arrival $clock_name]
set inside [expr {round(0.28 * $period)}]
set outside [expr {$period - $setup_uncertainty - $inside}]

# Reset and configuration bus from top flops
set control_inputs [get_ports {rst_n config_*}]
set_input_delay {*}$core -max $outside $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# Pixel stream from the fetch
set pixel_inputs [get_ports -filter "direction == input" pixel_*]
set pixel_outputs [get_ports -filter "direction == output" pixel_*]
set_input_delay {*}$core -max $outside $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max $outside $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# Drain to the packetizer
set drain_inputs [get_ports -filter "direction == input" drain_*]
set drain_outputs [get_ports -filter "direction == output" drain_*]
set_input_delay {*}$core -max $outside $drain_inputs
set_input_delay {*}$core -min 0 $drain_inputs
set_output_delay {*}$core -max $outside $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# Scan and BIST
set test_inputs [get_ports {scan_in* scan_en mbist_mode mbist_start}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail*}]
set_input_delay {*}$core -max $outside $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $outside $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# Leave scan_en untimed in the flow, where it is free only so that shift paths get hold repair.
# Its own paths are timed in shift at sign-off, and the flow still buffers it for slew and fanout.
if {$mode eq "layout"} {
  set_false_path -from [get_ports scan_en]
}
