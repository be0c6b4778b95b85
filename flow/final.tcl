# rcfe final layout

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set ::clock_tree_built 1
open_stage grid slow

# Fill the rows
filler_placement $fill_masters
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v
write_abstract_lef $build_dir/final.lef

# Parasitics and timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
