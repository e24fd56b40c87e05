# Parasitics files whose names hold the hierarchy divider

# Read a SPEF with the divider that its header names
# The flat netlists keep names such as u_test.u_done_sync/_01_, with a slash inside one name. A file that names
# the slash as its divider splits them in OpenSTA, and those nets stay without parasitics, so every SPEF of the
# project names the bar. OpenSTA on a design read from DEF takes the file's divider while it reads. The layout
# tool reads names whole and takes the slash alone as its separator, so it reads the file as it is, and so
# does OpenSTA on a netlist read from Verilog, which keeps the slash escaped.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*NAME_MAP*" $line]} {
      break
    }
  }
  close $channel
  if {$divider ne "/" && [llength [info commands ::sta::set_path_divider]]} {
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
  } else {
    read_spef {*}$args $file
  }
}

# Name a divider in a written SPEF that no name holds
proc set_spef_divider {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
    error "spef: no slash divider in the header of $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Extract a routed level from its DEF with the open extractor that sign-off uses, into a SPEF
# The layout tool's own extraction gave 8 to 9% more wire capacitance than sign-off's on the same routes, from
# 14 to 25% more on M2 to 10% less on M7, and none of its settings brought every layer close (run 117). The
# extraction script finds final.def in the folder given and the partitions' abstracts beside that folder.
proc extract_from_def {folder spef log} {
  if {![info exists ::env(EXTRACTOR)]} {
    error "spef: EXTRACTOR names no extractor"
  }
  if {[catch {exec env LEVEL=$::level BUILD_DIR=$folder SPEF=$spef {*}$::env(EXTRACTOR) \
      $::flow_dir/common/handoff_spef.tcl >& $log}]} {
    error "spef: extraction of $folder/final.def failed, log in $log"
  }
}
