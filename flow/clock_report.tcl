# rcfe clock tree figures

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# Take the stage and corner of this session
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {![info exists lib_files($corner)]} {
    error "clock: no corner $corner, only [array names lib_files]"
}
set ::clock_tree_built 1

# Read the stage with its best parasitics
read_views $corner
read_db $build_dir/$stage.odb
read_flow_constraints
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Time the tree without derates
# The figures describe the tree as built, so the derates of the constraints,
# which sign-off adds on top, are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Count the tree's cells, levels and wire
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffers 0
set gates 0
set wire 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]]} {
        incr buffers
    } elseif {[string match $clock_gate_pattern $master]} {
        incr gates
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set wire_obj [$net getWire]
    if {$wire_obj ne "NULL"} {
        set wire [expr {$wire + double([$wire_obj getLength]) / $dbu}]
    }
}

# Walk from each register clock pin to the root
proc clock_depth {iterm} {
    set depth 0
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return $depth
        }
        incr depth
        set inst [$driver getInst]
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set iterm $input
            }
        }
        if {$iterm eq ""} {
            return $depth
        }
    }
}

# Arrival at every register and macro clock pin of clk
# The macros' clock pins are counted apart, because each stands behind a
# clock gate of its own and arrives last.
set arrivals {}
set macro_arrivals {}
set levels {}
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock==1"] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match $clock_gate_pattern [get_property $cell ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macro_arrivals $arrival
    } else {
        lappend arrivals $arrival
    }
    set iterm [$block findITerm [string map {\\ {}} $name]]
    if {$iterm ne "NULL"} {
        lappend levels [clock_depth $iterm]
    }
}
set count [llength $arrivals]
if {$count == 0 || [llength $macro_arrivals] == 0} {
    error "clock: no register or no macro of clk has an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set macro_low [tcl::mathfunc::min {*}$macro_arrivals]
set macro_high [tcl::mathfunc::max {*}$macro_arrivals]
set all_low [expr {min($low, $macro_low)}]
set all_high [expr {max($high, $macro_high)}]
set slews {}
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock==1"] {
    lappend slews [get_property $pin slew_max]
}

# Write the figures
file mkdir $build_dir/reports
set file $build_dir/reports/clock_${stage}_$corner.rpt
set handle [open $file w]
foreach {key value} [list stage $stage corner $corner registers $count buffers $buffers clock_gates $gates \
        levels_min [tcl::mathfunc::min {*}$levels] levels_max [tcl::mathfunc::max {*}$levels] \
        wire_um [format %.0f $wire] arrival_mean_ps [format %.1f $mean] arrival_min_ps [format %.1f $low] \
        arrival_max_ps [format %.1f $high] skew_ps [format %.1f [expr {$high - $low}]] \
        macros [llength $macro_arrivals] macro_arrival_min_ps [format %.1f $macro_low] \
        macro_arrival_max_ps [format %.1f $macro_high] skew_with_macros_ps [format %.1f [expr {$all_high - $all_low}]] \
        slew_max_ps [format %.1f [tcl::mathfunc::max {*}$slews]]] {
    puts $handle "$key $value"
    puts "clock: $key $value"
}
close $handle
