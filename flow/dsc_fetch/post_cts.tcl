# After the tree

# Clock the AXI read data's capture registers one tree level earlier
# The tree builder balances the capture gate's branch against the latest flops, so the capture registers came
# 32 ps after the level's mean clock arrival at SS and 22 ps after it at FF, and the top's view then asked for
# about 60 ps of hold delay at FF on every AXI read input, which took the inputs' setup at SS 87 ps short at
# 1 GHz. Driven from the net one level up, the gate brings them back to the mean.
set capture_levels_up 2
set capture_gate [[ord::get_db_block] findInst u_read_master.u_capture_gate.u_cell]
if {$capture_gate eq "NULL"} {
  error "clock: the fetch has no AXI capture gate"
}
set gate_clock [$capture_gate findITerm CLK]
for {set level 0} {$level < $capture_levels_up} {incr level} {
  set gate_net [$gate_clock getNet]
  set driver [net_driver $gate_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "clock: the AXI capture gate's clock comes from no tree buffer"
  }
  set buffer [$driver getInst]
  set upper_net [[$buffer findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $upper_net
  puts "clock: u_read_master.u_capture_gate.u_cell moved from [$gate_net getName] to [$upper_net getName], ahead of [$buffer getName]"

  # Take out the buffer if the gate was its only load
  set loads 0
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    puts "clock: [$buffer getName] taken out with its net"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $gate_net
  }
}
