# After the tree

# Clear the mux constants and disabled inputs
# The constraints, read again after this, find the mux inputs by tracing from the clock ports, which the
# constants and disabled pins of the first reading block.
set mux_pins [get_pins -hierarchical {u_clocks.u_root_clock_mux/* u_clocks.u_reg_clock_mux/*}]
unset_case_analysis $mux_pins
unset_disable_timing $mux_pins

set block [ord::get_db_block]

# Free the tree roots
foreach net_name [list $top_net_name $scan_tree_net_name] {
  unset_dont_touch [get_cells [[[net_driver [$block findNet $net_name]] getInst] getName]]
}

# Late arrivals at SS
proc late_arrivals {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  set arrivals [dict create]
  foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    dict set arrivals $clock $late
  }
  return $arrivals
}

# Partition tree delay from its view, midway between its earliest and latest flop
# The view's slow tables are read at the slew on the partition's clock pin. Balanced on the latest flop alone,
# the partitions' flops sat about 25 ps ahead of the top's on average, and the flat design's mean with them.
proc partition_latency {master_name slew} {
  return [expr {([view_tree_delay $master_name min $slew] + [view_tree_delay $master_name max $slew]) / 2}]
}

# Measure the clock groups
# Each group has the pins ahead of which it takes delay, its latency and the mode of its aim. A partition
# counts its pin's arrival and the tree inside it, the top's flops and reg_clk their mean. In shift,
# scan_clk's own flops and the register tree aim at the mean latency of the top's flops.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc clock_groups {divider} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::sram_masters} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set total [expr {[dict get [late_arrivals $pin] clk] + [partition_latency [$master getName] [get_property $pin slew_max]]}]
    set driver [[net_driver [[$inst findITerm clk] getNet]] getInst]
    dict set groups [$inst getName] [list [list "[$driver getName]/A"] $total func]
  }

  # Sort the flops by clock
  set kinds [dict create]
  set func [dict create top {} reg_clk {}]
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [$inst getName] eq $divider} {
      continue
    }
    set arrivals [late_arrivals $pin]
    foreach kind {reg_clk top scan} clock {reg_clk clk scan_clk} {
      if {[dict exists $arrivals $clock]} {
        dict set kinds [get_full_name $pin] $kind
        if {$kind ne "scan"} {
          dict lappend func $kind [dict get $arrivals $clock]
        }
        break
      }
    }
  }
  # Time shift
  # scan_mode goes to 1 and reg_clk away for this, since its definition on the register mux stops scan_clk.
  set reg_clk_source [get_property [get_clocks reg_clk] sources]
  delete_generated_clock [get_clocks reg_clk]
  set_case_analysis 1 [get_ports scan_mode]
  set shift [dict create top {} reg_clk {} scan {}]
  dict for {pin_name kind} $kinds {
    set arrivals [late_arrivals [get_pins $pin_name]]
    if {[dict exists $arrivals scan_clk]} {
      dict lappend shift $kind [dict get $arrivals scan_clk]
    }
  }
  set_case_analysis 0 [get_ports scan_mode]
  create_generated_clock -name reg_clk -source [get_ports clk] -master_clock clk -divide_by 2 $reg_clk_source
  set_propagated_clock [get_clocks reg_clk]
  puts "clock: [dict size $kinds] flops sorted, [llength [dict get $shift top]] top, [llength [dict get $shift reg_clk]] reg_clk and [llength [dict get $shift scan]] scan_clk flops timed in shift"

  set top_root [[net_driver [$block findNet $::top_net_name]] getInst]
  set scan_root [[net_driver [$block findNet $::scan_tree_net_name]] getInst]
  dict set groups top [list [list "[$top_root getName]/A"] [mean [dict get $func top]] func]
  dict set groups reg_clk [list [list "$divider/CLK"] [mean [dict get $func reg_clk]] func]
  dict set groups scan [list [list "[$scan_root getName]/A"] [mean [dict get $shift scan]] shift]
  dict set groups reg_shift [list $::reg_mux_scan_pins [mean [dict get $shift reg_clk]] shift]
  dict set groups shift [list {} [mean [dict get $shift top]] none]
  return $groups
}

# Balance the groups
# Each group that is early by more than half a delay buffer takes the whole buffers that fit the gap.
# The latest group at the start sets the aim in func, since none can be made earlier, up to the level's
# limit; the shift aim moves with the top's tree.
set rounds 0
set aim ""
while {1} {
  set groups [clock_groups $divider]
  if {$aim eq ""} {
    set aim [tcl::mathfunc::max {*}[lmap {group entry} $groups {expr {[lindex $entry 2] eq "func" ? [lindex $entry 1] : 0}}]]
    set aim [expr {min($aim, $clock_aim_limit)}]
  }
  set aims [dict create func $aim shift [lindex [dict get $groups shift] 1]]
  set early {}
  dict for {group entry} $groups {
    lassign $entry pins total mode
    if {$mode eq "none"} {
      puts [format "clock: round %d %-9s %.1f ps in shift" $rounds top $total]
      continue
    }
    set gap [expr {[dict get $aims $mode] - $total}]
    puts [format "clock: round %d %-9s %.1f ps in %s, %.1f ps before the aim" $rounds $group $total $mode $gap]
    if {$gap > $clock_delay_step / 2} {
      lappend early $pins [expr {max(1, int($gap / $clock_delay_step))}]
    }
  }
  if {[llength $early] == 0 || $rounds >= $clock_balance_rounds} {
    break
  }
  foreach {pins count} $early {
    lassign [[$block findInst [instance_of [lindex $pins 0]]] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name clock_delay -net_name clock_delay]
      buffer_net $buffer
    }
  }
  detailed_placement
  incr rounds
}
puts "clock: groups balanced to [format %.1f $aim] ps in $rounds rounds"

# Protect the trunk and delay cells
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] && [[$inst getMaster] getName] in [list $clock_trunk_buffer $clock_pin_buffer $clock_delay_buffer]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
