# rcfe metal-only change

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set base_dir $::env(ECO_BASE)
set change_files $::env(ECO_CHANGES)
set spare_limit 30
set ::clock_tree_built 1
file mkdir $build_dir/reports

# Open revision A's final database
read_views slow
read_db $base_dir/final.odb
read_sdc $grade_file
read_sdc $root_dir/constraints/rcfe_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $base_dir/final.spef
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Record the changes
set changes {}
proc eco_change {name gates rewires} {
    global changes
    lappend changes [list $name $gates $rewires]
}
foreach file $change_files {
    puts "eco: reading $file"
    source $file
}
if {[llength $changes] == 0} {
    error "eco: no change given"
}

# Spare masters by kind
set kind_master {
    INV INVx1_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R
    AOI21 AOI21x1_ASAP7_75t_R OAI21 OAI21x1_ASAP7_75t_R AO22 AO22x1_ASAP7_75t_R
    XOR2 XOR2x1_ASAP7_75t_R BUF BUFx2_ASAP7_75t_R SDFH SDFHx1_ASAP7_75t_R
}

# Find the free spares
# A gate is free while its output has no net, a flop while its D is tied.
proc free_spares {} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set net [[$inst findITerm D] getNet]
            if {$net ne "NULL" && [string match *_tie_low [$net getName]]} {
                lappend free $inst
            }
        } else {
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} {
                lappend free $inst
            }
        }
    }
    return $free
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find an instance by its flat name
# A database read from DEF keeps the escapes of the hierarchy divider and the
# bus brackets in its names.
proc find_inst {name} {
    set block [ord::get_db_block]
    set slash [string map {/ \\/} $name]
    foreach candidate [list $name $slash [string map {[ \\[ ] \\]} $slash]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

# Slack of the changed endpoints
proc endpoint_slack {name pin} {
    set pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "name == $pin"]
    set result {}
    foreach delay {max min} {
        set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend result unconstrained
        } else {
            lappend result [format %.1f [get_property [lindex $paths 0] slack]]
        }
    }
    return $result
}

set before {}
foreach change $changes {
    foreach {target pin gate} [lindex $change 2] {
        lappend before $target/$pin [endpoint_slack $target $pin]
        puts "eco: before, $target/$pin setup [lindex [dict get $before $target/$pin] 0] ps, hold [lindex [dict get $before $target/$pin] 1] ps"
    }
}

# Start incremental global routing ahead of the edits
global_route -start_incremental

set free [free_spares]
puts "eco: [llength $free] free spare cells"
set used_report {}
set touched {}
set extended {}

foreach change $changes {
    lassign $change change_name gates rewires

    # Capture the old D nets before any rewiring
    set old_d {}
    foreach {name kind pins} $gates {
        foreach {pin ref} $pins {
            if {[lindex $ref 0] eq "d"} {
                dict set old_d [lindex $ref 1] [pin_net [find_inst [lindex $ref 1]] D]
            }
        }
    }

    # Centre of the registers that the change reads and writes
    set xs {}
    set ys {}
    foreach {name kind pins} $gates {
        foreach {pin ref} $pins {
            if {[lindex $ref 0] in {qn d}} {
                lassign [center [find_inst [lindex $ref 1]]] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    foreach {target pin gate} $rewires {
        lassign [center [find_inst $target]] x y
        lappend xs $x
        lappend ys $y
    }
    set change_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set change_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Choose a spare for each gate, nearest to what it connects to
    set chosen {}
    foreach {name kind pins} $gates {
        if {![dict exists $kind_master $kind]} {
            error "eco: $change_name/$name has an unknown kind $kind"
        }
        set master [dict get $kind_master $kind]
        set xs {}
        set ys {}
        foreach {pin ref} $pins {
            switch [lindex $ref 0] {
                qn - d {
                    lassign [center [find_inst [lindex $ref 1]]] x y
                    lappend xs $x
                    lappend ys $y
                }
                gate {
                    if {[dict exists $chosen [lindex $ref 1]]} {
                        lassign [center [dict get $chosen [lindex $ref 1]]] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
        }
        foreach {target pin gate} $rewires {
            if {$gate eq $name} {
                lassign [center [find_inst $target]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            set goal_x $change_x
            set goal_y $change_y
        } else {
            set goal_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set goal_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
        set best ""
        set best_distance 0
        foreach inst $free {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            lassign [center $inst] x y
            set distance [expr {abs($x - $goal_x) + abs($y - $goal_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no free $master left for $change_name/$name"
        }
        set free [lsearch -all -inline -not -exact $free $best]
        $best setDoNotTouch 0
        dict set chosen $name $best
        lassign [center $best] x y
        lappend used_report [list $change_name $name $kind [$best getName] \
            [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
            [format %.2f [expr {double($best_distance) / $dbu}]]]
        puts [format "eco: %s/%s on %s at (%.2f, %.2f), %.2f um from its goal" $change_name $name \
            [$best getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}]]
    }

    # Give each gate its output net; a flop keeps its scan-chain net
    set output {}
    foreach {name kind pins} $gates {
        set inst [dict get $chosen $name]
        if {$kind eq "SDFH"} {
            dict set output $name [pin_net $inst QN]
        } else {
            set net [odb::dbNet_create $block "eco_${change_name}_$name"]
            [$inst findITerm Y] connect $net
            dict set output $name $net
        }
        lappend touched [dict get $output $name]
    }

    # Untie and connect the inputs
    foreach {name kind pins} $gates {
        set inst [dict get $chosen $name]
        foreach {pin ref} $pins {
            switch [lindex $ref 0] {
                tie { continue }
                qn { set net [pin_net [find_inst [lindex $ref 1]] QN] }
                d { set net [dict get $old_d [lindex $ref 1]] }
                gate { set net [dict get $output [lindex $ref 1]] }
                default { error "eco: $change_name/$name/$pin has an unknown source $ref" }
            }
            set iterm [$inst findITerm $pin]
            set tie_net [$iterm getNet]
            if {$tie_net eq "NULL" || ![string match *_tie_low [$tie_net getName]]} {
                error "eco: [$inst getName]/$pin is not tied"
            }
            lappend touched $tie_net
            $iterm disconnect
            $iterm connect $net
            lappend extended $net
        }
    }

    # Move the rewired pins to their new nets
    foreach {target pin gate} $rewires {
        set iterm [[find_inst $target] findITerm $pin]
        set old_net [$iterm getNet]
        lappend touched $old_net
        $iterm disconnect
        $iterm connect [dict get $output $gate]
        puts "eco: $target/$pin moved from [$old_net getName] to [[dict get $output $gate] getName]"
    }

    # Count the spares of this change
    set count [expr {[llength $gates] / 3}]
    puts "eco: $change_name uses $count spare cells"
    if {$count >= $spare_limit} {
        error "eco: $change_name uses $count spare cells, $spare_limit or more"
    }
}

# Write the spare map of the change
set handle [open $build_dir/eco_spares.tsv w]
puts $handle "change\tgate\tkind\tinstance\tx_um\ty_um\tdistance_um"
foreach row $used_report {
    puts $handle [join $row \t]
}
close $handle

# Drop the wires of every net that lost a pin
# Nets that only gained a pin keep their wires, and the router adds the new
# branch. Rerouting them whole moved their pin access and made the router rip
# up neighbours, port nets among them, which it then left open.
set touched [lsort -unique $touched]
set destroyed 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [llength $touched] nets touched, $destroyed wires dropped"

# Route the changed nets
# The spares and tie cells on changed nets are freed for the router, and every
# other net is held, so that only the change is routed.
set changed [lsort -unique [concat $touched $extended]]
set freed {}
foreach net $changed {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend freed $inst
        }
    }
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact $changed $net] < 0} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "eco: [llength $freed] cells freed, [llength $held] nets held"
global_route -end_incremental
set_thread_count $threads
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

# Restore the holds
foreach net $held {
    $net setDoNotTouch 0
}
foreach inst $freed {
    $inst setDoNotTouch 1
}

# Stop on any violation the router left
# Every net must close in this run, the held ones included, because no
# wiring is taken from another layout.
set changed_names [lmap net $changed { $net getName }]
set handle [open $build_dir/reports/eco_drc.rpt]
set text [read $handle]
close $handle
set violations [regexp -all {violation type} $text]
set nets [lsort -unique [regexp -all -inline {net:\S+} $text]]
puts "eco: the router left $violations violations"
if {$violations > 0} {
    error "eco: $violations router violations on [join $nets {, }]"
}

# Write the changed nets and the slack before the change
set handle [open $build_dir/eco_nets.txt w]
puts $handle [join $changed_names \n]
close $handle
set handle [open $build_dir/reports/eco_slack_before.rpt w]
foreach {target slack} $before {
    puts $handle "$target\t[join $slack \t]"
}
close $handle
write_def $build_dir/eco_routed.def
puts "eco: wrote $build_dir/eco_routed.def"
