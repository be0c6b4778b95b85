# rcfe clock gates held at a set size through the tree
# clock_gate_sizes lists instance names and masters. Each gate named there
# gets its master and is kept from resizing, so that the tree builder, which
# otherwise picks a gate's drive on each placement, builds the same branch
# behind it on every placement. Each name must match one clock gate.

set block [ord::get_db_block]
foreach {name master_name} $clock_gate_sizes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "gate sizes: no instance $name"
    }
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        error "gate sizes: $name is a [[$inst getMaster] getName], not a clock gate"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "gate sizes: no master $master_name"
    }
    set old [[$inst getMaster] getName]
    if {![$inst swapMaster $master]} {
        error "gate sizes: $name can't take $master_name"
    }
    $inst setDoNotTouch 1
    puts "gate sizes: $name $old -> $master_name, kept at that size"
}

# Legalize, report and save
detailed_placement
check_placement
estimate_parasitics -placement
report_stage place
save_stage place
