# RC correlation of the routed block

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
set_thread_count 4

set report_dir $build_dir/reports
set object_dir $build_dir/objects/correlation
file mkdir $report_dir $object_dir
# The fitted RC is the level's own, or another level's named by CORRELATE_FIT, for a level that has no fit of its own
set fitted_file [expr {[info exists ::env(CORRELATE_FIT)] ? [file normalize $::env(CORRELATE_FIT)] : "$flow_dir/setup/rc_$design.tcl"}]
puts "Fitted RC from $fitted_file"
set rc_files [dict create platform $platform_dir/setRC.tcl fitted $fitted_file]
dict for {name file} $rc_files {
    if {![file exists $file]} {
        utl::error FLW 90 "no $name RC file $file"
    }
}

# Time the block in functional mode, as sign-off does
proc read_stage {stage} {
    global build_dir
    set file $build_dir/$stage.odb
    if {![file exists $file]} {
        utl::error FLW 91 "no database $file"
    }
    read_libraries {slow fast}
    read_db $file
    set ::clock_tree_built [expr {$stage ne "placed"}]
    set ::scan_controls_free 0
    read_constraints $::env(SDC_FILE)
}

proc setup_wns {} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

proc setup_tns {} {
    return [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
}

proc hold_wns {corner} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
}

# Collect the setup slack of every constrained endpoint, worst over both corners
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    if {[dict size $slacks] == 0} {
        utl::error FLW 92 "no constrained endpoints"
    }
    return $slacks
}

proc write_slacks {file} {
    set output [open $file w]
    puts $output [format "wns %.4f" [setup_wns]]
    dict for {pin slack} [endpoint_slacks] {
        puts $output "$pin $slack"
    }
    close $output
}

# Time one stage's database on one RC set, in a session of its own, and write each endpoint's slack
if {[info exists ::env(CORRELATE_STAGE)]} {
    set stage $::env(CORRELATE_STAGE)
    set rc $::env(CORRELATE_RC)
    read_stage $stage
    source [dict get $rc_files $rc]
    if {$stage eq "grt"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    write_slacks $object_dir/${stage}_$rc.txt
    puts [format "%s with %s RC: setup WNS %.3f ns" $stage $rc [setup_wns]]
    exit
}

# Start those sessions for placement, clock tree and global route
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
foreach stage {placed cts grt} {
    foreach rc {platform fitted} {
        puts "Timing $stage with the $rc RC"
        set ::env(CORRELATE_STAGE) $stage
        set ::env(CORRELATE_RC) $rc
        set log $object_dir/${stage}_$rc.log
        file delete -force $object_dir/${stage}_$rc.txt
        if {[catch {exec $openroad -no_init -no_splash -exit [info script] >& $log}] \
            || ![file exists $object_dir/${stage}_$rc.txt]} {
            utl::error FLW 93 "timing $stage with the $rc RC failed, see $log"
        }
    }
}
unset ::env(CORRELATE_STAGE) ::env(CORRELATE_RC)

read_stage final
set tech [ord::get_db_tech]
set slow [sta::find_scene slow]

# Take the routed length by layer of every net of 100 um and more, before extraction drops the router's patches
set min_length 100.0
set routed [dict create]
foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set layer_lengths [drt::route_layer_lengths $wire]
    set lengths {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set lengths [$layer getName] [microns [lindex $layer_lengths [$layer getNumber]]]
        }
    }
    if {[tcl::mathop::+ {*}[dict values $lengths]] >= $min_length} {
        dict set routed [get_full_name $sta_net] [list $sta_net $lengths]
    }
}
set net_count [dict size $routed]
puts "Nets of $min_length um and more: $net_count"
if {$net_count == 0} {
    utl::error FLW 94 "no routed nets of $min_length um and more"
}

proc wire_caps {} {
    set caps [dict create]
    dict for {name entry} $::routed {
        dict set caps $name [[lindex $entry 0] wire_capacitance $::slow max]
    }
    return $caps
}

# Estimate on the global routes with each RC set. The platform's comes first, because it sets nothing for
# TopMetal1 and would keep the fitted values there.
foreach rc {platform fitted} {
    puts "Estimating the routed block on its global routes with the $rc RC"
    source [dict get $rc_files $rc]
    estimate_parasitics -global_routing
    set estimate_caps(grt_$rc) [wire_caps]
    set timing(grt_$rc) [list [setup_wns] [setup_tns] [sta::endpoint_violation_count max] [hold_wns slow] [hold_wns fast]]
    write_slacks $object_dir/routed_$rc.txt
}

# Estimate from the routed lengths with the fitted layer capacitance
set routed_caps [dict create]
dict for {name entry} $routed {
    set lengths [lindex $entry 1]
    set cap 0.0
    dict for {layer length} $lengths {
        if {$length > 0.0} {
            set cap [expr {$cap + $length * 1e-6 * [est::layer_capacitance [$tech findLayer $layer] $slow]}]
        }
    }
    dict set routed_caps $name $cap
}
set estimate_caps(routed_fitted) $routed_caps

# Extract as sign-off does: nominal, then the slow corner at 12% more capacitance and the fast at 12% less
puts "Extracting the routed block"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $object_dir/nominal.spef
set scale 1.0
foreach {corner corner_scale} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor [expr {$corner_scale / $scale}] -gndc_factor [expr {$corner_scale / $scale}]
    write_spef $object_dir/$corner.spef
    set scale $corner_scale
}

foreach corner {slow fast} {
    read_spef -corner $corner $object_dir/nominal.spef
}
set timing(extracted_nominal) [list [setup_wns] [setup_tns] [sta::endpoint_violation_count max] [hold_wns slow] [hold_wns fast]]
foreach corner {slow fast} {
    read_spef -corner $corner $object_dir/$corner.spef
}
set timing(extracted) [list [setup_wns] [setup_tns] [sta::endpoint_violation_count max] [hold_wns slow] [hold_wns fast]]
set extracted_caps [wire_caps]
set final_slacks [endpoint_slacks]
write_slacks $object_dir/extracted.txt

# Count the nets whose estimate is within 10% of extraction, and find the median and the 5% and 95% points
# of the error
proc percentile {sorted fraction} {
    return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}
proc compare_caps {estimates} {
    set errors {}
    dict for {name extracted} $::extracted_caps {
        if {$extracted <= 0.0} {
            utl::error FLW 95 "net $name has no extracted capacitance"
        }
        lappend errors [expr {([dict get $estimates $name] - $extracted) / $extracted}]
    }
    set errors [lsort -real $errors]
    set within 0
    foreach error $errors {
        if {abs($error) <= 0.1} {
            incr within
        }
    }
    return [list [expr {100.0 * $within / [llength $errors]}] [expr {100 * [percentile $errors 0.5]}] \
        [expr {100 * [percentile $errors 0.05]}] [expr {100 * [percentile $errors 0.95]}]]
}

# Compare each stage's endpoint slack with the extracted slack, over the endpoints under 1 ns after extraction
proc read_slacks {file} {
    set input [open $file]
    set slacks [dict create]
    while {[gets $input line] >= 0} {
        if {![regexp {^(.+) (\S+)$} $line -> key value]} {
            utl::error FLW 98 "unreadable line in $file: $line"
        }
        if {$key eq "wns"} {
            set wns $value
        } else {
            dict set slacks $key $value
        }
    }
    close $input
    if {![info exists wns] || [dict size $slacks] == 0} {
        utl::error FLW 96 "$file holds no slacks"
    }
    return [list $wns $slacks]
}
set stage_margins [dict create placed $place_setup_margin cts $cts_setup_margin grt $grt_setup_margin \
    routed $grt_setup_margin]
set missed {}
set stage_lines {}
foreach stage {placed cts grt routed} {
    foreach rc {platform fitted} {
        lassign [read_slacks $object_dir/${stage}_$rc.txt] wns slacks
        set losses {}
        set escapes 0
        set margin [dict get $stage_margins $stage]
        dict for {pin final} $final_slacks {
            if {![dict exists $slacks $pin]} continue
            set early [dict get $slacks $pin]
            if {$final < 1.0} {
                lappend losses [expr {$early - $final}]
            }
            if {$early >= $margin && $final < 0.0} {
                incr escapes
            }
        }
        set losses [lsort -real $losses]
        lappend stage_lines [format "%-8s %-9s %8.3f %8.3f %8.3f %8d %8.2f %10d" $stage $rc $wns \
            [lindex $losses end] [percentile $losses 0.99] [llength $losses] $margin $escapes]
        if {$rc eq "fitted" && $stage in {cts grt} && $escapes > 0} {
            lappend missed "$escapes endpoints meet the $stage margin of $margin ns and fail after extraction"
        }
    }
}

# Write the report
set lines {}
lappend lines "RC correlation of $design, slow corner for setup and capacitance"
foreach stage {placed cts grt final} {
    lappend lines [format "%-11s written %s UTC" $stage.odb \
        [clock format [file mtime $build_dir/$stage.odb] -format {%Y-%m-%d %H:%M} -gmt 1]]
}
lappend lines ""
lappend lines "Capacitance of the $net_count nets of $min_length um and more, against extraction"
lappend lines [format "%-30s %10s %10s %10s %10s" estimate "within 10%" median "5% point" "95% point"]
foreach {key label} {routed_fitted "routed wires, fitted RC" grt_fitted "global routes, fitted RC" \
    grt_platform "global routes, platform RC"} {
    lassign [compare_caps $estimate_caps($key)] within median low high
    lappend lines [format "%-30s %9.1f%% %9.1f%% %9.1f%% %9.1f%%" $label $within $median $low $high]
    set share($key) $within
}
lappend lines [format "%-30s %9.1f%%" "required" 90.0]
lappend lines ""
lappend lines "Timing against extraction, in ns"
lappend lines [format "%-30s %10s %10s %10s %10s %10s" parasitics "setup WNS" "setup TNS" failing "hold slow" "hold fast"]
foreach {key label} {grt_platform "global routes, platform RC" grt_fitted "global routes, fitted RC" \
    extracted_nominal "extracted, nominal" extracted "extracted, corner scaled"} {
    lassign $timing($key) wns tns failing slow_hold fast_hold
    lappend lines [format "%-30s %10.3f %10.3f %10d %10.3f %10.3f" $label $wns $tns $failing $slow_hold $fast_hold]
}
set extracted_wns [lindex $timing(extracted) 0]
foreach rc {platform fitted} {
    set gap($rc) [expr {1000 * abs([lindex $timing(grt_$rc) 0] - $extracted_wns)}]
}
lappend lines [format "Setup WNS gap to extraction: %.0f ps with the fitted RC, %.0f ps with the platform RC, at most 150 ps required" \
    $gap(fitted) $gap(platform)]
lappend lines ""
lappend lines "Stage setup slack against extraction, in ns, over the endpoints under 1 ns after extraction. Placement"
lappend lines "and clock tree are timed on placement estimates, with ideal clocks at placement, and global route and the"
lappend lines "routed block on their global routes. The last column counts endpoints that meet the stage's margin and"
lappend lines "fail after extraction; the fitted rows of clock tree and global route must have none."
lappend lines [format "%-8s %-9s %8s %8s %8s %8s %8s %10s" stage RC WNS "max loss" "99% loss" endpoints margin escapes]
lappend lines {*}$stage_lines

if {$share(grt_fitted) < 90.0} {
    lappend missed [format "global route capacitance within 10%% on %.1f%% of the nets" $share(grt_fitted)]
}
if {$gap(fitted) > 150.0} {
    lappend missed [format "global route setup WNS %.0f ps from extraction" $gap(fitted)]
}
lappend lines ""
if {[llength $missed] == 0} {
    lappend lines "Correlation: met"
} else {
    lappend lines "Correlation: missed, [join $missed {; }]"
}

set output [open $report_dir/correlation.rpt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
puts "Wrote $report_dir/correlation.rpt"
if {[llength $missed] > 0} {
    utl::error FLW 97 "RC correlation missed: [join $missed {; }]"
}
