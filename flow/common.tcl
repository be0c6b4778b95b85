# rcfe flow procedures

# Read LEF and Liberty for one corner or several
proc read_views {args} {
    global tech_lef cell_lefs macro_lefs lib_files macro_libs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    if {[llength $args] > 1} {
        define_corners {*}$args
    }
    foreach corner $args {
        foreach file [concat $lib_files($corner) $macro_libs] {
            if {[llength $args] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# Read the functional constraints and the wire values
# scan_en is left free in the layout, so that repair gives it a buffer tree and
# hold repair covers the shift paths.
proc read_flow_constraints {} {
    global root_dir grade_file platform_dir dont_use_cells signal_layers clock_layers
    read_sdc $grade_file
    read_sdc $root_dir/constraints/rcfe_func.sdc
    unset_case_analysis [get_ports scan_en]
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # Keep the room for the metal-only change
    # The repairs from the tree on make it, and placement does not see it.
    # The pin's uncertainty replaces the clock's 22 ps from the constraints.
    global eco_room
    if {[info exists eco_room] && [info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach {cells room} $eco_room {
            set_clock_uncertainty -setup [expr {22.0 + $room}] \
                [get_pins -of_objects [get_cells $cells] -filter "is_clock==1"]
        }
    }
}

# Open a saved stage
proc open_stage {name args} {
    global build_dir
    read_views {*}$args
    read_db $build_dir/$name.odb
    read_flow_constraints
}

# Save a stage as database and DEF
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "flow: saved $build_dir/$name.odb"
}

# Write the timing summary of a stage
proc report_stage {name} {
    global build_dir
    set reports $build_dir/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${name}_hold.rpt
    report_design_area > $reports/${name}_area.rpt
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    puts [format "flow: %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $name $wns $tns $hold]
    set handle [open $reports/${name}_summary.rpt w]
    puts $handle [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f" $wns $tns $hold]
    close $handle
}

# Run a tool hook of this stage, where the tool setup names a folder of them
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $file]} {
        puts "flow: hook $name"
        uplevel #0 [list source $file]
    }
}

# Utilization as the floorplan counts it
# Standard cells, spares and taps over the core less the macros and the
# pin keep-outs beside them.
proc report_utilization {name} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set keepout_area 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set keepout_area [expr {$keepout_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set free [expr {$core_area - $macro_area - $keepout_area}]
    set utilization [expr {100.0 * $cell_area / $free}]
    puts [format "flow: %s %d cells, %.0f um2 in %.0f um2 free of %.0f um2 core, utilization %.1f%%" \
        $name $cells $cell_area $free $core_area $utilization]
    set handle [open $build_dir/reports/${name}_utilization.rpt w]
    puts $handle [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nkeepout_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.2f" \
        $cells $cell_area $macro_area $keepout_area $core_area $utilization]
    close $handle
}
