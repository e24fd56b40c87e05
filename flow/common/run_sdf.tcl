# Delays of a routed level for annotated simulation, one corner a session

if {![info exists ::env(CORNER)] || ![info exists ::env(SDF)]} {
  error "sdf: name the corner in CORNER and the file in SDF"
}
set corners [list $::env(CORNER)]
source [file dirname [info script]]/session.tcl

read_db $build_dir/final.odb
read_parasitics $build_dir/final.spef
set ::clock_tree_built 1

# Read the constraints in the flow's own mode, with scan_en free and both clocks defined
# One file then serves the shift and the BIST runs. The arcs that the mode's constants and disabled mux
# inputs leave untimed are still written with their delays, since the other modes use them.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set sdf $::env(SDF)
set draft $sdf.draft
write_sdf -divider / -compute_unused_arcs $draft

# Drop the partitions' abstract arcs from the top
# The simulation runs each partition's own netlist under its own file, and the abstract's arcs and checks
# would come on top of those at the partition's pins. The top's wires to and from the partitions stay.
set partitions {}
foreach lef $block_lefs {
  set file [open $lef]
  set text [read $file]
  close $file
  lappend partitions {*}[lmap {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {set name}]
}
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    incr instances
  }
}

set input [open $draft]
set output [open $sdf.part w]
set dropped 0
set held {}
while {[gets $input line] >= 0} {
  if {$held ne ""} {
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> type] && $type in $partitions} {
      incr dropped
      while {[gets $input line] >= 0 && $line ne " )"} {}
    } else {
      puts $output $held
      puts $output $line
    }
    set held ""
  } elseif {$line eq " (CELL"} {
    set held $line
  } else {
    puts $output $line
  }
}
close $input
close $output
if {$dropped != $instances} {
  error "sdf: dropped $dropped partition cells of the $instances partition instances in $level"
}
file delete $draft
file rename -force $sdf.part $sdf
puts "sdf: $level at the $corner corner written to $sdf, $dropped partition cells left out"
