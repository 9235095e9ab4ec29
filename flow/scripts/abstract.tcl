# Partition abstract and timing views

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

# Load one corner in this session, so that the view gets this corner's clock-to-output
read_libraries [list $corner]
load_stage placed

# Write the views without a driving cell, which write_timing_model would count into every arc, and with the test
# controls free, so that the shift paths are in the model too
set ::timing_views 1
set ::scan_controls_free 1
read_constraints $::env(SDC_FILE)
set_stage_rc
estimate_parasitics -placement

# Leave the source latency out, as the top times its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "Wrote $views/${design}_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "Wrote $views/$design.lef"
}
