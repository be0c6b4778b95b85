# rcfe flow settings

# Paths
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/rcfe"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set design rcfe

# Speed grade
# Its constraint file gives the clock and the port budgets; every SDC read
# starts with it.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "rcfe"}]
set grade_file $root_dir/constraints/grade_$grade.sdc
if {![file isfile $grade_file]} {
    error "settings: no speed grade file $grade_file"
}

# Technology and cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeregfile_64x64 fakeram7_256x32}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]

# Liberty by corner
# RVT comes first because the first library sets the units.
array set corner_code {slow SS typical TT fast FF}
foreach corner {slow typical fast} {
    set code $corner_code($corner)
    set lib_files($corner) {}
    foreach vt {RVT LVT SLVT} {
        lappend lib_files($corner) \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and scan flops come in only by the swap after the
# floorplan, so synthesis bars them too. The fractional drive strengths are
# barred as the platform does, because they crowd the pins of a row.
set dont_use_cells {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
set synthesis_dont_use [concat $dont_use_cells {SDF*_ASAP7_75t_*}]

# Synthesis
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Floorplan
set site asap7sc7p5t
set core_margin 2.16
set target_utilization 0.63
set aspect_ratio 2.0
set pin_keepout 4.0
set macro_halo 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.70
set place_options {}
set max_fanout 24
set scan_chains 16
set flop_scan_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set spare_pitch 25.0

# Room for the metal-only change
# Revision B's change puts a spare gate and its wires in front of
# read_data[7], which took 89 ps of its setup slack on release 1.6's layout
# and 166 ps on the next. Revision A's repairs from the clock tree on keep
# 180 ps more slack at that register than sign-off asks (flow/common.tcl).
if {$grade eq "rcfe" && ![info exists ::env(LAYOUT_SETTINGS)]} {
    set eco_room {{u_regs/read_data[7]*} 180.0}
}
set spare_masters {
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
    AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
    SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}

# Clock tree
set clock_gate_pattern ICG*
set clock_root_buffer BUFx12_ASAP7_75t_L
# The x16 trunk buffer lets one level above the leaves reach every cluster of
# the dense filter rows. Without it, revision A's build placement needed a
# level more over the whole tree (7 against 6 on six other placements) and
# its clock arrived 30 ps later.
set clock_tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# One leaf cell: offered BUFx4 and BUFx8, the builder drove clusters of about
# 14 sinks with BUFx4 on one placement and of about 30 with BUFx8 on another,
# and the buffer count moved by a third between placer seeds.
set clock_leaf_buffers {BUFx8_ASAP7_75t_R}
set clock_cluster_size 64

# Clock gates held at one size
# The AXI request gate and the bank copy gate stand behind the clock
# divider's gate, two gates in series. The builder either sizes such a gate
# up to drive the leaves or leaves it small with a buffer behind it, one
# level more, and the builder also hangs the divider's gate at one level or
# the next, so the tree took 6 levels on some placements and 7 on others.
# Held large enough to drive their leaves, the two gates gave 6 levels on
# four placements of each speed grade. A configuration's settings may give
# a list of its own (revision C).
if {![info exists clock_gate_sizes]} {
    set clock_gate_sizes {
        {u_axi\/u_request_gate\/u_icg} ICGx8DC_ASAP7_75t_SL
        {u_regs\/u_bank_copy_gate\/u_icg} ICGx8DC_ASAP7_75t_SL
    }
}
# Leaf clusters at most 30 um across, and leaves aimed at 55 ps at the
# registers at the slow corner (tools/hooks/cts_start.tcl passes the aim to
# the builder), which keeps the typical corner under its 60 ps bar. A
# configuration's settings may give values of their own (revision C).
if {![info exists clock_cluster_diameter]} {
    set clock_cluster_diameter 30
}
if {![info exists clock_slew_aim]} {
    set clock_slew_aim 55
}
set clock_tree_options {}
# Late gated leaves (flow/clock_leaves.tcl): a register that a clock gate
# drives directly counts as gated, so the leaves are compared with the
# registers that have no gate above them. Revision A takes such registers as
# ungated, a later reference that moves fewer leaves: with the registers
# counted as gated it moved 111 leaves instead of 60, and the earlier clocks
# at those gated registers left its repairs with 11.8% SLVT cells instead of
# 8.6% and its standard cells at 9.15 mW over the whole run, over the
# 9.1 mW limit, for 1.6 ps less skew under an aim that it already met.
if {![info exists clock_leaves_gate_driven]} {
    if {$grade eq "rcfe" && ![info exists ::env(LAYOUT_SETTINGS)]} {
        set clock_leaves_gate_driven ungated
    } else {
        set clock_leaves_gate_driven gated
    }
}
set hold_margin 10

# Wire values of the layers above M7
# The platform gives M8 and M9 no resistance, which the drop analysis refuses.
proc set_upper_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
}

# Fill
# Each threshold voltage needs fill of its own implant.
set fill_masters {}
foreach tag $vt_tags {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${name}_ASAP7_75t_$tag
    }
}
