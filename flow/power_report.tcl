# rcfe power of the final layout over one window of the workload

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl

# POWER_DIR is the window's folder, which holds its activity and takes the rows
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "$build_dir/power/stream"}]
set saif_file $power_dir/activity.saif
set escaped_file $power_dir/activity_escaped.tsv
set saif_scope rcfe_tb/dut
set corner typical
foreach file [list $build_dir/final.odb $build_dir/final.spef $saif_file $escaped_file] {
    if {![file exists $file]} {
        error "power: missing $file"
    }
}
set ::clock_tree_built 1

# Read the final layout at the typical corner
# The functional constraints are read as sign-off reads them, not through
# open_stage, because the flow frees scan_en there.
read_views $corner
read_db $build_dir/final.odb
read_sdc $grade_file
read_sdc $root_dir/constraints/rcfe_func.sdc
read_spef $build_dir/final.spef

# Count the pins without activity of their own
proc unannotated_pins {file} {
    report_activity_annotation > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -nocase -line {^\s*unannotated\s+(\d+)} $text -> count]} {
        error "power: no unannotated count in $file"
    }
    return $count
}

# Read the workload's activity
read_saif -scope $saif_scope $saif_file
set unannotated_saif [unannotated_pins $power_dir/annotation_saif.rpt]
puts "power: $unannotated_saif pins unannotated after read_saif"

# Annotate the pins of instances with '/' in their names
# read_saif takes such a name as a path through the hierarchy and finds no
# instance, so these pins get their activity one by one.
set activity [dict create]
set handle [open $escaped_file]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] pin density duty
    dict set activity $pin [list $density $duty]
}
close $handle
set per_second [sta::time_ui_sta 1.0]
set annotated {}
foreach pin [get_pins -of_objects [get_cells *]] {
    set name [get_full_name $pin]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * $per_second}] -duty $duty
        lappend annotated $pin
    }
}
if {[llength $annotated] != [dict size $activity]} {
    error "power: annotated [llength $annotated] of [dict size $activity] pins of names with '/'"
}
set unannotated [unannotated_pins $power_dir/annotation.rpt]
report_activity_annotation -report_unannotated > $power_dir/unannotated.rpt
puts "power: [llength $annotated] pins of names with '/' annotated, $unannotated pins left unannotated"

# Write the pins whose activity the timer takes from elsewhere
# On a generated clock's pins the timer keeps its own activity and sets the
# annotation aside, so the report compares these pins with the SAIF.
set handle [open $power_dir/activity_used.tsv w]
foreach pin [get_pins -of_objects [get_cells *]] {
    lassign [get_property $pin activity] density duty origin
    if {$origin ni {user saif}} {
        puts $handle [join [list [get_full_name $pin] $density $duty $origin] "\t"]
    }
}
close $handle

# Write the groups and one row per instance
report_power -digits 6 > $power_dir/power.rpt
report_power -instances [get_cells *] -digits 6 > $power_dir/instances.rpt
puts "power: [llength [get_cells *]] instances in $power_dir/instances.rpt"

# Write the clock pin slew of each register
set handle [open $power_dir/clock_pins.tsv w]
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $macro_masters} {
        continue
    }
    puts $handle [join [list [get_full_name $cell] [get_property $pin lib_pin_name] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] "\t"]
}
close $handle

# Write what this run read
set handle [open $power_dir/settings.tsv w]
puts $handle "corner\t$corner"
foreach file [concat $lib_files($corner) $macro_libs] {
    puts $handle "liberty\t$file"
}
puts $handle "database\t$build_dir/final.odb"
puts $handle "spef\t$build_dir/final.spef"
puts $handle "sdc\t$root_dir/constraints/rcfe_func.sdc"
puts $handle "saif\t$saif_file"
puts $handle "scope\t$saif_scope"
puts $handle "unannotated_saif\t$unannotated_saif"
puts $handle "unannotated\t$unannotated"
close $handle
puts "power: rows and settings written to $power_dir"
