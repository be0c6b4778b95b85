# rcfe worst paths of the final layout

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# Take the mode and corner of this session
foreach name {REPORT_MODE REPORT_CORNER} {
    if {![info exists ::env($name)]} {
        error "paths: $name is not set"
    }
}
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
if {$mode ni {func shift}} {
    error "paths: no mode $mode, only func or shift"
}
if {![info exists lib_files($corner)]} {
    error "paths: no corner $corner, only [array names lib_files]"
}
set ::clock_tree_built 1

# Read the final layout in one mode
# The mode's own constraints are read as they stand, not through open_stage,
# because the flow frees scan_en there and sign-off does not.
read_views $corner
read_db $build_dir/final.odb
read_sdc $grade_file
read_sdc $root_dir/constraints/rcfe_$mode.sdc
read_spef $build_dir/final.spef
puts "paths: $mode mode at the $corner corner"

# Name the outputs
set reports $build_dir/reports/paths
file mkdir $reports
set prefix $reports/${mode}_$corner

# Name the macros by kind and index
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_(context|capture)\W+g_\w+\W+(\d+)} [$inst getName] -> kind index]} {
        lappend macros [list "$kind $index" [$inst getBBox]]
    }
}
if {[llength $macros] != 20} {
    error "paths: found [llength $macros] macros, expected 20"
}

# Find the region and the nearest macro of a point
proc place_of {x y} {
    global macros die
    set third [expr {[$die dx] / 3.0}]
    if {$x < [$die xMin] + $third} {
        set region west
    } elseif {$x < [$die xMin] + 2 * $third} {
        set region centre
    } else {
        set region east
    }
    set half [expr {$y < [$die yMin] + [$die dy] / 2.0 ? "south" : "north"}]
    set nearest ""
    set best 0
    foreach macro $macros {
        lassign $macro name box
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [expr {hypot($dx, $dy)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $name
            set best $distance
        }
    }
    return [list $region $half $nearest $best]
}

# Locate the instance of a pin, or the pin of a port
proc location_of {pin} {
    global block
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
    } else {
        set box [[$block findInst [get_full_name [$pin instance]]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock arrival at a launching or capturing register
# A macro has a read and a write clock, so the launching clock pin is the one
# with an arc to the start pin.
proc clock_arrival {pin side {launched 1}} {
    if {$pin eq "" || [get_property $pin is_port]} {
        return ""
    }
    set candidates [expr {$launched ? [get_pins -of_objects [$pin instance]] : [list $pin]}]
    foreach other $candidates {
        if {$launched && ![llength [get_timing_edges -from $other -to $pin]]} {
            continue
        }
        if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
            set arrival [get_property $other arrival_${side}_rise]
            if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
                return $arrival
            }
        }
    }
    return ""
}

# Write the stages of each path with their places
proc write_stages {handle ends check} {
    global dbu
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set other [expr {$check eq "setup" ? "min" : "max"}]
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set points [get_property $end points]
        puts $handle [format "path %s -> %s" [get_full_name $start] [get_full_name $finish]]
        puts $handle [format "  group %s, %s slack %.1f ps" [$end path_group_name] $check [get_property $end slack]]

        set launch [clock_arrival $start $side]
        set capture [clock_arrival [get_property $end endpoint_clock_pin] $other 0]
        if {$launch ne "" && $capture ne ""} {
            puts $handle [format "  clock latency: launch %.1f ps, capture %.1f ps, difference %+.1f ps, CRPR %.1f ps" \
                $launch $capture [expr {$launch - $capture}] [expr {abs([sta::time_sta_ui [$end crpr]])}]]
        }

        puts $handle [format "  %-50s %-22s %8s %8s %8s %8s" pin cell x_um y_um incr_ps wire_um]
        set previous ""
        set previous_place {}
        set cell_time 0.0
        set wire_time 0.0
        set stages 0
        set hold_buffers 0
        set longest 0.0
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            lassign [location_of $pin] x y
            set cell [expr {[get_property $pin is_port] ? "port" : [get_property [$pin instance] ref_name]}]
            set wire ""
            if {$previous eq ""} {
                if {$launch ne ""} {
                    set increment [expr {$arrival - $launch}]
                    set cell_time [expr {$cell_time + $increment}]
                } else {
                    set increment $arrival
                    set port_arrival $arrival
                }
            } else {
                set increment [expr {$arrival - $previous}]
                if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                    set cell_time [expr {$cell_time + $increment}]
                    incr stages
                    if {[string match hold* [get_full_name [$pin instance]]]} {
                        incr hold_buffers
                    }
                } else {
                    set wire_time [expr {$wire_time + $increment}]
                    lassign $previous_place x0 y0
                    set wire [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
                    set longest [expr {max($longest, $wire)}]
                    set wire [format %.1f $wire]
                }
            }
            puts $handle [format "  %-50s %-22s %8.2f %8.2f %8.1f %8s" [get_full_name $pin] $cell \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $increment $wire]
            set previous $arrival
            set previous_place [list $x $y]
        }
        if {[get_property $start is_port]} {
            puts $handle [format "  arrival at the input port %.1f ps, its delay and clock included" $port_arrival]
        } elseif {$launch eq ""} {
            puts $handle "  no clock arrival found at the start, so its first stage holds the whole arrival"
        }
        puts $handle [format "  %d cells after the start, %.1f ps in cells (clock to output included), %.1f ps in wires, longest wire %.1f um, %d hold buffers" \
            $stages $cell_time $wire_time $longest $hold_buffers]

        foreach {label pin} [list start $start end $finish] {
            lassign [location_of $pin] x y
            lassign [place_of $x $y] region half macro distance
            puts $handle [format "  %s in the %s, %s, %.1f um from %s" $label $region $half [expr {$distance / $dbu}] $macro]
        }
        puts $handle ""
    }
}

# Report the worst paths of each clock
if {$mode eq "func"} {
    set groups {clk axi_clk}
} else {
    set groups {clk}
}
set summary [open $prefix.summary w]
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set text $prefix.$check.rpt
    set stages [open $prefix.$check.stages w]
    file delete $text
    foreach group $groups {
        set ends [find_timing_paths -path_delay $delay -path_group $group -group_path_count 5]
        if {![llength $ends]} {
            error "paths: no $check path of $group in $mode mode at $corner"
        }
        report_checks -path_delay $delay -path_group $group -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 >> $text
        report_checks -path_delay $delay -path_group $group -group_path_count 5 -format json > $prefix.$check.$group.json
        write_stages $stages $ends $check
        set worst [get_property [lindex $ends 0] slack]
        puts $summary [format "%s %s %s %s %.1f" $mode $corner $check $group $worst]
        puts [format "paths: %s %s worst %.1f ps, %d paths" $group $check $worst [llength $ends]]
    }
    close $stages
}
close $summary

# Report skew and insertion delay of each clock
report_clock_skew -digits 1 > $prefix.clock_skew.rpt
report_clock_skew -hold -digits 1 >> $prefix.clock_skew.rpt
report_clock_latency -digits 1 > $prefix.clock_latency.rpt
puts "paths: reports written to ${prefix}.*"
