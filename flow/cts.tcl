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

# Hold the gates of clock_gate_sizes at their sizes
foreach {name master} $clock_gate_sizes {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "cts: no clock gate $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setDoNotTouch 1
}
detailed_placement
check_placement

# Clock wires on M5
# The platform's clock wire value is far above M5's, which the trunk uses.
set_wire_rc -clock -layer M5

# Build the tree
# LVT root and trunk buffers take about a fifth off each upper stage. The
# leaves, nearly all of the buffers, are RVT BUFx8 on clusters up to 30 um
# wide, filled to the slew aim, which keeps their count on any placement.
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffers \
    -sink_clustering_buffer $clock_leaf_buffers -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Budgets now count from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
source $flow_dir/clock_leaves.tcl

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
