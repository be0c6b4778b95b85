# Revision C layout settings

# Grid
# The strap sets that release 1.4 adds after routing go in at the floorplan,
# so that the router works around them once and the grid stage is skipped.
set grid_reinforced 1

# Spare flops
# Their clocks stay on the tree, as in release 1.4. A settings file read
# first can set spare_clocks to gated (behind one clock gate whose enable is
# tied low, so that they stop in functional mode and still shift) or to tied
# (tied low and off the chains). Both act at the end of the place stage,
# before the tree is built (flow/spare_clocks.tcl).
if {![info exists spare_clocks]} {
    set spare_clocks tree
}
set spare_clock_gate_master ICGx1_ASAP7_75t_R
set stage_end(place) {}
if {$spare_clocks in {tied gated}} {
    lappend stage_end(place) spare_clocks.tcl
}

# Recovery floor
# Repair leaves revision C with more SLVT cells than its 12% aim. The
# threshold-voltage recovery takes cells back down to 16 ps of setup slack
# on the first global route instead of 20 ps, which leaves about 15 ps on
# the final layout.
set recover_setup_floor 16.0

# Clock gates held at one size
# The tree builder sizes each clock gate by its load on each placement: it
# either sizes a gate up to drive the next level of the tree directly, or
# leaves it small with a buffer behind it, one level more. For three gates
# that choice moved the tree's depth between placements: the AXI request
# gate, which stands behind the clock divider's gate (two gates in series),
# and the two filters' run gates, which clock about 1,080 registers each.
# Held at the sizes that the builder chose on the build's placement, they
# have a buffer behind them on every placement, and the builder then hangs
# the divider's gate at the same depth. Applied at the end of the place
# stage (flow/clock_gate_sizes.tcl).
set clock_gate_sizes {
    {u_axi\/u_request_gate\/u_icg} ICGx2_ASAP7_75t_SL
    {u_fir_0\/u_pipe_gate\/u_icg} ICGx2_ASAP7_75t_SL
    {u_fir_1\/u_pipe_gate\/u_icg} ICGx4_ASAP7_75t_SL
}
if {[llength $clock_gate_sizes]} {
    lappend stage_end(place) clock_gate_sizes.tcl
}
