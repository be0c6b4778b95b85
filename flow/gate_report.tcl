# rcfe timing of the new clock gates

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# Take the corner and the layouts of this session
# The layout is read from GATE_LAYOUT and the report goes to the build
# folder, so that another folder can report on a layout that it did not build.
if {![info exists ::env(GATE_CORNER)]} {
    error "gates: GATE_CORNER is not set"
}
set corner $::env(GATE_CORNER)
if {$corner ni {slow fast}} {
    error "gates: no corner $corner, only slow or fast"
}
set layout_dir [expr {[info exists ::env(GATE_LAYOUT)] ? $::env(GATE_LAYOUT) : $build_dir}]
set reference [expr {[info exists ::env(GATE_REFERENCE)] ? $::env(GATE_REFERENCE) : "$root_dir/build/revb/final.v"}]
foreach file [list $layout_dir/final.odb $layout_dir/final.spef $reference] {
    if {![file isfile $file]} {
        error "gates: $file is missing"
    }
}
set ::clock_tree_built 1
set started [clock milliseconds]

# Collect the reference layout's gates from its netlist
set reference_gates [dict create]
set handle [open $reference]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\\?(\S+)/u_icg\s} $line -> master name] && [string match $clock_gate_pattern $master]} {
        dict set reference_gates $name 1
    }
}
close $handle
if {![dict size $reference_gates]} {
    error "gates: no clock gate in $reference"
}
puts "gates: [dict size $reference_gates] gates in [file tail [file dirname $reference]]"

# Read the final layout in the functional mode
read_views $corner
read_db $layout_dir/final.odb
read_flow_constraints
set_propagated_clock [all_clocks]
read_spef $layout_dir/final.spef
puts "gates: functional mode at the $corner corner, layout $layout_dir"

# Sort the layout's gates into kept and new
set block [ord::get_db_block]
set gates {}
set kept 0
set others 0
set records {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $clock_gate_pattern $master]} {
        continue
    }
    if {![regsub {/u_icg$} $name {} gate]} {
        incr others
        continue
    }
    if {[dict exists $reference_gates $gate]} {
        dict unset reference_gates $gate
        incr kept
        lappend records [list gate $gate old $master]
    } else {
        lappend gates [list $gate [sta::db_inst_to_sta $inst]]
        lappend records [list gate $gate new $master]
    }
}
foreach gate [dict keys $reference_gates] {
    lappend records [list removed $gate]
}
if {![llength $gates]} {
    error "gates: no new clock gate in $layout_dir"
}
set gates [lsort -index 0 -dictionary $gates]
puts "gates: [llength $gates] new, $kept kept, [dict size $reference_gates] removed, $others other gate cells passed over"

# Follow a gated clock through the tree's buffers to its sinks
proc clock_sinks {pin} {
    set sinks {}
    set drivers [list $pin]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend drivers {*}[get_pins -of_objects $cell -filter "direction==output"]
            } else {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

# Find the worst path of a set, or none
proc worst_path {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Record a check's slack with the ends of its path
proc check_record {gate check path} {
    if {$path eq ""} {
        return [list check $gate $check untimed - -]
    }
    return [list check $gate $check [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Time each new gate and the registers behind it
# Setup is checked at the slow corner and hold at the fast one. The data
# inputs of a flop are D and SI, since scan_en is free in the flow's
# constraints, and those of a macro are all its inputs but the clocks.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set count 0
foreach entry $gates {
    lassign $entry gate cell
    set clocks {}
    set inputs {}
    foreach sink [clock_sinks [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]] {
        set register [get_cells -of_objects $sink]
        set master [get_property $register ref_name]
        if {[string match $clock_gate_pattern $master]} {
            set kind gate
        } elseif {![get_property $sink is_clock]} {
            set kind other
        } elseif {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
            set kind macro
            lappend clocks $sink
            foreach pin [get_pins -of_objects $register -filter "direction==input"] {
                if {![get_property $pin is_clock]} {
                    lappend inputs $pin
                }
            }
        } else {
            set kind register
            lappend clocks $sink
            foreach pin [get_pins -of_objects $register -filter "direction==input"] {
                if {[get_property $pin lib_pin_name] in {D SI}} {
                    lappend inputs $pin
                }
            }
        }
        lappend records [list sink $gate [get_full_name $sink] $kind $master]
    }

    set enable [get_pins -of_objects $cell -filter "lib_pin_name==ENA"]
    lappend records [check_record $gate enable_$check [worst_path $delay -to $enable]]
    if {[llength $inputs]} {
        lappend records [check_record $gate input_$check [worst_path $delay -to $inputs]]
    } else {
        lappend records [check_record $gate input_$check ""]
    }
    if {$check eq "setup"} {
        if {[llength $clocks]} {
            lappend records [check_record $gate output_$check [worst_path $delay -from $clocks]]
        } else {
            lappend records [check_record $gate output_$check ""]
        }
    }
    incr count
    if {$count % 10 == 0 || $count == [llength $gates]} {
        puts "gates: $count of [llength $gates] gates timed"
    }
}

# Add the design's worst slack of this check
lappend records [list design $check [format %.1f [worst_slack -$delay]]]

# Write the records of this session
set reports $build_dir/reports/gates
file mkdir $reports
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
lappend records [list session $corner [format %.1f $seconds] $layout_dir $reference]
set handle [open $reports/$corner.tsv w]
foreach record $records {
    puts $handle [join $record \t]
}
close $handle
puts [format "gates: %s written in %.1f s" $reports/$corner.tsv $seconds]
