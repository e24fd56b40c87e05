# Wire resistance and capacitance

source $platform_dir/setRC.tcl
foreach {layer resistance} $extra_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# Cut resistance for extraction: the technology LEF gives the cut layers none, so that the extractor drew every
# via at zero ohms, while the platform's wire settings above give each via a resistance for estimates. Give the
# cut layers those values before each extraction, so that the extracted wires and the estimates count the vias alike.
proc set_cut_resistances {} {
  set file [open $::platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set scale [sta::unit_scale resistance]
  set found 0
  foreach {- layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "wire rc: no cut layer $layer in the technology"
    }
    $cut setResistance [expr {$value * $scale}]
    incr found
  }
  if {!$found} {
    error "wire rc: no via resistance in $::platform_dir/setRC.tcl"
  }
  puts "wire rc: resistance of $found cut layers for extraction"
}
