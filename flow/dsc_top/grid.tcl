# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset of a strap from the core edge
# The strap is centred at the given point plus a whole pitch.
proc strap_offset {centre core_edge pitch} {
  set offset [expr {$centre - $core_edge}]
  return [format %.3f [expr {$offset - floor($offset / $pitch) * $pitch}]]
}

set dbu [ord::microns_to_dbu 1.0]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set vdd_x [expr {$bump_x0 - $die_strap_split / 2}]
set vdd_y [expr {$bump_y0 - $die_strap_split / 2}]
set die_strap_spacing [expr {$die_strap_split - $die_strap_width}]
set m9_offset [strap_offset $vdd_x $core_x $die_strap_pitch]
set m8_offset [strap_offset $vdd_y $core_y $die_strap_pitch]
puts "floorplan: bumps $bump_columns x $bump_rows at $bump_pitch um from [format "%.3f %.3f" $bump_x0 $bump_y0], M8 offset $m8_offset, M9 offset $m9_offset"

# Cell rails and lower straps
# Each strap pair starts with VDD, so that the offsets below place the VDD straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Die straps
# M7 crosses the partitions' M6 pins, M8 and M9 spread the bumps' current. At 1 GHz the drop on VSS read 2.526%
# at the south-east encoder with M7 pairs every 10.8 um, over the top's 2.5% (run 129): a pair every 5.4 um
# doubles the vias into the partitions' pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $die_strap_width -spacing $die_strap_spacing -pitch $die_strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $die_strap_width -spacing $die_strap_spacing -pitch $die_strap_pitch -offset $m9_offset

# Vias
# The cut pitches above M6 keep the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition pins
# Their M6 supply pins join the M7 straps.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters && [$master getName] ni $partition_masters} {
    lappend partition_masters [$master getName]
  }
}
define_pdn_grid -name partition -macro -cells $partition_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# M5 and M6 straps of their own cross the M4 supply bars and join the M7 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen
