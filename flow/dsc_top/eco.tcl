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
# This session reads reg_clk's early latency about 40 ps shorter than sign-off does, through the and-or clock
# muxes, so register port outputs can read short here where sign-off reads them met. Area is priced lower,
# since the repair otherwise stops where a step costs more area than the slack is worth.
if {[sta::worst_slack -max] < $setup_margin} {
  eco_round {
    set_opt_config -area_per_period 20
    repair_timing -setup -setup_margin $setup_margin
  }
}
puts [format "eco: %s func after its setup round setup wns %.1f ps, hold wns %.1f ps" $level \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Hold in shift and capture is repaired next, each mode in a session of its own.
