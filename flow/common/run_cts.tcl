# Clock tree stage

set corners {slow fast}
source [file dirname [info script]]/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/clock_gates.tcl

read_db $build_dir/placed.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/common/wire_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked far ahead of the flops.
set detached {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal] && $pin ne "" && [sta::is_clock $pin]} {
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $detached] SRAM clock pins taken off the clock net"

# Build the tree, with the tool's own limits where the flow names a hook for them
set clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}
set clock_tree_options [concat -buf_list [list $clock_buffers] -root_buf $clock_root_buffer $clock_tree_options]
if {[llength [concat {*}[dict values [clock_gates_by_kind]]]]} {
  place_clock_gates

  # Bar every other buffer and inverter while the trees are built, since the tree builder, given -clk_nets,
  # picks its cells from the libraries and passes over -buf_list.
  set_dont_use {BUF* INV*}
  unset_dont_use $clock_buffers
  build_gated_clock_trees $clock_tree_options
  unset_dont_use {BUF* INV*}
  set_dont_use $dont_use_cells
} else {
  clock_tree_synthesis {*}$clock_tree_options
}

# Find the nets that drive register clock pins
proc clock_leaf_nets {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set leaves [$net getName] $net
    }
  }
  return [dict values $leaves]
}

# Tell whether a net lies in the tree below a root net, up through single-input tree cells
# A clock gate has three inputs, so the walk stops there: with a partition gate at the root, the SRAMs were taken
# off its gated net, and leaves behind a register gate never reach that root.
proc below_root {net root} {
  while {$net ne "NULL"} {
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

# Hang each SRAM clock pin on the register tree of its own clock net
# The pin gets a branch as deep as the flops' next to it: a buffer beside the driver of their leaf buffer
# drives the long wire to the SRAM, and a buffer of the leaf's kind at the pin drives the pin. Hung on
# the leaf's own net, the SRAM at the row's far end came 16 ps after the latest flop, most of it in that
# wire. Only the flops' leaves are candidates, so that no SRAM hangs behind another SRAM's buffer.
set dbu [ord::microns_to_dbu 1.0]
set flop_leaf_nets [clock_leaf_nets]
foreach entry $detached {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $flop_leaf_nets {
    set driver [net_driver $net]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isCore] || [is_clock_gate [$driver getInst]]
        || ![below_root $net $root]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    $iterm connect $root
    puts "clock: $sram_pin has no register tree to join, back on [$root getName]"
    continue
  }
  set leaf_inst [[lindex $best 1] getInst]
  set input_net [[$leaf_inst findITerm A] getNet]
  set branch [net_driver $input_net]
  set branch_inst ""
  if {$branch ne "" && [string match BUF* [[[$branch getInst] getMaster] getName]]} {
    set branch_inst [$branch getInst]
    set input_net [[$branch_inst findITerm A] getNet]
  }
  $iterm connect $input_net
  set pin_buffer [insert_buffer -buffer_cell [[$leaf_inst getMaster] getName] -load_pins [list $sram_pin] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clock_sram_buffer -net_name clock_sram]
  if {$branch_inst ne ""} {
    lassign [$branch getAvgXY] found branch_x branch_y
    insert_buffer -buffer_cell [[$branch_inst getMaster] getName] -load_pins [list [$pin_buffer getName]/A] \
      -location [list [expr {double($branch_x) / $dbu}] [expr {double($branch_y) / $dbu}]] \
      -buffer_name clock_sram_branch -net_name clock_sram_branch
  }
  puts "clock: $sram_pin hung on [$input_net getName], level with [$leaf_inst getName]"
}

# Give a tree to any clock whose registers hang straight on a port or a logic cell
# The tree builder may leave a clock of ten registers or fewer without one. A clock gate may drive its
# registers as a leaf.
foreach net [clock_leaf_nets] {
  set driver [net_driver $net]
  set master_name ""
  if {$driver ne ""} {
    set master_name [[[$driver getInst] getMaster] getName]
  }
  if {![string match BUF* $master_name] && ![string match INV* $master_name] && ![string match ICG* $master_name]} {
    insert_buffer -buffer_cell $clock_leaf_buffer -net [$net getName] -buffer_name clock_leaf_buffer -net_name clock_leaf
    puts "clock: leaf buffer added on [$net getName]"
  }
}
source_level_hook post_cts

# Time the ports against the built tree
# Estimate the wires before the constraints, since the port budgets take their reference pin from the clock
# arrivals at the time the constraints are read. Read without wires, the reference sat 20 to 60 ps off the
# mean that sign-off measures.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow

# Check the insertion against the level's share before repair
# CLOCK_INSERTION_CHECK=report lets a run go on past an overrun, to look at the layout further.
set insertion_faults [check_clock_insertion $clock_insertion_limits $build_dir/clock_gates.txt]
set insertion_report_only [expr {[info exists ::env(CLOCK_INSERTION_CHECK)] && $::env(CLOCK_INSERTION_CHECK) eq "report"}]
if {$insertion_faults && !$insertion_report_only} {
  write_db $build_dir/cts_overrun.odb
  error "clock: $insertion_faults faults in the tree, written to $build_dir/cts_overrun.odb; mend the tree before routing"
}

# Repair setup, then hold with the delay cells free
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# Report the tree, and check its insertion again after repair
report_clock_tree_figures $build_dir/clock.txt
set insertion_faults [check_clock_insertion $clock_insertion_limits $build_dir/clock_gates.txt]
if {$insertion_faults && !$insertion_report_only} {
  write_db $build_dir/cts_overrun.odb
  error "clock: $insertion_faults faults in the tree after repair, written to $build_dir/cts_overrun.odb"
}

# Save the stage
report_design_area
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/cts.odb
puts "clock: written $build_dir/cts.odb"
