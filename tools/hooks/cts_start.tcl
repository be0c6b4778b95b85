# Tree limits of the builder

# Leave the skew to the tree's plan, since a bound makes the builder add
# delay buffers to whole branches, and aim the leaves at the slew of
# clock_slew_aim at the slow corner (flow/settings.tcl)
lappend clock_tree_options -max_skew 0 -max_slew $::clock_slew_aim
