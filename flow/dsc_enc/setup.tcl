# Encoder partition settings

set design dsc_enc
set block_lefs {}
set block_libs {slow {} fast {}}

# Floorplan
# The outline is fixed at RTL freeze, from the frozen netlist at 54% starting utilization (see the
# specification's Sizes section). Utilization is the area of the cells, scan flops counted, and SRAMs over it.
set die_width 129.6
set die_height 97.2
set core_margin 1.08

# Starting utilization that the outline was sized for, which the floorplan check holds the placed level to
set utilization 54

# SRAM row from the west edge inwards, pins facing east, flush with the north edge
# The line buffers stand at the inner end of the row next to the predictor, leaving room south of
# them for the drain beside the rate buffers.
set sram_edge left
set sram_flush top
set sram_orientations {* MY}
set sram_channel 4.0
set sram_halo 1.0
set sram_columns {
  {*rate_a*}
  {*rate_b*}
  {*line_a*}
  {*line_b*}
}

# Pins on the east edge, facing the middle column
# Each group gives its ports, its edge and a stretch of the edge as shares of its length.
set pin_groups {
  {{drain_*} right 0.05 0.40}
  {{rst_n config_*} right 0.40 0.49}
  {{clk} right 0.49 0.51}
  {{scan_* mbist_*} right 0.51 0.60}
  {{pixel_*} right 0.62 0.95}
}

# Clock gates
# The partition gate drives the first level of its tree from beside the clock pin, and each register gate
# drives its leaves, so every gate is the kit's strongest.
set clock_gate_cells {partition ICGx8DC_ASAP7_75t_R register ICGx8DC_ASAP7_75t_R}

# Routing and grid
set pin_layers {M4 M5}
set signal_layers M2-M6
set clock_layers M4-M6
set grid_pin_layer M6
set extra_layer_rc {}

# Scan
set scan_chains 6

# Placement
# The target density stands this far above the average density of the free core, so that the cells
# spread evenly instead of packing into a block far from the pins.
set place_density_margin 0.10
set scan_band 10.0
set scan_output_gate ""

# Spare cells
# A cluster stands within 25 um of every cell of the level. Its gates are the functions that a metal fix
# needs most, at the drives that the level's own logic uses, with a stronger buffer for a longer wire.
set spare_reach 25.0
set spare_pitch 30.0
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
  mux   AO22x1_ASAP7_75t_R  1
}
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_flop_registers 100
set spare_tie_fanout 8

# Clusters keep out of the SRAM pin gaps, and leave two sites free beside each spare for its pins
set spare_sram_keepout [expr {$sram_halo + $sram_channel}]
set spare_block_keepout 1.0
set spare_gap 2
