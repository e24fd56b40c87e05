# Hand-off constraints of one mode at one corner

# One corner a session, as sign-off times them: each port budget then counts from the register nearest that
# corner's mean clock arrival. A register that stays nearest the mean at all three corners at once was up to
# 6.6 ps of slack off at one of them on the scan clock.
if {![info exists ::env(CORNER)]} {
  error "handoff: name the corner in CORNER"
}
set corners [list $::env(CORNER)]
source [file dirname [info script]]/session.tcl

# Load the routed level with the hand-off's parasitics before the constraints measure the tree
# The session is sign-off's own timer on the level's DEF. The layout tool's timer chose another register among
# near ties for the mean arrival, on another branch of the tree, and moved shift-mode figures by 2.9 ps at FF.
read_def $build_dir/final.def
read_parasitics $build_dir/handoff.spef
set ::clock_tree_built 1

# Read the mode's constraints and write them back with every port budget resolved
set mode $::env(SIGNOFF_MODE)
set output $::env(HANDOFF_SDC)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $output

# Head the file with its origin and the units of its numbers
# Drop the library that write_sdc names on each driving cell, so that the file reads beside any copy of the cell library.
set file [open $output]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text

# Follow a register's clock back through buffers and clock gates to the first other cell, and return whether a
# gate was passed and that cell's name
proc clock_source {pin_name} {
  set gated 0
  set iterm [[ord::get_db_block] findITerm $pin_name]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return [list $gated ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list $gated [$inst getName]]
    }
    if {$iterm eq "NULL"} {
      return [list $gated [$inst getName]]
    }
  }
}

# Take each clock's reference register from the sign-off run of this layout, where one is named
# Many registers lie within a few thousandths of a picosecond of the mean, and this session took other near
# ties than sign-off did at TT: 11 figures of the hand-off check came 2.3 to 2.9 ps from sign-off's, and in
# shift the register taken sat behind a clock gate held open by scan_en, which the open timer does not pass,
# so the shift outputs had no figure at TT (run 132).
set chosen "the register nearest the mean arrival at this corner"
if {[info exists ::env(SIGNOFF_REFERENCES)]} {
  set references [dict create]
  set file [open $::env(SIGNOFF_REFERENCES)]
  foreach line [split [read $file] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $file
  if {![dict size $references]} {
    error "handoff: $::env(SIGNOFF_REFERENCES) names no reference register"
  }

  # Keep reference registers that an open timer clocks
  # Sign-off passes the edge of a clock gate whose test enable is held at 1, and an open timer does not, so where
  # the mode holds scan_en at 1 a register behind a gate has no arrival in the hand-off's timing, nor in an
  # integrator's open timer, and the port budgets on it go unclocked: in shift at FF the shift outputs had no
  # figure (run 136). This session passes the gate, so such a register gives way to the register of its clock
  # that no gate drives whose early and late arrivals both lie nearest the gated register's. Its clock path
  # shares less with the other registers', so the check's figures move by up to the arrival difference and the
  # difference in common path: 2.3 ps in shift setup and 0.7 ps in shift hold at FF (run 136).
  if {[regexp -line {^set_case_analysis 1 \[get_ports \{?scan_en\}?\]} $text]} {
    dict for {clock pin} $references {
      if {![lindex [clock_source $pin] 0]} {
        continue
      }
      set early [get_property [get_pins $pin] arrival_min_rise]
      set late [get_property [get_pins $pin] arrival_max_rise]
      set best ""
      foreach candidate [all_registers -clock_pins] {
        if {$clock ni [lmap item [get_property $candidate clocks] {get_name $item}]} {
          continue
        }
        set off [expr {max(abs([get_property $candidate arrival_min_rise] - $early),
                           abs([get_property $candidate arrival_max_rise] - $late))}]
        if {($best eq "" || $off < [lindex $best 0]) && ![lindex [clock_source [get_full_name $candidate]] 0]} {
          set best [list $off [get_full_name $candidate]]
        }
      }
      if {$best eq ""} {
        error "handoff: every register of $clock sits behind a clock gate"
      }
      puts [format "handoff: %s %s %s reference %s sits behind a clock gate held open, so %s takes its place, its arrivals within %.2f ps of %.2f and %.2f ps" \
        $level $mode $clock $pin [lindex $best 1] [lindex $best 0] $early $late]
      dict set references $clock [lindex $best 1]
    }
  }

  set lines {}
  foreach line [split $text \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {![dict exists $references $clock]} {
        error "handoff: the sign-off run names no reference register for $clock"
      }
      set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{[dict get $references $clock]\}\]"] $line]
    }
    lappend lines $line
  }
  set text [join $lines \n]
  dict for {clock pin} $references {
    puts "handoff: $level $mode $clock reference $pin, from $::env(SIGNOFF_REFERENCES)"
  }
  set chosen "the register that the sign-off run of this layout chose as nearest the mean arrival at this corner"
}

set file [open $output w]
puts $file "# $level constraints in $mode mode at the $corner corner for chip integration"
puts $file "# Generated by flow/common/run_handoff_sdc.tcl from $::env(SDC_FILE) on the routed level's final.def and handoff.spef."
puts $file "# Port budgets count from the clock arrival at each -reference_pin, $chosen."
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
puts "handoff: $level $mode at the $corner corner written to $output"

# Check that the file stands alone
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
set sourced [regexp -all -line {^\s*source\s} $text]
set helper_names [regexp -all {at_mean_arrival|mean_clock_arrival|SDC_HELPER_DIR} $text]
set libraries [regexp -all -line {^set_driving_cell .*-library } $text]
puts "handoff: $level $mode $delays port delays, $referenced with a reference pin, $sourced source lines"
if {!$delays || $referenced != $delays || $sourced || $helper_names || $libraries} {
  file rename -force $output $output.bad
  error "handoff: $output does not stand alone, kept as $output.bad"
}

# List the reference pins with their clock arrival at each corner
foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
  regexp {\{([^\}]+)\}} $name -> name
  puts "handoff: $level $mode clock arrival at $name, $corner corner"
  report_arrival -digits 1 [get_pins $name]
}
