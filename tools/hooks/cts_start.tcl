# Tree limits of the builder

# Leave the skew to the tree's plan, since a bound makes the builder add
# delay buffers to whole branches, and aim the leaves at 55 ps at the slow
# corner, which keeps the typical corner under its 60 ps bar
lappend clock_tree_options -max_skew 0 -max_slew 55
