# Netlists of a placed level

source [file dirname [info script]]/session.tcl

read_db $build_dir/placed.odb
write_verilog $build_dir/placed.v
puts "netlist: $build_dir/placed.v"

# Copy without the scan outputs, which the reference lacks too
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build_dir/placed_noscan.v
puts "netlist: $build_dir/placed_noscan.v"
