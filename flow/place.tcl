# rcfe placement

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

open_stage floorplan slow
run_hook place_start

# Buffer the ports
buffer_ports -inputs -outputs
puts "place: port buffers inserted"

# First global placement
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options
puts "place: global placement done"

# Spare groups, then chains by location
insert_spare_groups 0.02 $spare_pitch
stitch_scan_chains $scan_chains
hold_spare_flops 1

# Repair slew, capacitance and fanout, scan_en included
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
puts "place: design repaired"

# Legalize
detailed_placement
check_placement

# Repair setup before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

# Report and save
estimate_parasitics -placement
report_stage place
report_utilization place
run_hook place_end
hold_spare_flops 0
save_stage place
