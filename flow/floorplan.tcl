# rcfe floorplan

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set geometry $build_dir/floorplan_geometry.tcl

# Read the design
read_views slow
read_verilog $netlist
link_design $design

# Outline
source $geometry
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
read_flow_constraints
puts "floorplan: die $die_area, core $core_area"

# Find the macros by master
# The index in the instance name (bank or capture number) picks the site,
# so the geometry holds no instance names.
set block [ord::get_db_block]
set found [dict create context {} capture {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
        set kind context
    } elseif {$master eq "fakeram7_256x32"} {
        set kind capture
    } else {
        continue
    }
    if {![regexp {(\d+)\D*/u_macro$} [$inst getName] -> index]} {
        error "floorplan: no index in macro name [$inst getName]"
    }
    dict set found $kind [expr {$index}] $inst
}
foreach {kind count} {context 16 capture 4} {
    if {[dict size [dict get $found $kind]] != $count} {
        error "floorplan: found [dict size [dict get $found $kind]] $kind macros, expected $count"
    }
}

# Place the macros
foreach site_entry $macro_sites {
    lassign $site_entry kind index x y orient
    set inst [dict get $found $kind $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
puts "floorplan: placed [llength $macro_sites] macros"

# Rows, end caps and taps
# Rows are cut out of the macros with their halo and out of the pin keep-outs,
# so that end caps and taps stay outside both and no cell enters them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach box $pin_keepouts {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x_low y_low x_high y_high
    create_blockage -region $box
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y_low || [$bounds yMin] >= $y_high || [$bounds xMax] <= $x_low || [$bounds xMin] >= $x_high} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] row_x row_y
        set orient [$row getOrient]
        set name [$row getName]
        set west_sites [expr {($x_low - $row_x) / $site_width}]
        set east_x [expr {$row_x + int(ceil(double($x_high - $row_x) / $site_width)) * $site_width}]
        set east_sites [expr {([$bounds xMax] - $east_x) / $site_width}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}
puts "floorplan: [llength $pin_keepouts] pin keep-outs"
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
place_rcfe_pins
puts "floorplan: placed [llength [get_ports *]] ports"

# Power grid
source $flow_dir/pdn.tcl

# Scan flops
swap_scan_flops

# Save
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
report_design_area
