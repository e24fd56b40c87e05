# Moldavite-DSC top constraints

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
  error "dsc_top.sdc: unknown mode $mode"
}
set test_mode [expr {$mode in {shift capture}}]

# Asynchronous resets
set reset_ports [get_ports {por_n rst_n reg_rst_n test_rst_n}]

# Periods and uncertainty
# The core clock's period is the grade's, from the mode's variable CLK_PERIOD_PS (1176 or 1000 ps).
# The flow passes the 1 GHz grade's, the tighter one.
if {!$test_mode} {
  if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "dsc_top.sdc: CLK_PERIOD_PS gives no core clock period for mode $mode"
  }
  set core_period $::env(CLK_PERIOD_PS)
}
set scan_period 10000
set setup_uncertainty 35
set hold_uncertainty 10

# Find the output of a clock mux
# Each mux is a kept module of a few cells, and its output is the one pin whose net leaves the module.
proc clock_mux_output {instance} {
  foreach pin [get_pins -hierarchical -filter "direction == output" *$instance/*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {![string match *$instance/* [get_full_name $load]]} {
        return $pin
      }
    }
  }
  error "dsc_top.sdc: clock mux $instance has no output"
}

# Find the inputs of a clock mux that a clock port reaches
proc clock_mux_inputs {instance port} {
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *$instance/*] {
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_full_name $start] eq $port} {
        lappend found $pin
      }
    }
  }
  if {![llength $found]} {
    error "dsc_top.sdc: $port does not reach clock mux $instance"
  }
  return $found
}

# Find the inputs of a clock mux that only flops reach
proc clock_mux_divided_inputs {instance} {
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *$instance/*] {
    set starts [get_fanin -to $pin -startpoints_only]
    set ports [lsearch -all -inline [lmap start $starts {get_property $start is_port}] 1]
    if {[llength $starts] && ![llength $ports]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "dsc_top.sdc: clock mux $instance has no input behind a flop"
  }
  return $found
}

# Core and register clocks
if {!$test_mode} {
  create_clock -name clk -period $core_period [get_ports clk]

  # Hold the root mux's scan_clk inputs at 0, and disable the register mux's bypass inputs.
  # Each mux is an and-or gate with a consensus term, so case analysis on scan_mode alone lets the other clock through.
  # The bypass inputs are disabled rather than held at 0, because synthesis sees them as the root clock net itself,
  # and a constant there stops clk at every clock gate on that net (1,031 flops left untimed, SDC-003).
  set_case_analysis 0 [clock_mux_inputs u_root_clock_mux scan_clk]
  set_disable_timing [clock_mux_inputs u_reg_clock_mux clk]

  # Define reg_clk on the mux after the divider flop, since the tree builder crashes on a clock defined on a flop's output.
  create_generated_clock -name reg_clk -source [get_ports clk] -master_clock clk -divide_by 2 \
    [clock_mux_output u_reg_clock_mux]
}

# Test clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Hold the root mux's clk inputs and the register mux's divided inputs at 0 in shift and capture.
# Without this the timer infers clock gating checks on the and-or muxes from these unused inputs.
if {$test_mode} {
  set_case_analysis 0 [clock_mux_inputs u_root_clock_mux clk]
  set_case_analysis 0 [clock_mux_divided_inputs u_reg_clock_mux]
}

# Uncertainty on every clock
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Mode pins
# Hold scan_mode at 0 in func and mbist so that the clock muxes pass clk and the divided clock alone.
# Hold it at 1 in shift and capture so that scan_clk clocks every flop and the divider is bypassed.
set_case_analysis $test_mode [get_ports scan_mode]

# Hold every reset inactive in shift and capture, as the tester does while the chains run.
# The reset synchronizers are not in the chains, so an asserted reset would clear scan flops behind them.
if {$test_mode} {
  set_case_analysis 1 $reset_ports
}

# Hold mbist_mode at 1 only in mbist, where the collars give every SRAM to the BIST controllers.
set_case_analysis [expr {$mode eq "mbist"}] [get_ports mbist_mode]

# Hold scan_en at 1 only in shift, where every chain shifts. The flow leaves it free to repair shift hold.
if {$mode ne "layout"} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Drivers and loads
# SDC_VIEWS leaves the drivers out when timing views are written, since the view would count the clock driver into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since their Liberty has only a typical view.
foreach sram {fakeram_256x64 fakeram_256x128} {
  set sram_cells [get_lib_cells -quiet */$sram]
  if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
  }
}

# Port budgets from the mean clock arrival
# The helper's folder comes from make, which exports SDC_HELPER_DIR to the flow and the sign-off runs.
if {![info exists ::env(SDC_HELPER_DIR)]} {
  error "dsc_top.sdc: SDC_HELPER_DIR names no folder of the port budget helper"
}
source $::env(SDC_HELPER_DIR)/sdc.tcl

if {$test_mode} {

  # Every port at the tester's pace
  set tester [at_mean_arrival scan_clk]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_input_delay {*}$tester -max 4500 $inputs
  set_input_delay {*}$tester -min 0 $inputs
  set_output_delay {*}$tester -max 4500 $outputs
  set_output_delay {*}$tester -min 0 $outputs

} else {

  set core [at_mean_arrival clk]
  set register [at_mean_arrival reg_clk]
  set tester [at_mean_arrival scan_clk]

  # AXI4 read master
  set axi_inputs [get_ports -filter "direction == input" m_axi_*]
  set axi_outputs [get_ports -filter "direction == output" m_axi_*]
  set_input_delay {*}$core -max 640 $axi_inputs
  set_input_delay {*}$core -min 0 $axi_inputs
  set_output_delay {*}$core -max 590 $axi_outputs
  set_output_delay {*}$core -min 0 $axi_outputs

  # AXI4-Lite register port and interrupt
  set register_inputs [get_ports -filter "direction == input" s_axil_*]
  set register_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
  set_input_delay {*}$register -max 940 $register_inputs
  set_input_delay {*}$register -min 0 $register_inputs
  set_output_delay {*}$register -max 940 $register_outputs
  set_output_delay {*}$register -min 0 $register_outputs

  # Drop the setup check from the register reset's clk flop to the register port outputs.
  # That flop rises only while port_open, a reg_clk flop that samples the same reset, is still 0, and it
  # falls only in power-on reset, when the fabric is held in reset too. Hold stays checked.
  # The pattern has no brackets, which the layout tool and sign-off's timer escape differently.
  set_false_path -setup -from [get_cells {u_clocks.reg_clock_started*2*}] -to $register_outputs

  # Register clock phase, a clk flop that the fabric samples
  # The fabric's budget is the grade's, from the mode's variable PHASE_OUTPUT_PS: 940 ps at 850 MHz, 590 ps at 1 GHz.
  # The flow passes 764 ps on the 1 GHz clock, which leaves the block the 850 MHz grade's 201 ps, the tighter of the two.
  if {![info exists ::env(PHASE_OUTPUT_PS)]} {
    error "dsc_top.sdc: PHASE_OUTPUT_PS gives no output delay for reg_clk_phase in mode $mode"
  }
  set_output_delay {*}$core -max $::env(PHASE_OUTPUT_PS) [get_ports reg_clk_phase]
  set_output_delay {*}$core -min 0 [get_ports reg_clk_phase]

  # DSI stream and tearing effect
  set dsi_inputs [get_ports -filter "direction == input" dsi_*]
  set dsi_outputs [get_ports -filter "direction == output" dsi_*]
  set_input_delay {*}$core -max 420 $dsi_inputs
  set_input_delay {*}$core -min 0 $dsi_inputs
  set_output_delay {*}$core -max 420 $dsi_outputs
  set_output_delay {*}$core -min 0 $dsi_outputs

  # Test port
  set test_inputs [get_ports {scan_mode scan_en scan_in* mbist_mode mbist_start}]
  set test_outputs [get_ports {scan_out* mbist_done mbist_fail*}]
  set_input_delay {*}$tester -max 4500 $test_inputs
  set_input_delay {*}$tester -min 0 $test_inputs
  set_output_delay {*}$tester -max 4500 $test_outputs
  set_output_delay {*}$tester -min 0 $test_outputs

  # Bound the reset inputs to one core period and drop their hold check.
  # Each is asynchronous and reaches only the clear pins of its reset synchronizer.
  set_max_delay $core_period -ignore_clock_latency -from $reset_ports
  set_false_path -hold -from $reset_ports

  # Bound each crossing between scan_clk and clk to one period of its launching clock, and drop its hold check.
  # Such paths enter two-flop synchronizers, or carry BIST fail bits that hold until the synchronized done samples them.
  # The test port inputs count their 4.5 ns budget into the scan_clk bound.
  set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks scan_clk]

  # Bound the scan links from scan_clk into reg_clk flops in the same way, and drop their hold check.
  # Only the stitched chains join these domains, and their scan inputs are deselected while scan_en is 0.
  set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks reg_clk]

  # Bound the scan links from reg_clk flops into scan_clk flops to one register clock period, and drop their hold check.
  # A spare cluster near the test controller holds a spare flop on each clock, and the chain joins them there.
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks scan_clk]
}

# Leave scan_en untimed in the flow, where it is free only so that shift paths get hold repair.
# Its own paths are timed in shift at sign-off, and the flow still buffers it for slew and fanout.
if {$mode eq "layout"} {
  set_false_path -from [get_ports scan_en]
}
