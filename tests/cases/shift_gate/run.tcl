# Shift gate case in the open timer

set here [file dirname [file normalize [info script]]]
set liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
if {[info exists ::env(SHIFT_GATE_LIBERTY)]} {
    set liberty $::env(SHIFT_GATE_LIBERTY)
}
set sdc $::env(SHIFT_GATE_SDC)

# Read the cell views, the netlist (the case's own unless another is given)
# and one variant of the constraints
puts "gate: liberty $liberty"
read_liberty $liberty
set netlist $here/shift_gate.v
if {[info exists ::env(SHIFT_GATE_NETLIST)]} {
    set netlist $::env(SHIFT_GATE_NETLIST)
}
read_verilog $netlist
link_design shift_gate
puts "gate: constraints $sdc"
read_sdc $sdc

# Report what the timer makes of the gate
puts "gate: arcs"
set gate [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"]
report_edges -from [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
    -to [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
puts "gate: disabled"
report_disabled_edges
puts "gate: clocks"
report_clock_properties
puts "gate: arrival"
report_arrival [lindex [all_registers -clock_pins] 0]
puts "gate: scan path"
report_checks -path_delay max -to [get_pins */SI] -format end
puts "gate: unconstrained"
report_checks -unconstrained -path_delay max -format end
puts "gate: setup"
check_setup -verbose

# Count the registers that no clock edge reaches
source [file join $here .. .. .. scripts untimed_registers.tcl]
set untimed 0
foreach entry [register_clock_pins] {
    lassign $entry pin timed
    puts "gate: register [get_full_name $pin] timed $timed"
    if {!$timed} {
        incr untimed
    }
}
puts "gate: untimed $untimed"
puts "gate: done"
