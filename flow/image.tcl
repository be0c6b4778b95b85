# rcfe layout picture

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set def_file $::env(IMAGE_DEF)
set image_file [file normalize $::env(IMAGE_FILE)]

# Read the layout
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $def_file

# Draw the layout
# Rails on M1, macro pins and channel wiring on M4, cells and macros outlined.
# The picture is taken inside the window's own event loop, because
# save_image fails when it is called from a script given to the window.
proc draw_layout {image_file} {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M1" visible true
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Misc/Instances/*" visible true
    save_image -resolution 0.1 $image_file
}

file delete $image_file
gui::show [list draw_layout $image_file] false
if {![file exists $image_file]} {
    puts "image: no picture written"
    exit 1
}
puts "image: wrote $image_file"
