# rcfe spare cells

# Area of the placed standard cells
proc standard_cell_area {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# True where a point lies inside a macro, with a margin
proc inside_macro {x y margin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
            $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

# Move a point sideways out of a macro and its margin
# Grid points that land on a macro are shifted into the nearest channel
# rather than dropped, so that the cells beside the macros keep a group
# within half a grid pitch. Returns -1 when no side is free.
proc clear_of_macros {x y margin} {
    set core [[ord::get_db_block] getCoreArea]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
            $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            set west [expr {[$box xMin] - $margin}]
            set east [expr {[$box xMax] + $margin}]
            set candidates [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} \
                [list [list [expr {abs($x - $west)}] $west] [list [expr {abs($east - $x)}] $east]]]
            foreach candidate $candidates {
                set moved [lindex $candidate 1]
                if {$moved > [$core xMin] && $moved < [$core xMax] && ![inside_macro $moved $y $margin]} {
                    return $moved
                }
            }
            return -1
        }
    }
    return $x
}

# Largest distance from a cell site to the nearest spare group
# Sites are sampled every 2 um outside the macros and their halos. The
# distance is the larger of the two axis gaps to a group's box, as the layout
# check measures it.
proc spare_reach {points group_width group_height} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {int($macro_halo * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set step [expr {2 * $dbu}]
    set worst 0
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
            set covered 0
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                continue
            }
            set best -1
            foreach point $points {
                lassign $point column row px py
                set gap_x [expr {max($px - $x, $x - $px - $group_width, 0)}]
                set gap_y [expr {max($py - $y, $y - $py - $group_height, 0)}]
                set gap [expr {max($gap_x, $gap_y)}]
                if {$best < 0 || $gap < $best} {
                    set best $gap
                }
            }
            if {$best > $worst} {
                set worst $best
            }
        }
    }
    return [expr {double($worst) / $dbu}]
}

# Hold the spare flops against resizing
# The tree builder refuses a dont-touch flop, so the hold is lifted for the
# clock tree and set again for every repair after it.
proc hold_spare_flops {hold} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $hold
        }
    }
}

# Place identical spare groups on a grid
# Each group has its own tie cell, so that every input of the group is tied
# by a routed wire that the metal-only change can cut. Flops take clk, scan_en
# and a tied D; the chains pick them up when they are stitched.
proc insert_spare_groups {share pitch_limit} {
    global spare_masters pin_keepout
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Size of one group
    set group_area 0.0
    set group_width 0
    set group_height 0
    foreach name $spare_masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr group_width [$master getWidth]
        set group_height [expr {max($group_height, [$master getHeight])}]
    }

    # Grid no coarser than the limit, fine enough for the share once the
    # points over macros are dropped
    # A grid that meets the share can still leave cells beside a macro more
    # than half the limit from a group, where its points were moved aside,
    # so the reach of every site is checked as well.
    set core [$block getCoreArea]
    set width [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    set margin [expr {int(($pin_keepout + 1.0) * $dbu)}]
    set wanted [expr {$share * [standard_cell_area] / $group_area}]
    set pitch [expr {min($pitch_limit, sqrt($width * $height / $wanted))}]
    while 1 {
        set columns [expr {int(ceil($width / $pitch))}]
        set rows [expr {int(ceil($height / $pitch))}]
        set points {}
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {[$core xMin] + int(($column + 0.5) * $width / $columns * $dbu)}]
                set y [expr {[$core yMin] + int(($row + 0.5) * $height / $rows * $dbu)}]
                set x [clear_of_macros $x $y $margin]
                if {$x >= 0} {
                    lappend points [list $column $row $x $y]
                }
            }
        }
        if {[llength $points] >= $wanted} {
            set reach [spare_reach $points $group_width $group_height]
            if {$reach <= $pitch_limit / 2.0} {
                break
            }
            puts [format "spares: %d groups on a %.1f um grid reach %.1f um, over %.1f um" \
                [llength $points] $pitch $reach [expr {$pitch_limit / 2.0}]]
        }
        set pitch [expr {$pitch * 0.95}]
    }

    set clock [port_net clk]
    set enable [port_net scan_en]
    set tie [$db findMaster TIELOx1_ASAP7_75t_R]
    set groups 0
    foreach point $points {
        lassign $point column row x y
        set prefix "spare_${column}_${row}"

        # Tie cell and its net
        set tie_inst [odb::dbInst_create $block $tie "${prefix}_tie"]
        $tie_inst setLocation $x $y
        $tie_inst setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
        [$tie_inst findITerm L] connect $tie_net
        $tie_inst setDoNotTouch 1

        # Gates and flops
        set index 0
        set offset 0
        foreach name $spare_masters {
            set master [$db findMaster $name]
            set inst [odb::dbInst_create $block $master "${prefix}_[string tolower [lindex [split $name _] 0]]_$index"]
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [$master getWidth]}]
            incr index
            set flop [string match SDFH* $name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$flop && $pin eq "CLK"} {
                    $iterm connect $clock
                } elseif {$flop && $pin eq "SE"} {
                    $iterm connect $enable
                } elseif {$flop && $pin eq "SI"} {
                    continue
                } else {
                    $iterm connect $tie_net
                }
            }
            if {!$flop} {
                $inst setDoNotTouch 1
            }
        }
        incr groups
    }
    set spare_area [expr {$groups * $group_area}]
    puts [format "spares: %d groups on a %.1f um grid, %.0f um2, every site within %.1f um" \
        $groups $pitch $spare_area $reach]
    return $groups
}
