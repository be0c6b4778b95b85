# rcfe clock tree

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/spares.tcl

open_stage place slow fast
run_hook cts_start

# Move each clock gate to the middle of its sinks
# The placer puts a gate next to its enable logic, up to 75 um from the
# registers that it clocks, and the tree behind it then needs levels of its own.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set x_sum 0.0
    set y_sum 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr sinks
    }
    if {$sinks > 0} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {round($x_sum / $sinks) - $width / 2}] [expr {round($y_sum / $sinks)}]
    }
}
detailed_placement
check_placement

# Clock wires on M5
# The platform's clock wire value is far above M5's, which the trunk uses.
set_wire_rc -clock -layer M5

# Build the tree
# LVT root and trunk buffers take about a fifth off each upper stage. The
# leaves, two thirds of the buffers, stay RVT and drive clusters up to 30 um
# wide, which halves their count.
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffers \
    -sink_clustering_buffer $clock_leaf_buffers -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Budgets now count from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Even out the leaves by their drive
# The builder leaves about 30 ps between the earliest clusters and the
# latest sinks, which are the macros behind their own clock gates. A leaf
# whose sinks arrive early goes one drive down while its edge stays within
# the slew aim, which moves the early tail to the late one and saves power.
proc leaf_sinks {cell} {
    global clock_gate_pattern
    set sinks {}
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set sink [get_cells -of_objects $pin]
        if {[get_property $pin is_clock] && ![string match clkbuf_* [get_name $sink]]
            && ![string match $clock_gate_pattern [get_property $sink ref_name]]} {
            lappend sinks $pin
        }
    }
    return $sinks
}
proc leaf_figures {sinks} {
    set arrivals [lmap pin $sinks { get_property $pin arrival_max_rise }]
    set slews [lmap pin $sinks { get_property $pin slew_max }]
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::max {*}$slews]]
}
set leaves {}
foreach cell [get_cells clkbuf_*] {
    set sinks [leaf_sinks $cell]
    if {[llength $sinks] > 0} {
        lappend leaves [list $cell $sinks]
    }
}
set all_sinks [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock==1"]
foreach pass {1 2 3} {
    set late [tcl::mathfunc::max {*}[lmap pin $all_sinks { get_property $pin arrival_max_rise }]]
    set floor [expr {$late - $clock_skew_aim}]
    set moved 0
    foreach leaf $leaves {
        lassign $leaf cell sinks
        lassign [leaf_figures $sinks] mean
        set master [get_property $cell ref_name]
        set index [lsearch -exact $clock_leaf_steps $master]
        if {$mean > $floor || $index <= 0} {
            continue
        }
        replace_cell $cell [lindex $clock_leaf_steps [expr {$index - 1}]]
        lassign [leaf_figures $sinks] mean latest slew
        if {$slew > $clock_leaf_slew || $latest > $late} {
            replace_cell $cell $master
        } else {
            incr moved
        }
    }
    puts [format "cts: pass %d, latest sink %.1f ps, %d leaves one drive down" $pass $late $moved]
}
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt

# Repair setup, then hold at both corners
hold_spare_flops 1
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage cts
report_utilization cts
run_hook cts_end
save_stage cts
