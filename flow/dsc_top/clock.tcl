# Clock tree settings

# Estimate clock wires on M5, whose resistance is a third of the platform's clock default.
set_wire_rc -clock -layer M5

# Tree cells and bounds
# The top has 210 ps from the pin to the partitions' clock pins, about 220 um of wire, so its trees use strong
# buffers only. The tree builder builds the top's own flops' tree; the partitions hang on the trunk below.
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_leaf_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 30
set clock_max_sink_slew 55

# Insertion limits from the clock pin, a partition's pin counted with the latest flop of its view
set clock_insertion_limits {clk 600 reg_clk 700}

# Repair after the tree
# Hold keeps 12 ps in hand. The flat design measures the port budgets from the mean over every register of
# both levels, which can sit 10 ps away from the top's own, and it read a register-clock-phase output 3 ps
# short of hold at FF after repair to 6 ps.
set setup_margin 10
set hold_margin 12
# The three- and four-stage cells are left out: repair put an HB3 (76 ps at SS) on AXI read inputs that needed
# about 10 ps more at FF, and took their setup to -0.2 ps at 1 GHz (run 130).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Trunk from the clk pin through the root mux to the partitions' clock pins, built once ahead of the tree
# One buffer beside the pin drives the 100 um up to the root mux, where a repeater would cost more than the
# wire. The scan_clk pin is 190 um away and takes two repeaters. Each partition pin gets a driver 2 um
# outside its edge.
set clock_trunk_buffer BUFx24_ASAP7_75t_R
set clock_pin_buffer BUFx12f_ASAP7_75t_R
set clock_port_repeaters 0
set scan_port_repeaters 2
set core_inset 2.0
set clock_side_margin 20.0
set divider_drive 2
set clock_pin_gap 2.0
if {![info exists ::clock_tree_built]} {
  source $flow_dir/dsc_top/clock_trunk.tcl
}

# Balancing after the tree
# Delay buffers go ahead of the groups that are early.
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_delay_step 33.0
set clock_balance_rounds 8

# Latest aim of the balancing at SS
# The register tree sets the aim, since the divider and its mux come ahead of it, and between two builds of one
# netlist it came out 526 and 582 ps. Matched to 582 ps, the encoders' latest flops passed 600 ps. Above this
# aim reg_clk comes after clk, which the full core period between the two clocks and hold repair absorb.
set clock_aim_limit 535.0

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
