# rcfe clock tree

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/spares.tcl

open_stage place slow fast
run_hook cts_start

# Clock wires on M5
# The platform's clock wire value is far above M5's, which the trunk uses.
set_wire_rc -clock -layer M5

# Build the tree
# Skew is bounded because the port registers must stay near the mean arrival.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Budgets now count from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt

# Repair setup, then hold at both corners
hold_spare_flops 1
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage cts
report_utilization cts
run_hook cts_end
save_stage cts
