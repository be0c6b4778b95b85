# rcfe global route and repair

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set ::clock_tree_built 1
open_stage cts slow fast
run_hook groute_start

# Global route
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing

# Repair on global wires
# Setup is repaired to 15 ps here, which the recovery stage after this one
# keeps or gives back for power. Hold gets 5 ps more than at the tree,
# because each new global route moved the fast corner's hold by up to 5 ps
# and extraction by as much again.
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin [expr {$hold_margin + 5}]
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Report and save
report_stage groute
run_hook groute_end
save_stage groute
