# rcfe layout stage with a configuration's settings

source $::env(LAYOUT_SETTINGS)
source $::env(STAGE_SCRIPT)

# Run the configuration's own step on the saved stage
set stage_name [file rootname [file tail $::env(STAGE_SCRIPT)]]
# stage_end(NAME) lists the steps, each a script in flow/, run in order.
if {[info exists stage_end($stage_name)]} {
    foreach step $stage_end($stage_name) {
        puts "flow: $stage_name end step $step"
        source $flow_dir/$step
    }
}
