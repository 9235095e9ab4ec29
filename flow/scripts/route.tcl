# Global and detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
set stage_start [clock seconds]

read_libraries {slow fast}
load_stage cts

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_stage_rc
restrict_cells logic
set_max_transition $flow_max_slew [current_design]

set report_dir $build_dir/reports
file mkdir $report_dir

# Diodes at each level's ports, which the level's own low metal joins. The top puts none beside its gates on the
# partitions' pins: their LEF states the gate behind each input but no diffusion, each partition protects its own
# outputs, and the checker protects the top's nets where the top's own wires break the rule. Diodes that the top put
# beside every gate that a partition drives crowded the strip along the partitions, where the global route after
# repair overflowed once with them (run 52).
protect_ports
detailed_placement
connect_supplies
check_supplies

# Route globally with the platform's layer adjustments
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
source $platform_dir/fastroute.tcl
if {[info exists grt_layer_adjustments]} {
    foreach {layer adjustment} $grt_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
tee -variable grt_log [list global_route -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion.rpt \
    -allow_congestion -verbose]
set overflow [route_overflow $grt_log]
report_clock_detours 60.0
estimate_parasitics -global_routing
report_stage_timing grt_before_repair $report_dir

# Stop at once on overflow, which no repair removes
if {$overflow > 0} {
    write_stage_summary grt $report_dir $stage_start [list "Global route overflow $overflow, before repair"]
    save_stage grt
    utl::error FLW 55 "global route overflow $overflow, see $report_dir/grt_congestion.rpt"
}

# Repair slew and capacitance, setup with the global route margin, then hold with delay cells only and the test
# controls free
clock_trees_fixed {
    repair_design -cap_margin $repair_cap_margin
}
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization 80 -verbose
if {[remove_rebuffer_chains $grt_setup_margin] > 0} {
    repair_timing -setup -setup_margin $grt_setup_margin -max_utilization 80 -verbose
}
unset_case_analysis [get_ports $scan_control_ports]
if {$hold_at_branches} {
    mend_hold_at_branches grt $hold_margin $branch_setup_floor 3
}
hold_cells_only {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_utilization 80 -verbose
}
read_constraints $::env(SDC_FILE)

# Legalize the repairs and route what they changed, or on a level that asks for it route every net again. On the
# top, the incremental route after legalization ran maze routing on nearly every net for over an hour, where a whole
# global route takes minutes.
if {![info exists grt_full_reroute]} {
    set grt_full_reroute 0
}
proc route_repairs {report_file} {
    if {$::grt_full_reroute} {
        protect_ports
        detailed_placement
        connect_supplies
        tee -variable log [list global_route -congestion_iterations 100 -congestion_report_file $report_file \
            -allow_congestion -verbose]
    } else {
        global_route -start_incremental
        protect_ports
        detailed_placement
        connect_supplies
        tee -variable log [list global_route -end_incremental -congestion_report_file $report_file -verbose]
    }
    return $log
}
route_repairs $report_dir/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# Repair the capacitance that legalization moved, and route those changes
clock_trees_fixed {
    repair_design -cap_margin $repair_cap_margin
}
set grt_log [route_repairs $report_dir/grt_congestion_repair.rpt]
set overflow [route_overflow $grt_log]
estimate_parasitics -global_routing
report_stage_timing grt $report_dir
write_stage_summary grt $report_dir $stage_start [list "Global route overflow $overflow"]
save_stage grt

# Stop here unless global routing is clean and setup nearly met
set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {$overflow > 0 || $setup_wns < -$grt_setup_tolerance} {
    utl::error FLW 50 [format "global route not fit for detailed routing: overflow %d, setup WNS %.3f ns" $overflow $setup_wns]
}

# Repair antennas on the global routes, within the margin
with_antenna_margin {
    repair_antennas sg13g2_antennanp -iterations 3
}
check_placement -verbose -report_file_name $report_dir/route_violations.rpt
connect_supplies

# Route in detail and repair what antennas remain
set_thread_count $route_threads
route_in_detail $report_dir $build_dir

# Time the extracted wires and repair what the global route estimate missed, twice at most. Nets that a repair
# changes are estimated from placement, because their global routes no longer match their pins.
set extracted {}
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    estimate_parasitics -placement
    annotate_routed $build_dir/routed
    report_stage_timing route_extracted_$round $report_dir
    set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set hold_wns [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
    lappend extracted [format "Extracted before repair %d: setup WNS %.3f ns, hold WNS %.3f ns" $round $setup_wns $hold_wns]
    if {$setup_wns >= $route_setup_margin && $hold_wns >= 0} break
    set snapshot [layout_snapshot]
    global_route -start_incremental
    if {$hold_at_branches} {
        remove_hold_cells_on_setup_paths $route_setup_margin
    }
    clock_trees_fixed {
        repair_design -cap_margin $repair_cap_margin
    }
    repair_timing -setup -setup_margin $route_setup_margin -max_utilization 80 -verbose
    unset_case_analysis [get_ports $scan_control_ports]
    if {$hold_at_branches} {
        mend_hold_at_branches route_$round $hold_margin $branch_setup_floor 3
    }
    hold_cells_only {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_utilization 80 -verbose
    }
    read_constraints $::env(SDC_FILE)
    protect_ports
    detailed_placement
    connect_supplies
    unroute_changed $snapshot
    global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
    route_in_detail $report_dir $build_dir
}
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
set markers [drc_markers $report_dir/route_drc.rpt]

save_stage routed

# Reports on the extracted wires
annotate_routed $build_dir/routed
report_stage_timing route $report_dir
write_stage_summary route $report_dir $stage_start [list {*}$extracted "Global route overflow $overflow" \
    "Detailed route DRC markers $markers" "Antenna violations $antennas"]
