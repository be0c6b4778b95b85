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
if {$spare_clocks in {tied gated}} {
    set stage_end(place) spare_clocks.tcl
}
