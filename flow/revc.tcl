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
# threshold-voltage recovery takes cells back down to 8 ps of setup slack on
# the first global route instead of 20 ps. The final slack is then set by
# the repairs after routing, not by the floor: about 10 ps in the flow's
# report, as with a floor of 16 ps.
set recover_setup_floor 8.0

# Clock gates at the builder's sizes
# No gate of revision C is held at one size: with the sizes that an earlier
# netlist's placement gave (the AXI request gate and the two filters' run
# gates), the tree took 8 levels on one of the shape test's placements and 7
# on the build's, and without them 7 on all four.
set clock_gate_sizes {}
if {[llength $clock_gate_sizes]} {
    lappend stage_end(place) clock_gate_sizes.tcl
}

# Leaf slew aim and cluster span
# Behind revision C's 121 clock gates the leaves reach the slew aim long
# before the 64 sinks that a cluster may hold: with 55 ps at the slow corner
# they drove about 10 registers each. An aim of 75 ps fills them further,
# which takes leaves and the wire above them off the tree, and clusters at
# most 22 um across instead of 30 um keep the leaf nets short. At the typical
# corner the slew stays under the 60 ps bar (record r37).
set clock_slew_aim 75
set clock_cluster_diameter 22
