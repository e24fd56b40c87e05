# Clock tree settings

# Estimate clock wires on M5, whose resistance is a third of the platform's clock default.
set_wire_rc -clock -layer M5

# Tree cells and bounds
# The plan gives the partition 300 ps of insertion, so the tree uses strong LVT buffers only. With the partition
# gate's delay on top, the RVT buffers took the latest flop to 311 ps and the LVT ones to 262 ps.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_sink_slew 55

# Aim the leaves at the slew that the tree builder takes from the whole library. Kept to the buffers above
# while the gated trees are built, it aims at 16.7 ps and the trees come out deeper.
set clock_leaf_slew 37.5

# Keep the root buffer behind the partition gate
# The staging banks fill the middle of the core, so the gate stands beside the clock pin at the south-west
# corner of bank 0, some 90 um of wire from the root of its tree east of bank 1. Driving the first level
# from there itself, the gate brought the latest flop to 320 ps.
set clock_gate_root_buffers {partition}

# Insertion share of the level
# A partition has 300 ps of the 600 ps on clk, from its clock pin to every flop and SRAM clock pin, gates included.
set clock_insertion_limits {clk 300}

# Repair after the tree
# Hold keeps 10 ps in hand. Timing across the levels reads hold inside a partition 4 to 6 ps worse than the
# partition alone, and routing takes a few ps more.
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold the paths into the SRAMs to the specification's 60 ps of setup slack in repair
# The extra setup uncertainty on the SRAM clock pins is the flow's alone, so that repair works on these paths
# until they clear the margin by 60 ps more. The constraints keep the 35 ps that sign-off times.
set sram_clock_pins {}
foreach sram_master $sram_masters {
  foreach sram [get_cells -quiet -hierarchical -filter "ref_name == $sram_master" *] {
    lappend sram_clock_pins [get_pins [get_full_name $sram]/clk]
  }
}
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -setup [expr {35 + 60}] $sram_clock_pins
}
