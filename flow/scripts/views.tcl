# Partition abstract and timing views from the routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
set stage_start [clock seconds]

set corner $::env(CORNER)
set views $build_dir/views_routed
file mkdir $views

# One corner in this session, so that the view gets this corner's clock-to-output
read_libraries [list $corner]
load_stage final

# Time the built tree without a driving cell, which write_timing_model would count into every arc, and with the
# test controls free, so that the shift paths are in the model too
set ::clock_tree_built 1
set ::timing_views 1
set ::scan_controls_free 1
read_constraints $::env(SDC_FILE)

# Annotate the extracted wires, with the capacitance scaled to sign-off's corner as in the routing stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $build_dir/views_$corner.spef
read_spef $build_dir/views_$corner.spef

# Leave the source latency out, as the top times its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "Wrote $views/${design}_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "Wrote $views/$design.lef"
}

# Record the clock insertion that the model gives the top
set summary [open $build_dir/reports/views_${corner}_summary.rpt w]
puts $summary [join [clock_spread] \n]
puts $summary [format "Run time %d s" [expr {[clock seconds] - $stage_start}]]
close $summary
