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
