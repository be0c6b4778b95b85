# Revision C layout settings

# Grid
# The strap sets that release 1.4 adds after routing go in at the floorplan,
# so that the router works around them once and the grid stage is skipped.
set grid_reinforced 1

# Spare flops
# Their clocks stay on the tree, as in release 1.4, unless a settings file
# read first sets spare_clocks to tied, which ties them low after placement
# (flow/spare_clocks.tcl).
if {![info exists spare_clocks]} {
    set spare_clocks tree
}
if {$spare_clocks eq "tied"} {
    set stage_end(place) spare_clocks.tcl
}
