# rcfe synthesis

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set netlist $build_dir/synth.v
set report_dir $build_dir/reports
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : 18}]
file mkdir $report_dir
set_thread_count $threads

# Read a file list
# Paths count from the repository root, as the simulator reads them, and
# behavioral models of the macros are left out because Liberty describes them.
proc read_file_list {list_file sources_name includes_name} {
    upvar $sources_name sources
    upvar $includes_name includes
    set base [file dirname [file dirname [file normalize $list_file]]]
    set handle [open $list_file]
    set words [regsub -all -line {(//|#).*$} [read $handle] ""]
    close $handle
    foreach word $words {
        if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
            foreach path [split $folder +] { if {$path ne ""} { lappend includes [file join $base $path] } }
        } elseif {[string match {[-+]*} $word]} {
            puts "synth: passing over list option $word"
        } elseif {[string match */models/* $word]} {
            continue
        } else {
            lappend sources [file join $base $word]
        }
    }
}

# Standard cells, then macros
foreach file $lib_files(slow) {
    read_liberty $file
}
foreach file $macro_libs {
    read_liberty $file
}
set_dont_use $synthesis_dont_use

# Physical views for the wire estimate
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}

# RTL
set sources {}
set includes {}
set file_list [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : "$root_dir/rtl/files.f"}]
read_file_list $file_list sources includes
puts "synth: [llength $sources] source files, TAPS=$taps"
set rtl_options [list -top $design -parameter TAPS=$taps]
foreach folder $includes {
    lappend rtl_options -include $folder
}
foreach master $macro_masters {
    lappend rtl_options -blackbox $master
}
read_rtl {*}$rtl_options {*}$sources

# Register rules
# Registers keep their names and polarity so that the scan swap, the
# equivalence check and the metal-only change can find them.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low

# Constraints
# The synthesis tool reads each constraint file on its own, so the speed
# grade's file and the functional mode's are joined into one first.
set constraints $build_dir/synth_constraints.sdc
set handle [open $constraints w]
foreach file [list $grade_file $root_dir/constraints/rcfe_func.sdc] {
    set source [open $file]
    puts $handle "# from $file"
    puts $handle [read $source]
    close $source
}
close $handle
read_sdc -read_dir /opt/signoff $constraints

# Build
# SYNTH_TRIES keeps the best of that many draws, where a configuration stands
# near the outline's utilization limit. SYNTH_SEARCH=long takes the longest
# search, which also builds at the lower efforts and keeps the best.
set effort high
if {[info exists ::env(SYNTH_SEARCH)] && $::env(SYNTH_SEARCH) eq "long"} {
    set effort max
}
puts "synth: effort $effort"
set build_options [list -effort $effort -stages $build_dir/synth_stages]
if {[info exists ::env(SYNTH_TRIES)] && [string is integer -strict $::env(SYNTH_TRIES)] && $::env(SYNTH_TRIES) > 1} {
    lappend build_options -tries $::env(SYNTH_TRIES)
}
synthesize {*}$build_options
report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_estimate -path_count 4 > $report_dir/synth_estimate.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
report_design_area > $report_dir/synth_area.rpt
write_netlist $netlist

# Count cells by threshold voltage
set handle [open $netlist]
set text [read $handle]
close $handle
set counts [dict create R 0 L 0 SL 0]
foreach {match tag} [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\s} $text] {
    dict incr counts $tag
}
set cells 0
foreach count [dict values $counts] {
    incr cells $count
}
set macros [regexp -all {\m(fakeregfile_64x64|fakeram7_256x32)\s} $text]
set handle [open $report_dir/synth_area.rpt]
set area [lindex [regexp -inline {[0-9]+(\.[0-9]+)?} [read $handle]] 0]
close $handle
set summary [list "taps $taps" "cells $cells" "macros $macros" "area_um2 $area"]
dict for {tag count} $counts {
    lappend summary [format "vt_%s %d %.1f%%" $tag $count [expr {100.0 * $count / max($cells, 1)}]]
}
set handle [open $report_dir/synth_summary.rpt w]
puts $handle [join $summary \n]
close $handle
foreach line $summary {
    puts "synth: $line"
}
