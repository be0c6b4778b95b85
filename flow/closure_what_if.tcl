# rcfe what-if timing of closure fixes

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# Take the mode, the corner and the steps
# A step that the change file already holds is replayed, at any corner and in
# either mode, and a step that it lacks is derived, only in func mode at the
# slow corner, and added to it. Each corner and mode so times the same cells
# and shifts.
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
if {$mode ni {func shift}} {
    error "what-if: no mode $mode, only func or shift"
}
if {![info exists lib_files($corner)]} {
    error "what-if: no corner $corner, only [array names lib_files]"
}
set steps [expr {[info exists ::env(WHAT_IF_STEPS)] ? $::env(WHAT_IF_STEPS) : "vt registers size skew"}]
foreach step $steps {
    if {$step ni {vt registers size skew}} {
        error "what-if: no step $step, only vt, registers, size or skew"
    }
}
set derive [expr {$mode eq "func" && $corner eq "slow"}]
set reports $build_dir/reports/what_if/$grade
set change_file $reports/changes.tsv

# Limits of a shift
# A register's clock moves by at most 40 ps, about the spread of the tree's
# own arrivals, and keeps 5 ps of setup on the paths that it launches and of
# hold on those that it captures.
set skew_cap 40.0
set setup_margin 5.0
set hold_margin 5.0

# Leave the scan inputs out of the hold room with WHAT_IF_STITCH_HOLD=0, as
# if the hold repair padded those stitches
set stitch_hold [expr {[info exists ::env(WHAT_IF_STITCH_HOLD)] ? $::env(WHAT_IF_STITCH_HOLD) : 1}]
set ::clock_tree_built 1

# Read the changes so far
set replay {}
if {[file isfile $change_file]} {
    set handle [open $change_file]
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] != 4} {
            error "what-if: can't read the line '$line' of $change_file"
        }
        lappend replay $fields
    }
    close $handle
}
set known [lsort -unique [lmap change $replay { lindex $change 0 }]]
foreach step $steps {
    if {$step ni $known && !$derive} {
        error "what-if: $change_file holds no $step step, so derive it in func mode at the slow corner first"
    }
}

# Read the final layout in one mode
read_views $corner
read_db $build_dir/final.odb
read_sdc $grade_file
read_sdc $root_dir/constraints/rcfe_$mode.sdc
read_spef $build_dir/final.spef

# Put the port paths into groups of their own, as the endpoint report does
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
puts "what-if: grade $grade, $mode mode at the $corner corner, steps $steps, replayed [llength $replay] changes"
file mkdir $reports

# Sort the cells of a path
proc kind_of {inst} {
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        return register
    } elseif {[string match ICG* $name] || [string match hold* $inst]} {
        return fixed
    }
    return logic
}

proc master_of {inst} {
    return [[[[ord::get_db_block] findInst $inst] getMaster] getName]
}

proc usable {cell} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        if {[string match $pattern $cell]} {
            return 0
        }
    }
    return [expr {[llength [get_lib_cells -quiet */$cell]] > 0}]
}

# Find the SLVT twin and the next larger drive of a cell
proc slvt_twin {cell} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_SL
    return [expr {[usable $twin] ? $twin : ""}]
}

proc larger_drive {cell} {
    if {![regexp {^(.*)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $cell -> base drive tag]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach other [get_lib_cells -quiet */${base}x*_ASAP7_75t_$tag] {
        set name [get_name $other]
        if {![regexp "^${base}x(\\d+)f?_ASAP7_75t_$tag\$" $name -> size] || ![usable $name]} {
            continue
        }
        if {$size > $drive && ($best eq "" || $size < $best_drive)} {
            set best $name
            set best_drive $size
        }
    }
    return $best
}

# Collect the cells on the worst path of every failing endpoint
proc failing_cells {} {
    set cells {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                dict set cells [get_full_name [$pin instance]] 1
            }
        }
        set finish [get_property $end endpoint]
        if {![get_property $finish is_port]} {
            dict set cells [get_full_name [$finish instance]] 1
        }
    }
    return [dict keys $cells]
}

# Judge a cell by the worst setup slack at its outputs and at the drivers of its inputs
proc local_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $inst]] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            set slack [get_property $pin slack_max]
        } elseif {$direction eq "input" && ![get_property $pin is_clock]} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set slack 1e9
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set slack [expr {min($slack, [get_property $driver slack_max])}]
            }
        } else {
            continue
        }
        if {$slack ne "" && $slack ni {INF -INF}} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Count the standard cells by threshold voltage as the recovery does
proc slvt_share {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
            dict incr counts $tag
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [list [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Take the slack of every endpoint, keyed by group and endpoint
proc endpoint_slacks {delay} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        set key [list [string map {" " _} [$end path_group_name]] [get_full_name [get_property $end endpoint]]]
        dict set slacks $key [get_property $end slack]
    }
    return $slacks
}

# Write the slack of every endpoint and a summary line for a step
# With a credit, each slack is the timed one plus the endpoint's credit.
set summary [open $reports/${mode}_$corner.summary.tsv w]
puts $summary [join {mode corner step setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_failing slvt_cells slvt_pct changes} "\t"]
set endpoints [open $reports/${mode}_$corner.endpoints.tsv w]
puts $endpoints [join {mode corner step check group endpoint slack_ps} "\t"]
set change_count 0
set credit [dict create max {} min {}]

proc record_step {step {with_credit 0}} {
    global mode corner summary endpoints change_count credit
    set counts {}
    foreach check {setup hold} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set failing 0
        set total 0.0
        set worst 1e9
        dict for {key slack} [endpoint_slacks $delay] {
            if {$with_credit && [dict exists $credit $delay $key]} {
                set slack [expr {$slack + [dict get $credit $delay $key]}]
            }
            lassign $key group endpoint
            puts $endpoints [join [list $mode $corner $step $check $group $endpoint [format %.1f $slack]] "\t"]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                incr failing
                set total [expr {$total + $slack}]
            }
        }
        lappend counts [format %.1f $worst] [format %.1f $total] $failing
    }
    lassign [slvt_share] slvt_cells slvt_pct
    lassign $counts setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
    puts $summary [join [list $mode $corner $step $setup_wns $setup_tns $setup_failing $hold_wns $hold_failing \
        $slvt_cells [format %.1f $slvt_pct] $change_count] "\t"]
    flush $summary
    puts [format "what-if: %s %s %s setup wns %s ps, %d failing, hold wns %s ps, %d failing, SLVT %.1f%%, %d changes" \
        $mode $corner $step $setup_wns $setup_failing $hold_wns $hold_failing $slvt_pct $change_count]
}

# Give each register clock pin its own arrival as an ideal latency
# A shift is set as a latency on the clock pin, which the timer then takes as
# ideal and without common-path credit. Every register clock pin is made ideal
# first, and each endpoint is credited with what it lost by that, so that a
# shift is judged as a delay added below the point where the tree branches.
proc make_ideal {} {
    global latency_max latency_min base_max credit
    set real_max [endpoint_slacks max]
    set real_min [endpoint_slacks min]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set pin [get_pins [$inst getName]/CLK]
            if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne "clk"} {
                continue
            }
            set name [get_full_name $pin]
            set latency_max($name) [get_property $pin arrival_max_rise]
            set latency_min($name) [get_property $pin arrival_min_rise]
            set base_max($name) $latency_max($name)
        }
    }
    foreach name [array names latency_max] {
        set pin [get_pins $name]
        set_clock_latency -clock clk -max $latency_max($name) $pin
        set_clock_latency -clock clk -min $latency_min($name) $pin
    }
    foreach delay {max min} real [list $real_max $real_min] {
        set ideal [endpoint_slacks $delay]
        dict for {key slack} $ideal {
            set before [expr {[dict exists $real $key] ? [dict get $real $key] : $slack}]
            dict set credit $delay $key [expr {$before - $slack}]
        }
    }
}

proc shift_clock {name delta} {
    global latency_max latency_min
    set pin [get_pins $name]
    set latency_max($name) [expr {$latency_max($name) + $delta}]
    set latency_min($name) [expr {$latency_min($name) + $delta}]
    set_clock_latency -clock clk -max $latency_max($name) $pin
    set_clock_latency -clock clk -min $latency_min($name) $pin
}

# Read the hold slack of each register at the fast corner in both modes
# The replays at the fast corner of the steps before the shifts give it, so
# that the faster cells of those steps are counted.
proc hold_room {before} {
    global reports stitch_hold
    set room {}
    foreach mode {func shift} {
        set file $reports/${mode}_fast.endpoints.tsv
        if {![file isfile $file]} {
            error "what-if: no $file, replay the steps before the shifts at the fast corner in $mode mode first"
        }
        set found 0
        set handle [open $file]
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line "\t"] file_mode file_corner step check group endpoint slack
            if {$step ne $before || $check ne "hold"} {
                continue
            }
            incr found
            if {!$stitch_hold && [string match */SI $endpoint]} {
                continue
            }
            set register [regsub {/[^/]+$} $endpoint ""]
            if {![dict exists $room $register] || $slack < [dict get $room $register]} {
                dict set room $register $slack
            }
        }
        close $handle
        if {!$found} {
            error "what-if: $file holds no hold slack after the $before step"
        }
    }
    return $room
}

# Time the base
record_step base
if {$derive} {
    set changes [open $change_file a]
    if {![llength $replay]} {
        puts $changes [join {step object from to} "\t"]
    }
}

# Apply each step
set previous base
foreach step $steps {
    if {$step in $known} {
        if {$step eq "skew"} {
            make_ideal
            record_step ideal
        }
        foreach change $replay {
            lassign $change name object from to
            if {$name ne $step} {
                continue
            }
            if {$step eq "skew"} {
                shift_clock $object $to
            } else {
                replace_cell $object $to
            }
            incr change_count
        }
        record_step $step [expr {$step eq "skew"}]
        set previous $step
        continue
    }

    # Move the logic and the registers of failing paths to SLVT, round by round
    if {$step in {vt registers}} {
        set wanted [expr {$step eq "vt" ? "logic" : "register"}]
        for {set round 1} {$round <= 6} {incr round} {
            set moved 0
            foreach inst [failing_cells] {
                if {[kind_of $inst] ne $wanted} {
                    continue
                }
                set from [master_of $inst]
                set to [slvt_twin $from]
                if {$to eq ""} {
                    continue
                }
                replace_cell $inst $to
                puts $changes [join [list $step $inst $from $to] "\t"]
                incr moved
                incr change_count
            }
            puts "what-if: $step round $round moved $moved cells"
            if {!$moved} {
                break
            }
        }
    }

    # Size up cells of failing paths where it helps their own slack
    if {$step eq "size"} {
        for {set round 1} {$round <= 3} {incr round} {
            set moved 0
            foreach inst [failing_cells] {
                if {[kind_of $inst] ni {logic register}} {
                    continue
                }
                set from [master_of $inst]
                set to [larger_drive $from]
                if {$to eq ""} {
                    continue
                }
                set before [local_slack $inst]
                replace_cell $inst $to
                if {[local_slack $inst] < $before + 0.5} {
                    replace_cell $inst $from
                    continue
                }
                puts $changes [join [list $step $inst $from $to] "\t"]
                incr moved
                incr change_count
            }
            puts "what-if: size round $round moved $moved cells"
            if {!$moved} {
                break
            }
        }
    }

    # Delay the clock of failing capture registers where their own launches and hold allow
    # The hold room of each register is the least of its hold slack at the
    # fast corner in both modes and at this corner, less the margin.
    if {$step eq "skew"} {
        set room [hold_room $previous]
        make_ideal
        record_step ideal
        for {set round 1} {$round <= 3} {incr round} {
            set moved 0
            set wanted {}
            dict for {key slack} [endpoint_slacks min] {
                set finish [get_pins -quiet [lindex $key 1]]
                if {$finish eq "" || (!$stitch_hold && [string match */SI [lindex $key 1]])} {
                    continue
                }
                if {[dict exists $credit min $key]} {
                    set slack [expr {$slack + [dict get $credit min $key]}]
                }
                set register [get_full_name [$finish instance]]
                if {![dict exists $room $register] || $slack < [dict get $room $register]} {
                    dict set room $register $slack
                }
            }
            set current [endpoint_slacks max]
            dict for {key slack} $current {
                if {[dict exists $credit max $key]} {
                    set slack [expr {$slack + [dict get $credit max $key]}]
                }
                set finish [get_pins -quiet [lindex $key 1]]
                if {$slack >= 0 || $finish eq "" || ![string match SDF* [get_property [$finish instance] ref_name]]} {
                    continue
                }
                set register [get_full_name [$finish instance]]
                set need [expr {1.0 - $slack}]
                if {![dict exists $wanted $register] || $need > [dict get $wanted $register]} {
                    dict set wanted $register $need
                }
            }
            dict for {register need} $wanted {
                set clock_pin $register/CLK
                if {![info exists latency_max($clock_pin)]} {
                    continue
                }
                set launch_slack 1e9
                foreach end [find_timing_paths -from [get_pins $clock_pin] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
                    set key [list [string map {" " _} [$end path_group_name]] [get_full_name [get_property $end endpoint]]]
                    set slack [get_property $end slack]
                    if {[dict exists $credit max $key]} {
                        set slack [expr {$slack + [dict get $credit max $key]}]
                    }
                    set launch_slack [expr {min($launch_slack, $slack)}]
                }
                set hold [expr {[dict exists $room $register] ? [dict get $room $register] : 0.0}]
                set used [expr {$latency_max($clock_pin) - $base_max($clock_pin)}]
                set delta [expr {min($need, $launch_slack - $setup_margin, $hold - $hold_margin, $skew_cap - $used)}]
                if {$delta < 1.0} {
                    continue
                }
                shift_clock $clock_pin $delta
                dict set room $register [expr {$hold - $delta}]
                puts $changes [join [list skew $clock_pin 0 [format %.1f $delta]] "\t"]
                incr moved
                incr change_count
            }
            puts "what-if: skew round $round shifted $moved registers"
            if {!$moved} {
                break
            }
        }
    }
    flush $changes
    record_step $step [expr {$step eq "skew"}]
    set previous $step
}

if {$derive} {
    close $changes
}
close $summary
close $endpoints
puts "what-if: wrote $reports/${mode}_$corner.summary.tsv and $reports/${mode}_$corner.endpoints.tsv"
