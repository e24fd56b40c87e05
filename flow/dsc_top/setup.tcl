# Top level settings

set design dsc_top

# Partition views from their placed builds
set partition_dir [file normalize [file dirname $::env(BUILD_DIR)]]
set block_lefs {}
set block_libs {slow {} fast {} typical {}}
foreach partition {dsc_enc dsc_fetch} {
  lappend block_lefs $partition_dir/$partition/$partition.lef
  foreach corner {slow fast typical} {
    dict lappend block_libs $corner $partition_dir/$partition/${partition}_$corner.lib
  }
}

proc lef_size {file macro} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "MACRO $macro\\s.*?SIZE (\[0-9.\]+) BY (\[0-9.\]+) ;" $text -> width height]} {
    error "setup: no size of $macro in $file"
  }
  return [list $width $height]
}

# Floorplan from the partitions' sizes
# Three columns: encoders west and east, the fetch above the top's own logic in the middle.
# Origins sit on a 0.432 um grid in x and 0.192 um in y, where the sites and the M4, M5 and M6 tracks of
# partition and top coincide, so that partition pins land on the top's tracks.
set step_x 0.432
set step_y 0.192
set margin_x 4.32
set margin_y 4.05
set channel_limit 10.0
lassign [lef_size [lindex $block_lefs 0] dsc_enc] enc_width enc_height
lassign [lef_size [lindex $block_lefs 1] dsc_fetch] fetch_width fetch_height
set row_height [expr {max($enc_height, $fetch_height)}]
set west_x $margin_x
set middle_x [expr {floor(($west_x + $enc_width + $channel_limit) / $step_x) * $step_x}]
set east_x [expr {floor(($middle_x + $fetch_width + $channel_limit) / $step_x) * $step_x}]
set south_y [expr {ceil($margin_y / $step_y - 1e-9) * $step_y}]
set north_y [expr {floor(($south_y + $row_height + $channel_limit) / $step_y) * $step_y}]

# Outline, fixed at RTL freeze from the partitions' fixed outlines (see the specification's Sizes section)
# The width is the three columns, two channels and both margins on the 0.432 um grid; the height is the two
# rows, the central channel and both margins, the core in whole rows of 0.27 um.
set die_width 391.392
set die_height 212.76
if {$east_x + $enc_width + $margin_x > $die_width + 1e-6 || $north_y + $row_height + $margin_y > $die_height + 1e-6} {
  error "setup: the partitions do not fit the fixed outline of $die_width x $die_height um"
}
set channel [expr {$middle_x - $west_x - $enc_width}]
set central_channel [expr {$north_y - $south_y - $row_height}]

# Core to within four rows of the die edge
# The margin round the partitions then has rows for the port buffers and the hold buffers of the partitions'
# port paths, the AXI inputs above the fetch among them. In the channels instead, their wires crowded the
# strip above the fetch.
set core_margin 1.08

# Partition instances: column, row and orientation; the eastern encoders are mirrored so their pins face the middle
set partitions [list \
  u_enc0 $west_x $north_y R0 \
  u_enc2 $west_x $south_y R0 \
  u_enc1 $east_x $north_y MY \
  u_enc3 $east_x $south_y MY \
  u_fetch $middle_x $north_y R0 \
]
set partition_halo 1.0

# Packet buffers at the south-west corner of the top's logic, facing east towards the DSI output
set sram_columns {
  {*packet_buf0*}
  {*packet_buf1*}
}
set sram_orientations {* MY}
set sram_channel 4.0
set sram_halo 1.0

# Utilization of the top's own logic region, below the fetch
set utilization 31
set utilization_region [list $middle_x $south_y [expr {$middle_x + $fetch_width}] [expr {$south_y + $row_height}]]

# Root clock mux in the central channel at the die centre, from where the tree fans out to the partitions
set clock_root_cells {u_clocks.u_root_clock_mux/*}
set clock_root_box [list [expr {$die_width / 2 - 3.0}] [expr {$south_y + $row_height + 1.5}] \
  [expr {$die_width / 2 + 3.0}] [expr {$north_y - 1.5}]]

# Divider flop, its output inverter and the register clock mux just east of the root mux
# Left to the placer they landed apart, so the divided clock's share of insertion varied from run to run.
set divider_cells {u_clocks.divider*}
set divider_mux_cells {u_clocks.u_reg_clock_mux/*}
set divider_box [list [expr {$die_width / 2 + 3.0}] [expr {$south_y + $row_height + 1.5}] \
  [expr {$die_width / 2 + 9.0}] [expr {$north_y - 1.5}]]

# Pins, as shares of each edge
# The test port and the DSI stream spread 6 um beyond the central channel, so their pins fit in one layer.
proc share {position length} {
  return [expr {double($position) / $length}]
}
set middle_start [share $middle_x $die_width]
set middle_end [share [expr {$middle_x + $fetch_width}] $die_width]
set channel_low [share [expr {$south_y + $row_height - 6.0}] $die_height]
set channel_high [share [expr {$north_y + 6.0}] $die_height]
set middle_split [expr {$middle_start + 0.62 * ($middle_end - $middle_start)}]
set pin_groups [list \
  [list {m_axi_*} top $middle_start $middle_split] \
  [list {s_axil_* irq reg_clk_phase} top $middle_split $middle_end] \
  [list {dsi_*} right $channel_low $channel_high] \
  [list {scan_clk scan_mode scan_en test_rst_n scan_in* scan_out* mbist_*} left [expr {$channel_low - 0.06}] [expr {$channel_high + 0.06}]] \
  [list {clk por_n rst_n reg_rst_n} bottom $middle_start $middle_end] \
]

# Clock gates
# Each register gate drives the first level of its tree, up to 861 flops on reg_clk, so every gate is the
# kit's strongest. The top has no partition gate.
set clock_gate_cells {register ICGx8DC_ASAP7_75t_R}

# Routing and grid
set pin_layers {M4 M5}
set signal_layers M2-M7
set clock_layers M4-M7
set grid_pin_layer M9

# The platform gives M8 and M9 no resistance; take the extraction rules' values.
set extra_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Bumps: VDD and VSS pads alternate on a square grid over the whole die, outer rows and columns included
# The grid is centred on the die, so that the outer pads overhang both edges alike.
set bump_pitch 25.0
set bump_size 16.0
set bump_columns [expr {int(floor($die_width / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor($die_height / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# Die straps
# M8 and M9 carry power alone. Each net has a strap every half bump pitch, VDD 2 um before each bump
# centre and VSS 2 um after it, so that every pad covers one strap of its own net, the outer pads too.
set die_strap_width 2.0
set die_strap_pitch [expr {$bump_pitch / 2}]
set die_strap_split 4.0

# Drop analysis
# Each partition's power is that of its routed netlist with its clock tree at the typical corner and the
# default activity, with its SRAMs at 3 mW for 256x64 and 5 mW for 256x128 in place of their views' figure.
set supply_volts 0.7
set sram_power_mw {fakeram_256x64 3.0 fakeram_256x128 5.0}
set partition_power_mw {dsc_enc 42.1 dsc_fetch 36.5}

# Scan: the top's own chains, gated by scan_mode at the ports
set scan_chains 4
set scan_band 10.0
set scan_output_gate scan_mode

# Placement
# A fixed density keeps the top's cells together in its logic region; the average over the free core
# would spread them thinly through every channel.
set place_density 0.55

# Spare cells
# A cluster stands within 40 um of every cell of the top's own logic, with a scan flop on each clock that
# has registers within that reach.
set spare_reach 40.0
set spare_pitch 48.0
set spare_cells {
  inv   INVx2_ASAP7_75t_R   3
  buf   BUFx2_ASAP7_75t_R   2
  bufx4 BUFx4_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2  NOR2x1_ASAP7_75t_R  3
  and2  AND2x2_ASAP7_75t_R  1
  or2   OR2x2_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
  mux   AO22x1_ASAP7_75t_R  2
}

# Where fewer than 300 of the top's cells are in reach, in the channels and along the die edge, the cells are
# port buffers and repeaters, and a cluster holds the gates that a fix on a port path needs.
set spare_sparse_limit 300
set spare_cells_sparse {
  inv   INVx2_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  bufx4 BUFx4_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  1
}
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_flop_registers 100
set spare_tie_fanout 8

# Clusters keep out of the SRAM pin gaps and the partitions' halos, and leave two sites beside each spare
set spare_sram_keepout [expr {$sram_halo + $sram_channel}]
set spare_block_keepout $partition_halo
set spare_gap 2
