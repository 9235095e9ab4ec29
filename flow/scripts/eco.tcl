# ECO on the routed database: repair what the extracted wires still miss, in rounds, and route only what changed

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
set stage_start [clock seconds]

# Rounds of repair on the routed database, and the setup margin that ends them
set eco_rounds 2
set eco_setup_margin 0.05

# Register clock pins over this slew at slow on the extracted wires have their leaf net split. Sign-off holds the
# clock-pin slew at typical to 150 ps, and slow reads 1.69 times typical on this kit (0.284 ns against 0.168 ns at
# the partition's worst pin, run 69), so 0.24 ns at slow is about 142 ps at typical.
set eco_clock_slew 0.24

read_libraries {slow fast}
load_stage routed

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_stage_rc
restrict_cells logic
set_max_transition $flow_max_slew [current_design]

set report_dir $build_dir/reports
file mkdir $report_dir

# The routing layers and the platform's layer adjustments, which the incremental global route needs
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
source $platform_dir/fastroute.tcl
if {[info exists grt_layer_adjustments]} {
    foreach {layer adjustment} $grt_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_thread_count $route_threads

# Hold endpoints that repair_timing leaves short (RSZ-0064) get a delay cell on their own load pin, where the
# endpoint's setup slack at the slow corner can carry the largest delay cell with room to spare
set mend_cell sg13g2_dlygate4sd3_1
set mend_setup_floor 1.5
proc mend_hold_endpoints {round} {
    # List the endpoints first, because the next search frees the paths of the last one
    set missed {}
    foreach scene {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0.0 -group_path_count 100 \
                -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            if {![dict exists $missed $name]} {
                dict set missed $name [list $scene [get_property $path slack]]
            }
        }
    }

    set mended 0
    dict for {name figures} $missed {
        lassign $figures scene slack
        set pin [get_pins $name]
        set setup_paths [find_timing_paths -path_delay max -scenes slow -to $pin]
        if {[llength $setup_paths] == 0} continue
        set setup [get_property [lindex $setup_paths 0] slack]
        if {$setup < $::mend_setup_floor} {
            puts [format "Hold on %s left: setup slack %.3f ns" $name $setup]
            continue
        }
        hold_cells_only {
            insert_buffer -buffer_cell $::mend_cell -load_pins [list $pin] -buffer_name eco_hold_${round}_$mended \
                -net_name eco_hold_${round}_${mended}_net
        }
        incr mended
        puts [format "Hold on %s: %.3f ns at %s, a delay cell on its pin (setup slack %.3f ns)" $name $slack $scene $setup]
    }
    return $mended
}

# Load pins that the level's ECO settings give a delay cell in the first round, met or not
set eco_delay_pins {}
set eco_settings $flow_dir/eco/$design.tcl
if {[file exists $eco_settings]} {
    source $eco_settings
}
foreach name $eco_delay_pins {
    if {[llength [get_pins -quiet $name]] != 1} {
        utl::error FLW 71 "$eco_settings names $name, which is not one pin"
    }
}

# Each round times the extracted wires, scaled to each corner, and stops once setup meets the ECO margin and hold
# meets at both corners. Nets that a repair changes are estimated from placement until they are routed again.
set rounds {}
set repaired 0
set mended_total 0
set split_total 0
for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
    estimate_parasitics -placement
    annotate_routed $build_dir/eco
    set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set hold_wns [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
    lappend rounds [format "Extracted before ECO round %d: setup WNS %.3f ns, hold WNS %.3f ns" $round $setup_wns $hold_wns]
    puts [lindex $rounds end]
    if {$round == 1} {
        report_stage_timing eco_before $report_dir
    }
    set delays_due [expr {$round == 1 && [llength $eco_delay_pins] > 0}]
    set slow_leaves [slow_clock_leaves $eco_clock_slew]
    foreach leaf $slow_leaves {
        lassign $leaf net slew pin
        puts [format "Clock slew %.3f ns at slow on %s, leaf %s" $slew $pin [$net getName]]
    }
    lappend rounds [format "Clock leaves over %.3f ns of register pin slew before ECO round %d: %d" $eco_clock_slew $round \
        [llength $slow_leaves]]
    if {($setup_wns >= $eco_setup_margin && $hold_wns >= 0 && !$delays_due && [llength $slow_leaves] == 0) \
            || $round > $eco_rounds} break
    set snapshot [layout_snapshot]
    remove_fillers
    global_route -start_incremental
    if {$delays_due} {
        set index 0
        foreach name $eco_delay_pins {
            hold_cells_only {
                insert_buffer -buffer_cell $mend_cell -load_pins [get_pins $name] -buffer_name eco_delay_$index \
                    -net_name eco_delay_${index}_net
            }
            puts "Delay cell $mend_cell on $name"
            incr index
        }
    }
    foreach leaf $slow_leaves {
        split_clock_leaf [lindex $leaf 0] clkbuf_eco_split_${round}_$split_total
        incr split_total
    }
    # The split edits the database directly, which leaves the estimator's state behind (EST-0104): estimate again
    # and read the extracted wires back, so that only the split nets are estimated from placement
    if {[llength $slow_leaves] > 0} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $build_dir/eco_$corner.spef
        }
    }
    if {$hold_at_branches} {
        remove_hold_cells_on_setup_paths $eco_setup_margin
    }
    clock_trees_fixed {
        repair_design -cap_margin $repair_cap_margin
    }
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 80 -verbose
    unset_case_analysis [get_ports $scan_control_ports]
    if {$hold_at_branches} {
        mend_hold_at_branches eco_$round $hold_margin $branch_setup_floor 3
    }
    hold_cells_only {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_utilization 80 -verbose
    }
    incr mended_total [mend_hold_endpoints $round]
    read_constraints $::env(SDC_FILE)
    protect_ports
    detailed_placement
    connect_supplies
    unroute_changed $snapshot
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
    route_in_detail $report_dir $build_dir
    incr repaired
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
set markers [expr {$repaired > 0 ? [drc_markers $report_dir/route_drc.rpt] : "unchanged"}]
if {$repaired > 0 && ($markers > 0 || $antennas > 0)} {
    utl::error FLW 70 "ECO left $markers DRC markers and $antennas antenna violations"
}
save_stage eco

report_stage_timing eco $report_dir
write_stage_summary eco $report_dir $stage_start [list {*}$rounds "ECO rounds run $repaired" \
    "Hold endpoints given a delay cell on their pin $mended_total" "Named pins given a delay cell [llength $eco_delay_pins]" "Clock leaves split $split_total" \
    "Detailed route DRC markers $markers" "Antenna violations $antennas"]
