# Registers that no clock edge reaches

# Find the edge at a register's clock pin that launches its output
proc register_active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Tell whether a clock arrives at the vertex with that edge
proc clock_arrives {vertex edge} {
    set found 0
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
            set found 1
            break
        }
    }
    $paths finish
    return $found
}

# List the clock pins of every register and macro, each with 1 where it is timed
# A gate can pass only the falling edge of the clock to a rising-edge register.
# The register then has a clock but no check, so an arrival of any edge is not
# enough and the register's own active edge is looked for.
proc register_clock_pins {} {
    sta::worst_slack_cmd max
    set result {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge [register_active_edge $vertex]
        set timed [expr {$edge ne "" && [clock_arrives $vertex $edge]}]
        lappend result [list $pin $timed]
    }
    return $result
}
