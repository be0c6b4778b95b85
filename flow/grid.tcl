# rcfe grid reinforcement on the routed layout

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set ::clock_tree_built 1
set bloat_um 0.1
set bucket_um 2.0
set routed_layers {M2 M3 M4 M5 M6 M7}
open_stage route slow
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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
set margin [expr {round($bloat_um * $dbu)}]
set step [expr {round($bucket_um * $dbu)}]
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
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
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
