# Fetch partition settings

set design dsc_fetch
set block_lefs {}
set block_libs {slow {} fast {}}

# Floorplan
# The outline is fixed at RTL freeze, from the frozen netlist at 55% starting utilization (see the
# specification's Sizes section). Utilization is the area of the cells, scan flops counted, and SRAMs over it.
set die_width 103.68
set die_height 97.2
set core_margin 1.08

# Starting utilization that the outline was sized for, which the floorplan check holds the placed level to
set utilization 55

# Staging banks back to back in the middle, flush with the south core edge
# Bank 0 faces the west lanes and bank 1 the east lanes; the read master fills the strip above them.
set sram_channel 4.0
set sram_halo 1.0
set sram_back_gap 2.16
set sram_orientations {
  *bank0* R0
  *bank1* MY
}

# Pins: the read master on the north edge, lanes 0 and 2 west, 1 and 3 east, control south
proc lane_ports {lane} {
  set ports [list "pixel_valid\[$lane\]" "pixel_ready\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend ports "pixel_data\[$bit\]"
  }
  return $ports
}
set pin_groups [list \
  [list {m_axi_*} top 0.05 0.95] \
  [list [lane_ports 0] left 0.55 0.95] \
  [list [lane_ports 2] left 0.05 0.45] \
  [list [lane_ports 1] right 0.55 0.95] \
  [list [lane_ports 3] right 0.05 0.45] \
  [list {rst_n por_n config_* status_*} bottom 0.30 0.48] \
  [list {clk} bottom 0.48 0.52] \
  [list {scan_* mbist_*} bottom 0.05 0.25] \
]

# Clock gates
# The partition gate drives the first level of its tree from beside the clock pin, and each register gate
# drives up to 123 flops as its leaves, so every gate is the kit's strongest.
set clock_gate_cells {partition ICGx8DC_ASAP7_75t_R register ICGx8DC_ASAP7_75t_R}

# Routing and grid
set pin_layers {M4 M5}
set signal_layers M2-M6
set clock_layers M4-M6
set grid_pin_layer M6
set extra_layer_rc {}

# Scan
set scan_chains 4
set scan_band 10.0
set scan_output_gate ""

# Placement
# The target density stands this far above the average density of the free core, so that the cells
# spread evenly instead of packing into a block far from the pins.
set place_density_margin 0.10

# Spare cells
# A cluster stands within 25 um of every cell of the level. The fetch has more cells for its area than an
# encoder, so its clusters hold more of each gate. Its gates are the functions that a metal fix
# needs most, at the drives that the level's own logic uses, with a stronger buffer for a longer wire.
set spare_reach 25.0
set spare_pitch 30.0
set spare_cells {
  inv   INVx2_ASAP7_75t_R   4
  buf   BUFx2_ASAP7_75t_R   2
  bufx4 BUFx4_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 4
  nor2  NOR2x1_ASAP7_75t_R  4
  and2  AND2x2_ASAP7_75t_R  2
  or2   OR2x2_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
  mux   AO22x1_ASAP7_75t_R  2
}
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_flop_registers 100
set spare_tie_fanout 8

# Clusters keep out of the SRAM pin gaps, and leave two sites free beside each spare for its pins
set spare_sram_keepout [expr {$sram_halo + $sram_channel}]
set spare_block_keepout 1.0
set spare_gap 2
