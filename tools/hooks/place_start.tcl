# Power-aware placement

# Price the registers' clock pins, so that the placer lines registers up for
# their clock and the tree needs less wire
set_opt_config -area_per_power 1

# Draw the placement anew for a test of the tree's shape
if {[info exists ::env(PLACE_SEED)]} {
    lappend place_options -random_seed $::env(PLACE_SEED)
}
