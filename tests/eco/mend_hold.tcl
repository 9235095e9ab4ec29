# Hold mending of the ECO stage

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. .. flow scripts route_common.tcl]

set failures 0
proc fail {message} {
    incr ::failures
    puts "mend: FAIL $message"
}

# Take the procedure and its settings from the ECO stage itself
set eco_file [file join $flow_dir scripts eco.tcl]
set eco_text [read [open $eco_file]]
foreach name {mend_cell mend_setup_floor} {
    if {![regexp -line "^set $name (\\S+)\$" $eco_text -> value]} {
        utl::error FLW 80 "no $name in $eco_file"
    }
    set $name $value
}

# Raise the floor to see endpoints left without a cell too
if {[info exists ::env(MEND_SETUP_FLOOR)]} {
    set mend_setup_floor $::env(MEND_SETUP_FLOOR)
}
if {![regexp {\nproc mend_hold_endpoints \{round\} \{\n.*?\n\}\n} $eco_text procedure]} {
    utl::error FLW 81 "no mend_hold_endpoints in $eco_file"
}
eval $procedure
puts "mend: $mend_cell on hold endpoints with at least $mend_setup_floor ns of setup slack"

# Load the routed level with its extracted wires
read_libraries {slow fast}
load_stage eco
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_$corner.spef
}
set_max_transition $flow_max_slew [current_design]

# Raise the hold uncertainty so that the closest endpoints miss
set hold_wns [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set raise [expr {$hold_wns + $::env(MEND_DEPTH)}]
foreach clock [all_clocks] {
    set_clock_uncertainty -hold [expr {0.05 + $raise}] $clock
}
puts [format "mend: hold WNS %.3f ns, hold uncertainty raised by %.3f ns" $hold_wns $raise]

# List the endpoints that miss, with their setup slack
set missed {}
foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0.0 -group_path_count 100 \
            -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $missed $name]} {
            dict set missed $name [get_property $path slack]
        }
    }
}
dict for {name hold} $missed {
    set setup_paths [find_timing_paths -path_delay max -scenes slow -to [get_pins $name]]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "none"}]
    dict set missed $name [list $hold $setup]
}
puts "mend: [dict size $missed] endpoints miss hold"
if {[dict size $missed] == 0} {
    fail "no endpoint misses hold, so nothing is tested"
}

# Mend them
set count [mend_hold_endpoints 1]

# Check each endpoint: a delay cell on its pin where setup allows, else nothing
set inserted 0
dict for {name figures} $missed {
    lassign $figures hold setup
    set pin [get_pins $name]
    set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
    set mended [string match eco_hold_1_*/* $driver]
    set after [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
    puts [format "mend: %s hold %.3f -> %.3f ns, setup %s, driven by %s" $name $hold $after $setup $driver]
    if {$setup eq "none" || $setup < $mend_setup_floor} {
        if {$mended} {
            fail "$name got a delay cell with setup slack $setup ns"
        }
        continue
    }
    if {!$mended} {
        fail "$name has no delay cell"
        continue
    }
    incr inserted
    set master [get_property [get_cells [file dirname $driver]] ref_name]
    if {$master ne $mend_cell} {
        fail "$name is driven by $master, not $mend_cell"
    }
    if {$after <= $hold} {
        fail "hold on $name did not improve"
    }
}
if {$inserted != $count} {
    fail "the procedure reports $count delay cells and $inserted are found"
}
puts "mend: $count delay cells inserted, [llength [get_cells eco_hold_1_*]] cells named for them"
if {$failures} {
    puts "MEND FAIL $failures"
    exit 1
}
puts "MEND PASS"
