# rcfe grid reinforcement on the routed layout

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set ::clock_tree_built 1
set bloat_um 0.1
set bucket_um 2.0
set routed_layers {M2 M3 M4 M5 M6 M7}
open_stage route slow
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# List the supply shapes by layer and box
proc supply_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                foreach layer $layers {
                    dict set shapes [list $layer {*}$rect] 1
                }
            }
        }
    }
    return $shapes
}

# Build the grid again with the added straps
set before [supply_shapes $block]
source $build_dir/floorplan_geometry.tcl
pdngen -ripup
set grid_reinforced 1
source $flow_dir/pdn.tcl

# Bucket the clock nets' wires by layer
# The added straps and vias give way to the clock wires, so that the clock
# tree keeps its routes and its skew. A strap is cut around a clock wire
# and a via over one is left out.
set margin [expr {round($bloat_um * $dbu)}]
set step [expr {round($bucket_um * $dbu)}]
proc shape_layers {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return [list [[$shape getTechLayer] getName]]
}
proc bucket_rect {array layer x0 y0 x1 y1} {
    upvar #0 $array buckets
    global step
    for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
        for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
            lappend buckets($layer,$i,$j) [list $x0 $y0 $x1 $y1]
        }
    }
}
proc overlaps {array layer x0 y0 x1 y1} {
    upvar #0 $array buckets
    global step
    set found {}
    for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
        for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
            if {![info exists buckets($layer,$i,$j)]} {
                continue
            }
            foreach rect $buckets($layer,$i,$j) {
                lassign $rect a0 b0 a1 b1
                if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                    lappend found $rect
                }
            }
        }
    }
    return [lsort -unique $found]
}
array set clock_buckets {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    incr clock_nets
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        foreach layer [shape_layers $shape] {
            bucket_rect clock_buckets $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
        }
    }
}

# Index the earlier straps by layer and cross position
array set old_spans {}
foreach key [dict keys $before] {
    lassign $key layer x0 y0 x1 y1
    lappend old_spans($layer,y,$y0,$y1) [list $x0 $x1]
    lappend old_spans($layer,x,$x0,$x1) [list $y0 $y1]
}

# Cut the new straps around the clock wires and drop the vias over them
# A strap that grew keeps its earlier length whole.
array set gap_buckets {}
set blocked {}
set cut 0
set dropped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        set vias {}
        set patches {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
                continue
            }
            set layer [[$box getTechLayer] getName]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {[dict exists $before [list $layer $x0 $y0 $x1 $y1]]} {
                continue
            }
            set hits [overlaps clock_buckets $layer $x0 $y0 $x1 $y1]
            if {[llength $hits] == 0} {
                if {$x1 - $x0 < $dbu && $y1 - $y0 < $dbu} {
                    dict lappend patches [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $box
                }
                continue
            }

            # Split along the strap's length, leaving the clock wires' spans out
            set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
            set kept {}
            if {$horizontal && [info exists old_spans($layer,y,$y0,$y1)]} {
                set kept $old_spans($layer,y,$y0,$y1)
            } elseif {!$horizontal && [info exists old_spans($layer,x,$x0,$x1)]} {
                set kept $old_spans($layer,x,$x0,$x1)
            }
            set spans {}
            foreach rect $hits {
                lassign $rect a0 b0 a1 b1
                lassign [expr {$horizontal ? [list $a0 $a1] : [list $b0 $b1]}] low high
                foreach old $kept {
                    lassign $old o0 o1
                    if {$low < $o1 && $high > $o0} {
                        if {$high > $o1} {
                            set low $o1
                        } elseif {$low < $o0} {
                            set high $o0
                        } else {
                            set high $low
                        }
                    }
                }
                if {$high > $low} {
                    lappend spans [list $low $high]
                }
            }
            if {[llength $spans] == 0} {
                continue
            }
            set pieces {}
            set position [expr {$horizontal ? $x0 : $y0}]
            set end [expr {$horizontal ? $x1 : $y1}]
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span low high
                if {$low > $position} {
                    lappend pieces [list $position [expr {min($low, $end)}]]
                }
                set position [expr {max($position, $high)}]
            }
            if {$position < $end} {
                lappend pieces [list $position $end]
            }
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr cut
            foreach span $spans {
                lassign $span low high
                if {$horizontal} {
                    bucket_rect gap_buckets $layer $low $y0 $high $y1
                } else {
                    bucket_rect gap_buckets $layer $x0 $low $x1 $high
                }
            }
            foreach piece $pieces {
                lassign $piece low high
                if {$high - $low < 2 * $margin} {
                    continue
                }
                if {$horizontal} {
                    odb::dbSBox_create $swire [$tech findLayer $layer] $low $y0 $high $y1 $type
                } else {
                    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $low $x1 $high $type
                }
            }
        }

        # Drop the new vias over a clock wire or in a cut, with the rest of their stack
        set stacks {}
        foreach box $vias {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set new 0
            foreach layer $layers {
                if {![dict exists $before [list $layer $x0 $y0 $x1 $y1]]} {
                    set new 1
                }
            }
            if {!$new} {
                continue
            }
            set center [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            dict lappend stacks $center $box
            foreach layer $layers {
                if {[llength [overlaps clock_buckets $layer $x0 $y0 $x1 $y1]] > 0 ||
                    [llength [overlaps gap_buckets $layer $x0 $y0 $x1 $y1]] > 0} {
                    dict set blocked $center 1
                    break
                }
            }
        }
        foreach center [dict keys $stacks] {
            if {[dict exists $blocked $center]} {
                foreach box [dict get $stacks $center] {
                    odb::dbSBox_destroy $box
                    incr dropped
                }
                if {[dict exists $patches $center]} {
                    foreach box [dict get $patches $center] {
                        odb::dbSBox_destroy $box
                    }
                }
            }
        }
    }
}
# Drop new strap pieces that no via joins any more
array set via_buckets {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                    bucket_rect via_buckets [$net getName]/$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
}
set floating 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $before [list $layer {*}$rect]] || $layer in {M1 M2}} {
                continue
            }
            if {[llength [overlaps via_buckets [$net getName]/$layer {*}$rect]] == 0} {
                odb::dbSBox_destroy $box
                incr floating
            }
        }
    }
}
puts "grid: $clock_nets clock nets kept, $cut strap pieces cut around them, $dropped vias and $floating loose pieces left out"
set after [supply_shapes $block]
set added {}
foreach key [dict keys $after] {
    if {![dict exists $before $key]} {
        lappend added $key
    }
}

# Keep only the new part of a strap that grew to meet an added one
set lost {}
foreach key [dict keys $before] {
    if {![dict exists $after $key]} {
        lappend lost $key
    }
}
set extended 0
foreach old $lost {
    lassign $old layer x0 y0 x1 y1
    set grown -1
    foreach index [lsearch -all -index 0 $added $layer] {
        lassign [lindex $added $index] - a0 b0 a1 b1
        if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1 && ($a0 == $x0 || $a1 == $x1) && $b0 == $y0 && $b1 == $y1} {
            set grown $index
            break
        }
    }
    if {$grown < 0} {
        error "grid: a supply shape of the routed layout was not built again: $old"
    }
    lassign [lindex $added $grown] - a0 b0 a1 b1
    set parts {}
    if {$a0 < $x0} {
        lappend parts [list $layer $a0 $b0 $x0 $b1]
    }
    if {$a1 > $x1} {
        lappend parts [list $layer $x1 $b0 $a1 $b1]
    }
    set added [lreplace $added $grown $grown {*}$parts]
    incr extended
}
puts "grid: [dict size $before] supply shapes before, [dict size $after] after, [llength $added] added, $extended straps lengthened"

# Bucket the added shapes on the signal layers, widened by the margin
array set buckets {}
foreach key $added {
    lassign $key layer x0 y0 x1 y1
    if {[lsearch -exact $routed_layers $layer] < 0} {
        continue
    }
    set rect [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    for {set i [expr {[lindex $rect 0] / $step}]} {$i <= [lindex $rect 2] / $step} {incr i} {
        for {set j [expr {[lindex $rect 1] / $step}]} {$j <= [lindex $rect 3] / $step} {incr j} {
            lappend buckets($layer,$i,$j) $rect
        }
    }
}

# Find the signal nets whose wires touch an added shape
proc touches {layer x0 y0 x1 y1} {
    global buckets step
    for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
        for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
            if {![info exists buckets($layer,$i,$j)]} {
                continue
            }
            foreach rect $buckets($layer,$i,$j) {
                lassign $rect a0 b0 a1 b1
                if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                    return 1
                }
            }
        }
    }
    return 0
}
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set hit 0
        foreach layer $layers {
            if {[touches $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            if {[$net getSigType] eq "CLOCK"} {
                error "grid: clock net [$net getName] touches an added strap"
            }
            lappend touched $net
            break
        }
    }
}
puts "grid: [llength $touched] signal nets touch the added straps"

# Route the touched nets again around the new straps
# Every other net is held, so that the change stays local.
foreach net $touched {
    odb::dbWire_destroy [$net getWire]
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact $touched $net] < 0} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/grid_congestion.rpt
estimate_parasitics -global_routing
report_stage grid_global
set_thread_count $threads
detailed_route -output_drc $build_dir/reports/grid_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach net $held {
    $net setDoNotTouch 0
}
check_antennas

# Report and save
report_stage grid
save_stage grid
