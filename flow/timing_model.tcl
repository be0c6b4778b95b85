# rcfe timing model of one corner

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
open_stage final $corner

# Time the routed block
read_spef $build_dir/final.spef
report_stage final_$corner

# Report skew and insertion delay of each clock
report_clock_skew > $build_dir/reports/final_${corner}_clock_skew.rpt
report_clock_latency > $build_dir/reports/final_${corner}_clock_latency.rpt
puts "views: clock reports for $corner written"
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/final_$corner.lib
puts "views: wrote $build_dir/final_$corner.lib"
