# rcfe detailed route

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set ::clock_tree_built 1
open_stage recover slow fast
run_hook route_start

# Global route again for the guides
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/route_congestion_final.rpt
estimate_parasitics -global_routing
report_stage route_global

# Detailed route
set_thread_count $threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
check_antennas

# Report and save
run_hook route_end
report_stage route
save_stage route
