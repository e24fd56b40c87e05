# Changes on the routed top

# Give the root mux's held inputs and the register mux's bypass inputs nets of their own
# The constraints hold the root mux's scan_clk inputs at 0 in func and mbist. Those pins sat on the net of the
# scan_clk tree, and the crossing search holds a constant on the whole net, so it took that tree for constant
# and found no domain behind it. A buffer ahead of the pair leaves the constant on the mux alone. The register
# mux's bypass inputs, which the constraints disable, take a buffer too: it puts the register tree about 20 ps
# later in shift, where the register flops set the tester's reference. Without it the shift hold round padded
# the AXI read data into the fetch, and func setup there fell to -91.5 ps at SS. In shift and capture each
# buffer adds to the test clock's path, which the hold rounds below take in.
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

# The trace stops at the constants and disabled pins, so they come off while it runs and go back on the same pins.
set mux_pins [get_pins -hierarchical {u_clocks.u_root_clock_mux/* u_clocks.u_reg_clock_mux/*}]
unset_case_analysis $mux_pins
unset_disable_timing $mux_pins
set root_inputs [mux_inputs_from u_root_clock_mux scan_clk]
set bypass_inputs [mux_inputs_from u_reg_clock_mux clk]
set_case_analysis 0 [get_pins $root_inputs]
set_disable_timing [get_pins $bypass_inputs]
set held_mux_inputs [list $root_inputs $bypass_inputs]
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

# Pad the port paths with little hold slack
# Flat timing measures the port budgets from the mean over the registers of both levels, which at FF sat up to
# 20 ps after the top's own mean, and read the register clock phase output 4 ps short of hold. Each port path
# with less than 25 ps of hold here takes a hold cell next to its port buffer, in up to two rounds. Outputs
# take it below 40 ps. In shift the register tree runs through the bypass and comes 80 ps ahead of the flat
# mean at FF, and flat timing read the register port's outputs up to 11 ps short of hold with 25 ps.
set port_hold_margin 25
set output_hold_margin 40
set port_hold_cell HB1xp67_ASAP7_75t_R

# Leave a port unpadded where its setup slack at SS could not take the hold cell, about 40 ps there
# At 1 GHz the AXI read data has little setup slack, and two rounds of this padding took it 69 ps short.
set port_pad_setup_cost 40
proc short_port_loads {margin output_margin} {
  set groups {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay min -slack_max $output_margin -group_path_count 1000 -endpoint_path_count 1] {
    set port [get_property $path endpoint]
    set setup_paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {[llength $setup_paths] && [[lindex $setup_paths 0] slack] * 1e12 < $::setup_margin + $::port_pad_setup_cost} {
      puts [format "eco: %s left unpadded, %.1f ps of setup slack" [get_full_name $port] [expr {[[lindex $setup_paths 0] slack] * 1e12}]]
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
      set loads [lmap pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {get_full_name $pin}]
      dict set groups [get_full_name $driver] $loads
    }
  }
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set port [get_property $path startpoint]
    set setup_paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    if {[llength $setup_paths] && [[lindex $setup_paths 0] slack] * 1e12 < $::setup_margin + $::port_pad_setup_cost} {
      puts [format "eco: %s left unpadded, %.1f ps of setup slack" [get_full_name $port] [expr {[[lindex $setup_paths 0] slack] * 1e12}]]
      continue
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {get_full_name $pin}]
        dict set groups [get_full_name $output] $loads
      }
    }
  }
  return [dict values $groups]
}
for {set round 0} {$round < 2} {incr round} {
  set groups [short_port_loads $port_hold_margin $output_hold_margin]
  if {![llength $groups]} {
    break
  }
  eco_round {
    foreach loads $groups {
      insert_buffer -buffer_cell $port_hold_cell -load_pins $loads -buffer_name port_hold -net_name port_hold
    }
  }
  puts [format "eco: %d port nets padded, hold wns %.1f ps, setup wns %.1f ps" [llength $groups] [sta::worst_slack -min] [sta::worst_slack -max]]
}

