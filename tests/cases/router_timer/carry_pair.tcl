# Carry cell case in one timer

set case_dir [file dirname [file normalize [info script]]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set out_dir [expr {[info exists ::env(CASE_OUT)] ? $::env(CASE_OUT) : [pwd]}]
file mkdir $out_dir

# Read the slow corner's cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_verilog $case_dir/carry_pair.v
link_design carry_pair
read_sdc $case_dir/carry_pair.sdc
puts "carry_pair: design read"

# Time the adder with scan_en held, then free
set slack {}
foreach mode {held free} {
    if {$mode eq "free"} {
        unset_case_analysis [get_ports scan_en]
    }
    set prefix $out_dir/carry_pair_$mode
    report_checks -path_delay max -through [get_pins adder/A] -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $prefix.rpt
    file delete $prefix.dcalc
    foreach from {A B CI} {
        report_dcalc -from [get_pins adder/$from] -to [get_pins adder/CON] -max -digits 2 >> $prefix.dcalc
    }
    # Not every timer redirects these two, so they go through the file redirection
    sta::redirect_file_begin $prefix.windows
    foreach pin {A B CI CON} {
        report_arrival adder/$pin
        report_slews adder/$pin
    }
    sta::redirect_file_end
    set worst [worst_slack -max]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        error "carry_pair: no timed path with scan_en $mode"
    }
    dict set slack $mode $worst
    puts [format "carry_pair: scan_en %s, worst setup slack %.1f ps, reports in %s.*" $mode $worst $prefix]
}

# Compare the two modes
set held [dict get $slack held]
set free [dict get $slack free]
puts [format "carry_pair: holding scan_en costs %.1f ps" [expr {$free - $held}]]
