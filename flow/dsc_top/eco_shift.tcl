# Shift mode on the routed top

# Bring the register block's flops to the other flops' arrival in shift
# In func the register tree starts behind the divider, which the balancing counts. In shift its mux takes
# scan_clk past the divider, so the register block's 1,875 flops came 71 ps ahead of the top's other flops at SS
# and 35 ps at FF. Being most of the top's flops, they drew the tester's reference that far ahead, and the
# shift hold round then padded every AXI read input by 37 ps, which func setup at 1 GHz could not carry
# (run 130). Delay cells ahead of the mux's scan_clk input put them back; func does not time that input.
# The count is rounded up: with the register block 5 ps ahead, the tester's reference still sat 12 ps earlier
# against the fetch's clock pin than func's reference at FF, and 20 AXI read inputs missed hold in capture.
proc shift_arrivals {} {
  set registers {}
  set others {}
  foreach pin [all_registers -rise_clock [get_clocks scan_clk] -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [string match clock_* [get_full_name $inst]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string match u_registers.* [get_full_name $pin]]} {
      lappend registers $arrival
    } elseif {![string match u_test.* [get_full_name $pin]] && ![string match u_clocks.* [get_full_name $pin]]} {
      lappend others $arrival
    }
  }
  if {![llength $registers] || ![llength $others]} {
    error "eco: no register block or other flops on scan_clk in shift"
  }
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]]
}

# The mux's scan_clk input is the one that the clock port reaches through the root mux
set bypass_pins {}
foreach pin [get_pins -hierarchical -filter "direction == input" *u_reg_clock_mux/*] {
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_full_name $start] eq "scan_clk"} {
      lappend bypass_pins [get_full_name $pin]
    }
  }
}
set bypass_pins [lsort -unique $bypass_pins]
if {![llength $bypass_pins]} {
  error "eco: scan_clk reaches no input of the register clock mux"
}
lassign [shift_arrivals] register_arrival other_arrival
set gap [expr {$other_arrival - $register_arrival}]
set count [expr {int(ceil($gap / $clock_delay_step))}]
puts [format "eco: register block flops at %.1f ps in shift at SS, the other flops at %.1f ps, %d delay cells ahead of %s" \
  $register_arrival $other_arrival $count [join $bypass_pins {, }]]
if {$count > 0} {
  set mux [[ord::get_db_block] findInst [string range [lindex $bypass_pins 0] 0 [expr {[string last / [lindex $bypass_pins 0]] - 1}]]]
  set location [lmap value [$mux getLocation] {ord::dbu_to_microns $value}]
  eco_round {
    for {set cell 0} {$cell < $count} {incr cell} {
      set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $bypass_pins -location $location \
        -buffer_name clock_shift_delay -net_name clock_shift_delay]
      if {[catch {get_full_name $buffer} name]} {
        set name [$buffer getName]
      }

      # Strip the mux's module prefix, or the constraints would take the cell for a mux cell.
      set inst [[ord::get_db_block] findInst $name]
      $inst rename [lindex [split $name /] end]
    }
  }
  lassign [shift_arrivals] register_arrival other_arrival
  puts [format "eco: register block flops at %.1f ps in shift at SS, the other flops at %.1f ps" $register_arrival $other_arrival]
  report_mode "after the register delay"
}
