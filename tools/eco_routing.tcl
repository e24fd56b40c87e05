# Layer range of the nets that an ECO routes again

# Keep each named net to the layers from bottom to top in global and detailed routing
proc keep_nets_to_layers {names bottom top} {
  set nets [get_nets $names]
  if {[llength $nets] != [llength $names]} {
    error "routing hook: [llength $names] nets named, [llength $nets] found"
  }
  set_net_routing -layers $bottom-$top $nets
  puts "routing hook: [llength $nets] nets kept to $bottom to $top"
}
