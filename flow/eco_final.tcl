# rcfe metal-only change, final layout

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set ::clock_tree_built 1

# Read the routed change
read_views slow
read_def $build_dir/eco_routed.def
unset -nocomplain eco_room
read_flow_constraints
set_thread_count $threads

# Check the wiring before anything is written
detailed_route -check_only -output_drc $build_dir/reports/eco_final_drc.rpt -verbose 1
set handle [open $build_dir/reports/eco_final_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
    error "eco: $violations router violations in the final layout"
}
check_antennas

# Save the final database, netlist and abstract
save_stage final
write_verilog $build_dir/final.v
write_abstract_lef $build_dir/final.lef

# Parasitics and timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $grade_file
read_sdc $root_dir/constraints/rcfe_func.sdc
report_stage final

# Slack of the changed endpoints and the used spare flops
proc endpoint_slack {pins} {
    set result {}
    foreach delay {max min} {
        set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend result unconstrained
        } else {
            lappend result [format %.1f [get_property [lindex $paths 0] slack]]
        }
    }
    return $result
}

set handle [open $build_dir/reports/eco_slack_before.rpt]
set before [split [string trim [read $handle]] \n]
close $handle
set report [open $build_dir/reports/eco_slack.rpt w]
puts $report "endpoint\tsetup_before_ps\thold_before_ps\tsetup_after_ps\thold_after_ps"
foreach line $before {
    lassign [split $line \t] endpoint setup_before hold_before
    set name [file dirname $endpoint]
    set pin [file tail $endpoint]
    lassign [endpoint_slack [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "name == $pin"]] setup hold
    puts $report "$endpoint\t$setup_before\t$hold_before\t$setup\t$hold"
    puts "eco: $endpoint setup $setup_before -> $setup ps, hold $hold_before -> $hold ps"
}
set handle [open $build_dir/eco_spares.tsv]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line \t] change gate kind instance
    if {$kind eq "SDFH"} {
        lassign [endpoint_slack [get_pins $instance/D]] setup hold
        puts $report "$instance/D\t\t\t$setup\t$hold"
        puts "eco: $instance/D ($change/$gate) setup $setup ps, hold $hold ps"
    }
}
close $handle
close $report
