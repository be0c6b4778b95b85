# rcfe spare flop clocks

set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend spare_flops $inst
    }
}
if {![llength $spare_flops]} {
    error "spares: no spare flops"
}

if {$spare_clocks eq "tied"} {
    # Tie each spare flop's clock and scan input to its group's tie net
    # A flop whose clock never toggles can't shift, so it is taken out of its
    # chain first: its scan input's net takes over the loads of its output.
    foreach inst $spare_flops {
        set name [$inst getName]
        if {![regexp {^(spare_\d+_\d+)_} $name -> prefix]} {
            error "spares: no group in $name"
        }
        set tie_net [$block findNet ${prefix}_tie_low]
        if {$tie_net eq "NULL"} {
            error "spares: no tie net for $name"
        }

        # Close the chain around the flop
        set scan_input [$inst findITerm SI]
        set output [$inst findITerm QN]
        set chain_in [$scan_input getNet]
        set chain_out [$output getNet]
        if {$chain_in eq "NULL" || $chain_out eq "NULL"} {
            error "spares: $name is not on a scan chain"
        }
        foreach iterm [$chain_out getITerms] {
            if {$iterm ne $output} {
                $iterm disconnect
                $iterm connect $chain_in
            }
        }
        foreach bterm [$chain_out getBTerms] {
            $bterm disconnect
            $bterm connect $chain_in
        }
        $output disconnect
        odb::dbNet_destroy $chain_out

        # Tie the clock and the scan input
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $tie_net
        $scan_input disconnect
        $scan_input connect $tie_net
    }
    puts "spares: [llength $spare_flops] spare flops with their clocks tied low and off the chains"

} elseif {$spare_clocks eq "gated"} {
    # Find the middle of the spare flops
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $spare_flops {
        lassign [$inst getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set gate_x [expr {round($x_sum / [llength $spare_flops])}]
    set gate_y [expr {round($y_sum / [llength $spare_flops])}]

    # Take clk and the scan enable from the nearest spare flop
    set nearest ""
    set best ""
    foreach inst $spare_flops {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    set scan_enable_net [[$nearest findITerm SE] getNet]
    foreach inst $spare_flops {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
            error "spares: [$inst getName] is not on [$clock_net getName]"
        }
    }

    # Add the gate and its enable's tie cell
    # The tie cell is the gate's own, so that a later change can cut the
    # enable without touching any group's tie net.
    set db [ord::get_db]
    set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate_master] clock_gate_spares]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] clock_gate_spares_tie]
    $tie setLocation $gate_x $gate_y
    $tie setPlacementStatus PLACED
    set enable_net [odb::dbNet_create $block clock_gate_spares_enable]
    [$tie findITerm [lindex $tie_low 1]] connect $enable_net
    [$gate findITerm ENA] connect $enable_net
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SE] connect $scan_enable_net
    set gated_net [odb::dbNet_create $block clock_spares]
    [$gate findITerm GCLK] connect $gated_net
    $tie setDoNotTouch 1

    # Move the spare flop clocks behind the gate
    foreach inst $spare_flops {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $gated_net
    }
    puts "spares: [llength $spare_flops] spare flops behind [$gate getName] ($spare_clock_gate_master), enable tied low, SE on [$scan_enable_net getName]"

    # Legalize the two new cells
    detailed_placement
    check_placement

} else {
    error "spares: unknown spare_clocks setting $spare_clocks"
}

# Report and save
estimate_parasitics -placement
report_stage place
save_stage place
