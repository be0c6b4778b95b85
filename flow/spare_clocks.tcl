# rcfe spare flop clocks tied off

# Tie each spare flop's clock and scan input to its group's tie net
# A flop whose clock never toggles can't shift, so it is taken out of its
# chain first: its scan input's net takes over the loads of its output.
set block [ord::get_db_block]
set tied 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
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
    incr tied
}
puts "spares: $tied spare flops with their clocks tied low and off the chains"

# Report and save
estimate_parasitics -placement
report_stage place
save_stage place
