# rcfe static drop of a grid candidate

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

set stage [expr {[info exists ::env(DROP_STAGE)] ? $::env(DROP_STAGE) : "final"}]
set power_file $::env(DROP_POWER)
set out_dir $::env(DROP_OUT)
set supply 0.7
file mkdir $out_dir

# Open the layout, with the grid built again from a candidate file if one is given
read_views typical
read_db $build_dir/$stage.odb
if {[info exists ::env(DROP_GRID)]} {
    source $build_dir/floorplan_geometry.tcl
    pdngen -ripup
    source $::env(DROP_GRID)
}

# Give M8 and M9 M7's sheet resistance
# The kit's LEF leaves them at zero, which stops the solver.
set tech [ord::get_db_tech]
set top_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $top_ohms
}

# Load each instance's power from the table, macros with their assumed power on top
array set macro_assumed {fakeregfile_64x64 3.0e-3 fakeram7_256x32 4.0e-3}
set handle [open $power_file]
gets $handle header
set loaded 0
set total 0.0
set block [ord::get_db_block]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name master internal switching leakage watts
    if {[info exists macro_assumed($master)]} {
        set watts [expr {$watts + $macro_assumed($master)}]
    }
    if {$watts > 0} {
        if {[$block findInst $name] eq "NULL"} {
            error "drop: no instance $name in the layout"
        }
        set_pdnsim_inst_power -inst $name -power $watts
        incr loaded
        set total [expr {$total + $watts}]
    }
}
close $handle
puts [format "drop: %d instances with power, %.3f mW in all" $loaded [expr {$total * 1e3}]]

# Solve each rail from the M9 pins
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv
}
puts "drop: done"
