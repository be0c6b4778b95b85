# rcfe clock arrival of the final layout

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# Take the mode and corner of this session
foreach name {VIEW_MODE VIEW_CORNER} {
    if {![info exists ::env($name)]} {
        error "arrival: $name is not set"
    }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
if {$mode ni {func shift}} {
    error "arrival: no mode $mode, only func or shift"
}
if {![info exists lib_files($corner)]} {
    error "arrival: no corner $corner, only [array names lib_files]"
}
set ::clock_tree_built 1

# Read the final layout in one mode
# The mode's constraints are read as sign-off reads them, not through
# open_stage, because the flow frees scan_en there. The parasitics come after
# them, so that the port loads are timed with the SPEF.
read_views $corner
read_db $build_dir/final.odb
read_sdc $grade_file
read_sdc $root_dir/constraints/rcfe_$mode.sdc
read_spef $build_dir/final.spef

# Write the arrivals of each clock
# A generated clock's port budgets count from its edge at its source pin, which
# the tree before it delays, so that arrival is written beside the mean. The
# own budgets count from the register that at_mean_arrival picks, late for
# setup and early for hold, so its two arrivals are written too.
set reports $build_dir/reports
file mkdir $reports
set file $reports/clock_arrival_${mode}_$corner.rpt
set handle [open $file w]
puts $handle "mode $mode"
puts $handle "corner $corner"
foreach library [concat $lib_files($corner) $macro_libs] {
    puts $handle "liberty [file tail $library]"
}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
    set mean [mean_clock_arrival $clock]
    set sources [get_property [get_clocks $clock] sources]
    set reference [at_mean_arrival $clock]
    if {$mean <= 0.0 || [llength $sources] != 1 || [llength $reference] != 4} {
        close $handle
        file delete $file
        error "arrival: $clock has no propagated arrival, no reference register or not one source in $mode mode at $corner"
    }
    set early [get_property $sources arrival_min_rise]
    set late [get_property $sources arrival_max_rise]
    set source [expr {($early + $late) / 2.0}]
    set pin [lindex $reference end]
    set reference_early [get_property $pin arrival_min_rise]
    set reference_late [get_property $pin arrival_max_rise]
    puts $handle [format "%s_ps %.1f" $clock $mean]
    puts $handle [format "%s_source_ps %.1f" $clock $source]
    puts $handle [format "%s_source_early_ps %.1f" $clock $early]
    puts $handle [format "%s_source_late_ps %.1f" $clock $late]
    puts $handle [format "%s_reference_early_ps %.1f" $clock $reference_early]
    puts $handle [format "%s_reference_late_ps %.1f" $clock $reference_late]
    puts $handle "${clock}_reference_pin [get_full_name $pin]"
    puts [format "arrival: %s %s %s mean %.1f ps, %.1f ps at %s" $mode $corner $clock $mean $source [get_full_name $sources]]
    puts [format "arrival: %s %s %s reference %s, early %.1f ps, late %.1f ps" $mode $corner $clock [get_full_name $pin] $reference_early $reference_late]
}
close $handle
puts "arrival: wrote $file"
