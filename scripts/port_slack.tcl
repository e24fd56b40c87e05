# Slack at the partition port groups across the levels

source [file dirname [info script]]/flat_design.tcl

set report $::env(REPORT)

# Port groups of each partition
set groups {
  dsc_enc {rst_n config_* pixel_* drain_* scan_* mbist_*}
  dsc_fetch {rst_n por_n config_* status_* pixel_* m_axi_* scan_* mbist_*}
}

# Return the worst slack of the paths through some pins, or an empty string where none is timed
proc worst_through {pins side} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Format a slack in ps, or none
proc figure {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

set file [open $report w]
puts $file "# partition port slack in ps, $mode mode, $corner corner, parasitics $parasitics"

# Time the clock pin of each partition instance: its arrival and the latest register or SRAM clock pin inside
set clock_pins [all_registers -clock_pins]
dict for {partition patterns} $groups {
  foreach instance [get_cells -filter "ref_name == $partition" *] {
    set name [get_full_name $instance]
    set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set inside 0.0
    foreach pin $clock_pins {
      if {[string match $name/* [get_full_name $pin]]} {
        set inside [expr {max($inside, [get_property $pin arrival_max_rise] - $pin_arrival)}]
      }
    }
    set line [format "clock %s %s %s clk %.1f %.1f" $mode $corner $name $pin_arrival $inside]
    puts "port slack: $line"
    puts $file $line
  }
}

# Time each port group of each instance, inputs and outputs apart
dict for {partition patterns} $groups {
  foreach instance [get_cells -filter "ref_name == $partition" *] {
    set name [get_full_name $instance]
    foreach pattern $patterns {
      foreach direction {input output} {
        set pins [get_pins -quiet -filter "direction == $direction" $name/$pattern]
        if {![llength $pins]} continue
        set line [format "port %s %s %s %s %s %d %s %s" $mode $corner $name $pattern $direction [llength $pins] \
          [figure [worst_through $pins max]] [figure [worst_through $pins min]]]
        puts "port slack: $line"
        puts $file $line
      }
    }
  }
}
close $file
puts "port slack: written $report"
