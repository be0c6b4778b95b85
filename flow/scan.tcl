# rcfe scan insertion

# Find or make the net on an instance pin
proc pin_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[$inst getName]_${pin_name}_scan"]
        $iterm connect $net
    }
    return $net
}

# Find or make the net on a port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Remove drivers left without loads, such as the ties on scan_out
proc remove_dead_drivers {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Swap every flop for its scan twin
# The twin has two more pins, so the flop is made anew under its own name
# with D, CLK and QN on their nets. SE goes to scan_en at once. SI stays open
# until the chains are stitched after the first global placement.
proc swap_scan_flops {} {
    global flop_scan_map
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $flop_scan_map [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set twin [$db findMaster [dict get $flop_scan_map [[$inst getMaster] getName]]]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for [[$inst getMaster] getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set placed [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable
        if {$placed ne "NONE"} {
            $scan_flop setOrient $orient
            $scan_flop setLocation {*}$location
            $scan_flop setPlacementStatus $placed
        }
    }
    puts "scan: swapped [llength $flops] flops for scan flops"
    return [llength $flops]
}

# Order a group of flops along a serpentine of columns, from west to east
proc serpentine {flops column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Put a buffer between a chain's last flop and its scan output
# The last QN also drives functional logic, so the port gets a buffer of its
# own, placed at the port and legalized later.
proc buffer_scan_output {output chain} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set chain_net [$output getNet]
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    set buffer [odb::dbInst_create $block $master "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    $output disconnect
    $output connect $port_net
    set core [$block getCoreArea]
    set pin_box [lindex [[lindex [$output getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
}

# Stitch the chains by location
# The flops are split into a north and a south half and each half into
# columns of equal count, so that every chain stays in its own region and
# the chains differ by one flop at most. Chain numbers run west to east,
# south before north, as the scan pins do.
proc stitch_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan: $total scan flops for $chain_count chains"
    }

    # Split north and south at the median height
    set by_height [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] }]]
    set half [expr {$total / 2}]
    set halves [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]]
    set columns_per_half [expr {$chain_count / 2}]

    set groups {}
    foreach side $halves {
        set by_x [lsort -integer -index 1 [lmap entry $side { list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] 0] }]]
        set count [llength $by_x]
        for {set column 0} {$column < $columns_per_half} {incr column} {
            set first [expr {$column * $count / $columns_per_half}]
            set last [expr {($column + 1) * $count / $columns_per_half - 1}]
            lappend groups [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
        }
    }

    # Number the chains west to east, south before north within a column
    set chains {}
    for {set column 0} {$column < $columns_per_half} {incr column} {
        lappend chains [lindex $groups $column]
        lappend chains [lindex $groups [expr {$column + $columns_per_half}]]
    }

    # Keep the reset synchronizer's first stage off every chain end
    set first_stage_names {}
    foreach inst $flops {
        if {[string match {*rst_sync*sync_q*0*} [$inst getName]]} {
            lappend first_stage_names [$inst getName]
        }
    }
    if {![llength $first_stage_names]} {
        puts "scan: no reset synchronizer flop found"
    }

    set column_width [expr {10 * $dbu}]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set ordered [serpentine [lindex $chains $chain] $column_width]
        if {[[lindex $ordered end] getName] in $first_stage_names} {
            set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
        }

        # Scan input to the first flop
        [[lindex $ordered 0] findITerm SI] connect [port_net "scan_in\[$chain\]"]

        # Each flop's QN to the next SI
        for {set index 1} {$index < [llength $ordered]} {incr index} {
            set previous [lindex $ordered [expr {$index - 1}]]
            [[lindex $ordered $index] findITerm SI] connect [pin_net $previous QN]
        }

        # Last QN to the scan output, in place of its tie
        set output [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$output getNet]
        if {$old_net ne "NULL"} {
            $output disconnect
            remove_dead_drivers $old_net
        }
        $output connect [pin_net [lindex $ordered end] QN]
        buffer_scan_output $output $chain
        lappend lengths [llength $ordered]
    }
    puts "scan: $chain_count chains over $total flops, lengths [lsort -integer -unique $lengths]"
    return $lengths
}
