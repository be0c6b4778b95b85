# rcfe threshold-voltage and size recovery

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set ::clock_tree_built 1
open_stage groute slow fast
run_hook recover_start

# Wires from a fresh global route
set_global_routing_layer_adjustment $signal_layers 0.25
global_route
estimate_parasitics -global_routing
report_stage recover_before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# Cells that may change
# The clock tree, the clock gates, the registers and the spares keep their
# cells, so that the tree as built and the spare map stay as they are. A
# register's clock pin is a load of the tree, which no check at a data pin
# judges.
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
    }
    if {[string match spare_* $name] || [string match clkbuf_* $name] || [string match $clock_gate_pattern [$master getName]]} {
        continue
    }
    lappend candidates $inst
}
puts "recover: [llength $candidates] candidate cells"

# Worst setup and hold slack around a cell and the slowest edge it drives
# The slack is taken at the cell's pins and at the drivers of its inputs. A
# register's own check at D moves with its cell, and a new input load moves
# every path through the driver, neither of which the outputs show.
proc cell_slack {name} {
    set setup 1e9
    set hold 1e9
    set slew 0.0
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin is_clock]} {
            continue
        }
        lappend pins $pin
        if {[get_property $pin direction] eq "input"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
            }
        } else {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    foreach pin $pins {
        set pin_setup [get_property $pin slack_max]
        set pin_hold [get_property $pin slack_min]
        if {$pin_setup ne "INF" && $pin_setup ne ""} {
            set setup [expr {min($setup, $pin_setup)}]
        }
        if {$pin_hold ne "INF" && $pin_hold ne ""} {
            set hold [expr {min($hold, $pin_hold)}]
        }
    }
    return [list $setup $hold $slew]
}

# Record the cells before
array set before_master {}
array set before_slack {}
foreach inst $candidates {
    set name [$inst getName]
    set before_master($name) [[$inst getMaster] getName]
    set before_slack($name) [cell_slack $name]
}

# Swap cells in bands of slack
# Every cell of a band changes at once, and a change is taken back where the
# cell's worst setup or hold slack then falls under its floor, until none
# does. Bands go from the most slack down, so that the cells with most slack
# change first, and each band starts from fresh slacks.
proc swap_in_bands {candidates target_proc setup_floor hold_floor label} {
    set db [ord::get_db]
    global slew_limit
    set tried {}
    set slew_before {}
    set kept 0
    set undone 0
    foreach band [list 300 200 140 100 70 50 35 25 18 $setup_floor] {
        set changed {}
        foreach inst $candidates {
            if {[dict exists $tried $inst]} {
                continue
            }
            set master [$inst getMaster]
            set target [$target_proc [$master getName]]
            if {$target eq ""} {
                continue
            }
            lassign [cell_slack [$inst getName]] setup hold slew
            if {$setup < $band || $hold < $hold_floor} {
                continue
            }
            dict set slew_before $inst $slew
            set target_master [$db findMaster $target]
            if {$target_master eq "NULL"} {
                continue
            }
            dict set tried $inst 1
            lappend changed [list $inst $master]
        }
        foreach item $changed {
            [lindex $item 0] swapMaster [$db findMaster [$target_proc [[lindex $item 1] getName]]]
        }
        while {[llength $changed] > 0} {
            set failing {}
            set holding {}
            foreach item $changed {
                set inst [lindex $item 0]
                lassign [cell_slack [$inst getName]] setup hold slew
                if {$setup < $setup_floor || $hold < $hold_floor
                    || $slew > max($slew_limit, [dict get $slew_before $inst])} {
                    lappend failing $item
                } else {
                    lappend holding $item
                }
            }
            if {[llength $failing] == 0} {
                break
            }
            foreach item $failing {
                [lindex $item 0] swapMaster [lindex $item 1]
            }
            incr undone [llength $failing]
            set changed $holding
        }
        incr kept [llength $changed]
        puts [format "recover: %s band %.0f ps, %d cells changed" $label $band [llength $changed]]
    }
    puts "recover: $label, $kept cells changed, $undone taken back"
}

# Targets of the moves
# A cell goes one step up in threshold voltage, or to the next smaller drive
# of the same function and threshold voltage.
proc vt_target {from to name} {
    if {[regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" target]} {
        return $target
    }
    return ""
}
proc slvt_to_lvt {name} { return [vt_target SL L $name] }
proc lvt_to_rvt {name} { return [vt_target L R $name] }
proc smaller_drive {name} {
    global drive_steps
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size suffix tag]} {
        return ""
    }
    if {![dict exists $drive_steps $base]} {
        return ""
    }
    set sizes [lsort -integer -decreasing -unique [dict get $drive_steps $base]]
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    return "${base}x[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$tag"
}

# Drive strengths of each function, less the cells that repair may not use
set drive_steps [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {![regexp {^(.+)x(\d+)_ASAP7_75t_R$} $name -> base size]} {
            continue
        }
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            dict lappend drive_steps $base $size
        }
    }
}

# Floors of the recovery
# Global-route wires read setup about 10 ps worse than the extracted layout,
# so these floors leave the final layout above +10 ps of setup and +5 ps of
# hold.
set setup_floor [expr {[info exists recover_setup_floor] ? $recover_setup_floor : 20.0}]
set hold_floor 8.0

# A change may not slow a cell's output edge past 100 ps at the slow corner,
# or past its own edge before, whichever is slower
set slew_limit 100.0

# Smaller drives first, then higher threshold voltages
swap_in_bands $candidates smaller_drive $setup_floor $hold_floor "smaller drive"
swap_in_bands $candidates slvt_to_lvt $setup_floor $hold_floor "SLVT to LVT"
swap_in_bands $candidates lvt_to_rvt $setup_floor $hold_floor "LVT to RVT"

# Take back the changes on the paths of ends under a slack
proc take_back {path_delay target} {
    global before_master
    set db [ord::get_db]
    set undone 0
    foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max $target] {
        foreach pin [[$path_end path] pins] {
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} {
                continue
            }
            set name [$inst getName]
            if {[info exists before_master($name)] && [[$inst getMaster] getName] ne $before_master($name)} {
                $inst swapMaster [$db findMaster $before_master($name)]
                incr undone
            }
        }
    }
    return $undone
}

# Legalize and mend what the new wires show
# Each change held its floor on the wires of the first route. On the ends
# that the rerouted nets put under the floor, or under the slack they had
# before the recovery where that was lower, the changes are taken back.
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
set setup_target [expr {min($setup_floor, $setup_before)}]
set hold_target [expr {min($hold_floor, $hold_before)}]
foreach round {1 2 3 4} {
    if {[worst_slack -max] >= $setup_target} {
        break
    }
    set undone [take_back max $setup_target]
    puts [format "recover: round %d, %d changes taken back, wns %.1f ps" $round $undone [worst_slack -max]]
    if {$undone == 0} {
        break
    }
}

# Repair hold where the smaller loads sped up a path
# A change only slows its own cell, but a smaller input speeds up the cell
# that drives it, and with it the other paths through that cell.
if {[worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target
    detailed_placement
    check_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Mend any edge or load over its limit that the changes left
repair_design
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/recover_electrical.rpt

# Write what changed
set changes 0
set removed 0
set handle [open $build_dir/reports/recover_changes.tsv w]
puts $handle "instance\tfrom\tto\tsetup_before_ps\tsetup_after_ps\thold_before_ps\thold_after_ps"
set block [ord::get_db_block]
foreach name [lsort [array names before_master]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq $before_master($name)} {
        continue
    }
    lassign $before_slack($name) setup_before hold_before
    lassign [cell_slack $name] setup_after hold_after
    puts $handle [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $before_master($name) $master \
        $setup_before $setup_after $hold_before $hold_after]
    incr changes
}
close $handle
puts "recover: $changes cells changed, $removed removed by the last repair"

# Threshold-voltage shares of the standard cells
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
dict for {tag count} $counts {
    puts [format "recover: %s %d cells, %.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}

# Report and save
report_stage recover
run_hook recover_end
save_stage recover
