# rcfe power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and core straps
# The block pins on M9 stand for the bumps above the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The cell band between the macro rows takes the first grid's M5 and M6
# pitch. The macro columns and their pin keep-outs keep the fine M5 pitch,
# and the macro rows the fine M6 pitch, which carry the swap current of the
# context macros to the M7 straps. The fine straps fill in between the coarse
# ones, one strap pair for each 10.8 um.
set strap_pitch 10.8
set fine_offset 8.1
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $fine_offset -number_of_straps 3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 62.1 -number_of_straps 3

# Fine M5 over each macro column, its pin keep-outs and half a pitch beside
# them, which takes in the narrow cell pockets between the columns
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set reach [expr {$pin_keepout + $strap_pitch / 2}]
        lappend columns [list [expr {[$box xMin] / 1000.0 - $reach}] [expr {[$box xMax] / 1000.0 + $reach}]]
    }
}
set merged {}
foreach column [lsort -real -index 0 $columns] {
    lassign $column low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
        lappend merged [list $low $high]
    }
}
foreach column $merged {
    lassign $column low high
    set first [expr {int(ceil(($low - $core_x - $fine_offset) / $strap_pitch))}]
    set last [expr {int(floor(($high - $core_x - $fine_offset) / $strap_pitch))}]
    if {$last >= $first} {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
            -offset [expr {$fine_offset + $first * $strap_pitch}] -number_of_straps [expr {$last - $first + 1}]
    }
}
# Grid stage additions
# The routed layout gets two more strap sets, judged on the drop over the
# workload's stream. An M5 pair between the last coarse strap and the core's
# east edge feeds the open rail ends there, placed two thirds of the way out
# so that the one-sided run to the edge drops as much as the span between
# the straps. The cell band between the macro rows takes the fine M6 pitch
# too, the two straps that the fine sets above leave out.
if {[info exists grid_reinforced] && $grid_reinforced} {
    set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / 1000.0}]
    set last_coarse [expr {2.7 + floor(($core_width - 2.7) / $strap_pitch) * $strap_pitch}]
    set edge_offset [expr {round(($last_coarse + 2.0 * ($core_width - $last_coarse) / 3.0) / 0.054) * 0.054}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $edge_offset -number_of_straps 1
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
        -offset [expr {$fine_offset + 3 * $strap_pitch}] -number_of_straps 2

    # The east edge lies 7.6 um beyond the last M7 strap, so the cells there
    # drew through the M6 straps alone. An M7 strap 2.2 um from the edge feeds
    # them from M8, and a third M5 strap 1.2 um from the edge takes the rail
    # ends. Together they take about a fifth off the drop at the east edge.
    set edge_m7 [expr {round(($core_width - 2.2) / 0.054) * 0.054}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset $edge_m7 -number_of_straps 1
    set edge_m5 [expr {round(($core_width - 1.2) / 0.054) * 0.054}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $edge_m5 -number_of_straps 1
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 6.0

# Vias between grid layers
# M6 to M7 and M8 to M9 take wider cut pitches than the defaults, which break
# the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro straps
# Each macro's M4 rails are picked up by M5 straps that stay clear of its pin
# edge, and these join the fine M6 straps of the macro rows.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build
pdngen
set_upper_layer_rc
