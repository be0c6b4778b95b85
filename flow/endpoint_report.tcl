# rcfe slack of every endpoint

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# Take the mode and corner of this session
foreach name {REPORT_MODE REPORT_CORNER} {
    if {![info exists ::env($name)]} {
        error "endpoints: $name is not set"
    }
}
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
if {$mode ni {func shift}} {
    error "endpoints: no mode $mode, only func or shift"
}
if {![info exists lib_files($corner)]} {
    error "endpoints: no corner $corner, only [array names lib_files]"
}
set ::clock_tree_built 1

# Read the final layout in one mode
# The mode's constraints are read as sign-off reads them, after the speed
# grade's file, because the flow frees scan_en and sign-off does not.
read_views $corner
read_db $build_dir/final.odb
read_sdc $grade_file
read_sdc $root_dir/constraints/rcfe_$mode.sdc
read_spef $build_dir/final.spef
puts "endpoints: grade $grade, $mode mode at the $corner corner, $build_dir/final.odb"

# Put the port paths into groups of their own
# These groups exist in this session only. Without them a register's worst
# path from a port hides behind its worst path from a register, and the
# reverse.
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
run_hook endpoints_start

# Locate the cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc place_of {pin} {
    global block dbu
    if {[get_property $pin is_port]} {
        set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    } else {
        set box [[$block findInst [get_full_name [$pin instance]]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc cell_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [$pin instance] ref_name]
}

# Find the clock arrival at a register's clock pin
# A macro has a read and a write clock, so a launching pin is taken with the
# clock pin that has an arc to it.
proc clock_arrival {pin side launched} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set candidates [expr {$launched ? [get_pins -of_objects [$pin instance]] : [list $pin]}]
    foreach other $candidates {
        if {$launched && ![llength [get_timing_edges -from $other -to $pin]]} {
            continue
        }
        if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
            set arrival [get_property $other arrival_${side}_rise]
            if {$arrival ne "" && $arrival ni {INF -INF}} {
                return $arrival
            }
        }
    }
    return ""
}

# Name the region of a point by thirds west to east and halves south to north
set die [$block getDieArea]
proc region_of {x y} {
    global die dbu
    set third [expr {[$die dx] / 3.0 / $dbu}]
    set column [lindex {west centre east} [expr {min(2, int($x / $third))}]]
    set row [expr {$y < [$die dy] / 2.0 / $dbu ? "south" : "north"}]
    return "$column $row"
}

# Count the loads on the net of an output pin
proc fanout_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    return [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
}

# Name the outputs
set reports $build_dir/reports/endpoints/$grade
file mkdir $reports
set file $reports/${mode}_$corner.tsv
set handle [open $file w]
puts $handle [join {mode corner check group clock endpoint startpoint slack_ps launch_ps capture_ps crpr_ps \
    cells cell_ps wire_ps wire_um span_um start_x_um start_y_um end_x_um end_y_um start_cell end_cell} "\t"]
set stage_file $reports/${mode}_$corner.stages.tsv
set stages [open $stage_file w]
puts $stages [join {mode corner check group rank endpoint slack_ps pin cell incr_ps arrival_ps fanout wire_um x_um y_um region} "\t"]
set worst_count 10

# Write the worst path of every endpoint in each group
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set other [expr {$check eq "setup" ? "min" : "max"}]
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        close $handle
        file delete $file
        error "endpoints: no $check path in $mode mode at $corner"
    }
    set failing 0
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set slack [get_property $end slack]
        set group [string map {" " _} [$end path_group_name]]
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]

        set launch [clock_arrival $start $delay 1]
        set clock_pin [get_property $end endpoint_clock_pin]
        set capture [expr {$clock_pin eq "" ? "" : [clock_arrival $clock_pin $other 0]}]
        set crpr [expr {abs([sta::time_sta_ui [$end crpr]])}]

        # Split the data path into cells and wires
        set previous ""
        set cells 0
        set cell_time 0.0
        set wire_time 0.0
        set wire_length 0.0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set here [place_of $pin]
            if {$previous eq ""} {
                set cell_time [expr {$launch eq "" ? 0.0 : $arrival - $launch}]
            } elseif {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set cell_time [expr {$cell_time + $arrival - $previous}]
                incr cells
            } else {
                set wire_time [expr {$wire_time + $arrival - $previous}]
                set wire_length [expr {$wire_length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
            }
            set previous $arrival
            set last $here
        }

        lassign [place_of $start] start_x start_y
        lassign [place_of $finish] end_x end_y
        set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
        foreach name {launch capture} {
            set $name [expr {[set $name] eq "" ? "-" : [format %.1f [set $name]]}]
        }
        puts $handle [join [list $mode $corner $check $group $clock [get_full_name $finish] [get_full_name $start] \
            [format %.1f $slack] $launch $capture [format %.1f $crpr] $cells [format %.1f $cell_time] \
            [format %.1f $wire_time] [format %.1f $wire_length] [format %.1f $span] \
            [format %.2f $start_x] [format %.2f $start_y] [format %.2f $end_x] [format %.2f $end_y] \
            [cell_of $start] [cell_of $finish]] "\t"]
        if {$slack < 0} {
            incr failing
        }
    }

    # Write the stages of the worst endpoints of each group
    foreach group [lsort -unique [lmap end $ends { $end path_group_name }]] {
        set worst [find_timing_paths -path_delay $delay -path_group $group -group_path_count $worst_count \
            -endpoint_path_count 1 -sort_by_slack]
        set rank 0
        foreach end $worst {
            incr rank
            set finish [get_full_name [get_property $end endpoint]]
            set slack [format %.1f [get_property $end slack]]
            set launch [clock_arrival [get_property $end startpoint] $delay 1]
            set previous [expr {$launch eq "" ? 0.0 : $launch}]
            set first 1
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                lassign [place_of $pin] x y
                set increment [expr {$arrival - $previous}]
                set is_output [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}]
                set fanout [expr {$is_output ? [fanout_of $pin] : "-"}]
                set wire [expr {$first || $is_output ? "-" : [format %.1f [expr {abs($x - $last_x) + abs($y - $last_y)}]]}]
                puts $stages [join [list $mode $corner $check [string map {" " _} $group] $rank $finish $slack \
                    [get_full_name $pin] [cell_of $pin] [format %.1f $increment] [format %.1f $arrival] $fanout $wire \
                    [format %.2f $x] [format %.2f $y] [region_of $x $y]] "\t"]
                set previous $arrival
                set last_x $x
                set last_y $y
                set first 0
            }
        }
    }
    puts [format "endpoints: %s %d endpoints, %d failing, worst %.1f ps" $check [llength $ends] $failing \
        [worst_slack -$delay]]
}
close $handle
close $stages
puts "endpoints: wrote $file and $stage_file"
