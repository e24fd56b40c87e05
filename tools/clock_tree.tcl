# Tree builder limits

# Bound the tree's skew and the slew at its sinks, since the layout tool spends skew on timing without a bound.
set clock_tree_options [list -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew]

# Aim the leaves at the level's slew where it names one, since the tree builder takes its aim from the cells it
# may use.
if {[info exists clock_leaf_slew]} {
  lappend clock_tree_options -max_slew $clock_leaf_slew
}
