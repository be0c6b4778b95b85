# Tree limits of the builder

# Leave the skew to the tree's plan, since a bound makes the builder add
# delay buffers to whole branches, and aim the leaves at 55 ps at the slow
# corner, which keeps the typical corner under its 60 ps bar
lappend clock_tree_options -max_skew 0 -max_slew 55

# Copies of the clock gates, where a configuration asks for them
# A gate otherwise drives leaf buffers of its own, one stage more than the
# registers beside it. Its copies drive the sink clusters directly, with
# fewer buffers, but each copy's clock pin toggles while the gate is shut.
if {[info exists clock_gate_copies] && $clock_gate_copies} {
    lappend clock_tree_options -clone_clock_gates
    if {[info exists clock_gate_vt_barred]} {
        set_dont_use [get_lib_cells $clock_gate_vt_barred]
    }
}
