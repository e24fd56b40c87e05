# Changes on the routed top

# Give the held clock mux inputs nets of their own
# The constraints hold the root mux's scan_clk inputs and the register mux's bypass inputs at 0 in func and
# mbist. Those pins sat on the nets of the scan_clk tree and the root tree, and the crossing search holds
# a constant on the whole net, so it took both trees for constant and found no domain behind them. A buffer
# ahead of each pair leaves the constant on the mux alone. In shift and capture it adds one buffer to the
# test clock's path, which the hold rounds below take in.
set mux_input_buffer BUFx4_ASAP7_75t_R
proc mux_inputs_from {instance port} {
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *$instance/*] {
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_full_name $start] eq $port} {
        lappend found [get_full_name $pin]
      }
    }
  }
  return $found
}

# The trace stops at the constants, so they come off while it runs and go back on the same pins.
unset_case_analysis [get_pins -hierarchical {u_clocks.u_root_clock_mux/* u_clocks.u_reg_clock_mux/*}]
set held_mux_inputs [list [mux_inputs_from u_root_clock_mux scan_clk] [mux_inputs_from u_reg_clock_mux clk]]
foreach pins $held_mux_inputs {
  set_case_analysis 0 [get_pins $pins]
}
eco_round {
  foreach pins $held_mux_inputs {
    set mux [[ord::get_db_block] findInst [string range [lindex $pins 0] 0 [expr {[string last / [lindex $pins 0]] - 1}]]]
    set location [lmap value [$mux getLocation] {ord::dbu_to_microns $value}]
    set buffer [insert_buffer -buffer_cell $mux_input_buffer -load_pins $pins -location $location \
      -buffer_name clock_mux_input -net_name clock_mux_input]
    if {[catch {get_full_name $buffer} name]} {
      set name [$buffer getName]
    }

    # Strip the mux's module prefix, or the constraints would take the buffer for a mux cell and hold its input.
    set inst [[ord::get_db_block] findInst $name]
    $inst rename [lindex [split $name /] end]
    puts "eco: [join $pins {, }] moved to a net of their own, behind [$inst getName]"
  }
}

# Buffer the input ports
# Each port that does not drive one buffer alone gets one.
# The resets met their synchronizers' gates straight, which the electrical rules forbid. Ports whose net starts
# at a hold cell take a buffer too.
set port_buffer BUFx4f_ASAP7_75t_R
eco_round {
  foreach port [get_ports -filter "direction == input"] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} {
      continue
    }
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_port -net_name input_port
    puts "eco: [get_full_name $port] buffered"
  }
}

# Repair setup on the extracted wires
# This session reads the register port's outputs a few ps past their budget after routing, where sign-off
# reads them met. Area is priced lower here, since the repair otherwise stops where a step costs more area
# than the slack is worth.
# The worst of them start at the clk flop that holds the register port's ready and valid outputs low until
# reg_clk runs, which sits about 100 ps after reg_clk's mean and drives the outputs through its scan flop's
# weak output. Its larger sizes are freed for this round, since flat timing reads these outputs short too.
set scan_flop_sizes {SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
if {[sta::worst_slack -max] < $setup_margin} {
  eco_round {
    set_opt_config -area_per_period 20
    unset_dont_use $scan_flop_sizes
    repair_timing -setup -setup_margin $setup_margin
    set_dont_use $scan_flop_sizes
  }
}
puts [format "eco: %s func after its setup round setup wns %.1f ps, hold wns %.1f ps" $level \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Load a test mode alone
# The layout constraints' clocks and mux constants go first.
# The flow's constraints leave scan_clk's paths into the shared tree untimed, so shift and capture hold
# between the test controller, the BIST sequencer and the ports is repaired here. The extracted wires are
# read for each corner before the constraints, as sign-off reads them.
proc load_test_mode {mode} {
  unset_case_analysis [get_pins -hierarchical {u_clocks.u_root_clock_mux/* u_clocks.u_reg_clock_mux/*}]
  foreach clock_name {reg_clk clk} {
    if {[llength [get_clocks -quiet $clock_name]]} {
      if {$clock_name eq "reg_clk"} {
        delete_generated_clock [get_clocks $clock_name]
      } else {
        delete_clock [get_clocks $clock_name]
      }
    }
  }
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/eco.spef
  }
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  puts [format "eco: %s %s hold wns %.1f ps" $::level $mode [sta::worst_slack -min]]
}

# Repair test-mode hold
foreach mode {shift capture} {
  load_test_mode $mode
  if {[sta::worst_slack -min] < 0} {
    eco_round {
      unset_dont_use $hold_cells
      repair_timing -hold -hold_margin $hold_margin
      set_dont_use $hold_cells
    }
  }
  puts [format "eco: %s %s after its round hold wns %.1f ps, setup wns %.1f ps" $level $mode \
    [sta::worst_slack -min] [sta::worst_slack -max]]
}

# Pad the inputs that sign-off reads short of hold in shift
# In shift and capture the ports count from the mean arrival, which there sits on the register tree. At FF
# and TT that lies about 30 ps before the fetch's flops, though level with them at SS, and sign-off read the
# AXI inputs into the fetch 13 to 20 ps short of hold, and the DSI ready input 12 ps short into the output
# stage. This session's own port budgets differ from sign-off's, so the repair above does not see them.
# Each entry gives the ports, the endpoints they must reach and the hold cells after the port.
set input_hold_cell HB1xp67_ASAP7_75t_R
set padded_inputs {
  {m_axi_* u_fetch/* 2}
  {dsi_tready u_dsi_output.* 1}
}
foreach entry $padded_inputs {
  lassign $entry port_pattern end_pattern cells
  set ports {}
  foreach port [get_ports -filter "direction == input" $port_pattern] {
    set ends [lmap end [get_fanout -from $port -endpoints_only -flat] {get_full_name $end}]
    if {[lsearch -glob $ends $end_pattern] >= 0} {
      lappend ports [get_full_name $port]
    }
  }
  eco_round {
    foreach port_name $ports {
      set net [get_full_name [get_nets -of_objects [get_ports $port_name]]]
      for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell $input_hold_cell -net $net -buffer_name input_hold -net_name input_hold
      }
    }
  }
  puts "eco: [llength $ports] inputs $port_pattern into $end_pattern padded with $cells hold cells each"
}
