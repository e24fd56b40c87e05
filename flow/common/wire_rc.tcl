# Wire resistance and capacitance

source $platform_dir/setRC.tcl
foreach {layer resistance} $extra_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
