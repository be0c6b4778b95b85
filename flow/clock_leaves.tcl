# rcfe late gated leaves

# Take the derates off to compare the branches as built
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set block [ord::get_db_block]

# Find each register's leaf buffer and whether a clock gate lies above it
set ungated_latest 0.0
array set leaf_latest {}
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock==1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    set leaf ""
    foreach other [[[$block findITerm [string map {\\ {}} [get_full_name $pin]]] getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set leaf [$other getInst]
        }
    }
    # A register that a clock gate drives directly has no leaf buffer to
    # change; clock_leaves_gate_driven says whether it counts as gated
    # (flow/settings.tcl).
    set gated 0
    if {$clock_leaves_gate_driven eq "gated" && $leaf ne ""
            && [string match $clock_gate_pattern [[$leaf getMaster] getName]]} {
        continue
    }
    if {$leaf ne "" && [string match clkbuf_* [$leaf getName]]} {
        set cell $leaf
        while {$cell ne ""} {
            set input [$cell findITerm A]
            if {$input eq "NULL"} {
                set input [$cell findITerm CLK]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set cell ""
            foreach other [[$input getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set cell [$other getInst]
                }
            }
            if {$cell ne "" && [string match $clock_gate_pattern [[$cell getMaster] getName]]} {
                set gated 1
            }
        }
    }
    if {$gated} {
        set name [$leaf getName]
        if {![info exists leaf_latest($name)] || $arrival > $leaf_latest($name)} {
            set leaf_latest($name) $arrival
        }
    } else {
        set ungated_latest [expr {max($ungated_latest, $arrival)}]
    }
}

# Put the gated leaves that arrive after every ungated register on LVT
# A gated branch takes one stage more than the registers beside it, and the
# builder balances only some of the gates, so their leaves arrive last. An
# LVT leaf takes about a sixth off its stage, and the gates are shut for
# most of the workload, so it adds little power.
set db [ord::get_db]
set moved 0
foreach name [array names leaf_latest] {
    if {$leaf_latest($name) <= $ungated_latest} {
        continue
    }
    set inst [$block findInst $name]
    if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_L} target]} {
        $inst swapMaster [$db findMaster $target]
        incr moved
    }
}
puts [format "clock leaves: ungated registers up to %.1f ps, %d later gated leaves on LVT" $ungated_latest $moved]

# Time with the constraints again
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
