# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
set stage_start [clock seconds]

read_libraries {slow fast}
load_stage placed

set ::scan_controls_free 1
read_constraints $::env(SDC_FILE)
set_stage_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
restrict_cells logic

# Repair slew below the kit's loose 2.5 ns, because weak gates on long wires were the paths that extraction found
# slower than the estimates
set_max_transition $flow_max_slew [current_design]

set report_dir $build_dir/reports
file mkdir $report_dir

# Take the memories' clock pins off the tree. The tree builder would give them a macro tree of their own, clocked
# well before the read registers, so they are hung on their registers' leaf nets once the tree is built.
set memory_clocks {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $level_macros} continue
    foreach port {A B} {
        set iterm [$inst findITerm [format $memory_clock_pin $port]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend memory_clocks [list $inst $port [$iterm getNet]]
        $iterm disconnect
    }
}
puts "Memory clock pins taken off the tree: [llength $memory_clocks]"

# Build the trees from the clock list. The kit's fanout limit of 8 binds clock nets too, so leaves are clustered
# by 8 at most and the root is buffered every 100 um. Only the clock list is free meanwhile, since the long-wire
# repair of the tree takes any usable buffer.
restrict_cells clock
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -dont_use_dummy_load -apply_ndr none -repair_clock_nets
foreach cell [role_cells logic] {
    unset_dont_use [get_lib_cells */$cell]
}

# Hang each memory clock pin on its read register's branch
foreach entry $memory_clocks {
    lassign $entry inst port old_net
    hang_memory_clock $inst $port $old_net
}

# Keep every clock net within the fanout limit
split_clock_fanout $cts_cluster_size

# Legalize the tree buffers and time with propagated clocks from here on
detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement

# Time in functional mode, as sign-off does. With the test controls free, scan_en would be timed
# into clk_link flops within the core period bound, a path that no mode has.
set ::scan_controls_free 0
read_constraints $::env(SDC_FILE)

# Take the registers with a slow clock edge off their far nets, and legalize what that added. The clocks are
# propagated from here, so the slews are the tree's.
fix_clock_sink_slew $cts_sink_slew $cts_sink_distance
detailed_placement
estimate_parasitics -placement

# Balance the hardened blocks' clock pins, then align the related clocks at their registers and measure the port
# budgets again
balance_block_clock_pins $cts_block_pin_tolerance
align_block_registers $cts_block_register_tolerance
foreach pair $cts_aligned_clocks {
    align_clock_latency {*}$pair
    read_constraints $::env(SDC_FILE)
}
report_clock_skew -digits 3 > $report_dir/cts_skew.rpt
report_stage_timing cts_before_repair $report_dir

# Repair slew and capacitance, then setup with the clock tree margin
clock_trees_fixed {
    repair_design -cap_margin $repair_cap_margin
}
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization 80 -verbose
if {[remove_rebuffer_chains $cts_setup_margin] > 0} {
    repair_timing -setup -setup_margin $cts_setup_margin -max_utilization 80 -verbose
}

# Repair hold with the test controls free, so that the shift paths are repaired too, and with delay cells only
unset_case_analysis [get_ports $scan_control_ports]
if {$hold_at_branches} {
    mend_hold_at_branches cts $hold_margin $branch_setup_floor 3
}
hold_cells_only {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_utilization 80 -verbose
}
read_constraints $::env(SDC_FILE)

# Legalize and connect the new cells
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_violations.rpt
connect_supplies
check_supplies

# Reports at both corners
estimate_parasitics -placement
report_clock_skew -digits 3 >> $report_dir/cts_skew.rpt
report_stage_timing cts $report_dir
write_stage_summary cts $report_dir $stage_start [clock_spread]

save_stage cts
