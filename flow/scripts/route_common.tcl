# Clock tree to final views, shared procedures and settings

# Slew limit of the repairs
set flow_max_slew 0.75

# Clock tree settings
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_sink_slew 0.11
set cts_sink_distance 150
set cts_block_pin_tolerance 0.03
# Tolerance in ns between the mean latency of a level's registers and that of its partitions' registers
set cts_block_register_tolerance 0.05
set hold_margin 0.05

# Hold delay at the branch rather than the trunk, where a level asks for it (hold_at_branches), and the setup slack
# that repair_timing -hold must leave; the defaults keep repair_timing's own choice
if {![info exists hold_at_branches]} {
    set hold_at_branches 0
}
if {![info exists hold_setup_margin]} {
    set hold_setup_margin 0.0
}
set branch_setup_floor 1.5
if {![info exists cts_aligned_clocks]} {
    set cts_aligned_clocks {}
}

# Global route settings; the stage margins are each level's, and a level may set its own tolerance
if {![info exists grt_setup_tolerance]} {
    set grt_setup_tolerance 0.15
}

# Detailed route settings
set route_setup_margin 0.15
set route_repair_rounds 2
set route_threads 8

# Cells of one role's list
proc role_cells {role} {
    set file $::setup_dir/cells_$role.txt
    if {![file exists $file]} {
        utl::error FLW 40 "cell list $file is missing"
    }
    set list [open $file]
    set cells [regexp -all -inline {\S+} [read $list]]
    close $list
    return $cells
}

proc is_buffer_master {master} {
    return [regexp {^sg13g2_(buf|dlygate4sd[123])_} [$master getName]]
}

# Run body with the hold list as the only cells that repair may insert. Every buffer is barred meanwhile,
# because repair_timing -hold takes the cheapest buffer, and the logic list's buffers are restored afterwards.
proc hold_cells_only {body} {
    foreach cell [role_cells hold] {
        unset_dont_use [get_lib_cells */$cell]
    }
    set_dont_use [get_lib_cells */sg13g2_buf_*]
    set status [catch {uplevel 1 $body} result]
    foreach cell [role_cells hold] {
        set_dont_use [get_lib_cells */$cell]
    }
    foreach cell [role_cells logic] {
        if {[string match sg13g2_buf_* $cell]} {
            unset_dont_use [get_lib_cells */$cell]
        }
    }
    if {$status != 0} {
        return -code error $result
    }
    return $result
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net above a buffered clock net: follow tree buffers up to the gate or port that drives the tree
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    utl::error FLW 41 "clock tree above [$net getName] is deeper than 64 buffers"
}

# The flop behind a data pin, through buffers
proc driving_flop {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_buffer_master [$inst getMaster]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Registers on one port of a memory: the read register behind its data outputs, or for a write port the
# flops that drive its inputs
proc memory_registers {inst port} {
    set readers {}
    set writers {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match ${port}_* $name] || [regexp $::memory_test_pins $name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[string match [format $::memory_data_pins $port] $name]} {
            foreach sink [net_sinks $net] {
                set flop [$sink getInst]
                if {[[$sink getMTerm] getName] eq "D" && [$flop findITerm CLK] ne "NULL"} {
                    lappend readers $flop
                }
            }
        } elseif {[$iterm isInputSignal]} {
            set flop [driving_flop $iterm]
            if {$flop ne ""} {
                lappend writers $flop
            }
        }
    }
    if {[llength $readers] > 0} {
        return [lsort -unique $readers]
    }
    return [lsort -unique $writers]
}

# Connect a memory clock pin to the leaf net that clocks most of its registers and still has room under
# the fanout limit, or to the net one level up when every such leaf is full
proc hang_memory_clock {inst port old_net} {
    set iterm [$inst findITerm [format $::memory_clock_pin $port]]
    set registers [memory_registers $inst $port]
    if {[llength $registers] == 0} {
        utl::error FLW 42 "no registers found on [$inst getName] port $port"
    }
    set counts [dict create]
    foreach flop $registers {
        set net [[$flop findITerm CLK] getNet]
        if {[tree_root $net] eq $old_net} {
            dict incr counts $net
        }
    }
    if {[dict size $counts] == 0} {
        utl::error FLW 43 "no register of [$inst getName] port $port is clocked from [$old_net getName]"
    }
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    dict for {net count} $counts {
        lappend candidates [list $net $count]
        set driver [net_driver $net]
        if {$driver ne "" && [is_buffer_master [[$driver getInst] getMaster]]} {
            lappend candidates [list [[[$driver getInst] findITerm A] getNet] 0]
        }
    }
    set best ""
    set best_key {}
    foreach candidate $candidates {
        lassign $candidate net count
        if {[llength [net_sinks $net]] >= $::cts_cluster_size} continue
        set driver [net_driver $net]
        set distance 0.0
        if {$driver ne ""} {
            lassign [$driver getAvgXY] found dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        }
        set key [list [expr {-$count}] $distance]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $net
            set best_key $key
        }
    }
    if {$best eq ""} {
        utl::error FLW 44 "no clock net with room for [$inst getName]/[format $::memory_clock_pin $port]"
    }
    $iterm connect $best
    puts [format "Hung %s/%s_CLK on %s (%d of its %d registers there, %d sinks)" [$inst getName] $port \
        [$best getName] [expr {-[lindex $best_key 0]}] [tcl::mathop::+ {*}[dict values $counts]] [llength [net_sinks $best]]]
}

# Setup at the slow corner and hold at both, as path reports
proc report_stage_timing {stage report_dir} {
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 3 > $report_dir/${stage}_setup_slow.rpt
    foreach corner {slow fast} {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout input_pin} -digits 3 > $report_dir/${stage}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
}

proc count_masters {pattern} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Short summary of the stage: slack at both corners, area, cells and run time, then any extra lines
proc write_stage_summary {stage report_dir start extra} {
    set summary [open $report_dir/${stage}_summary.rpt w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $summary [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    set cells 0
    set area 0.0
    set clock_buffers 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
            incr clock_buffers
        }
    }
    puts $summary [format "Cell area %.0f um2 without fill, %d cells, %d clock buffers, %d delay cells, %d antenna cells" \
        $area $cells $clock_buffers [count_masters sg13g2_dlygate4sd*] [count_masters sg13g2_antennanp]]
    foreach line $extra {
        puts $summary $line
    }
    puts $summary [format "Run time %d s" [expr {[clock seconds] - $start}]]
    close $summary
    set summary [open $report_dir/${stage}_summary.rpt]
    puts [read $summary]
    close $summary
}

# Spread of the register clock latencies about their mean, at each corner, as sign-off measures it
proc clock_spread {} {
    set lines {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        dict for {corner mean} $means {
            set low 1e9
            set high -1e9
            dict for {pin corners} $pins {
                if {![dict exists $corners $corner]} continue
                set time [dict get $corners $corner]
                set low [expr {min($low, $time)}]
                set high [expr {max($high, $time)}]
            }
            lappend lines [format "%s %s: register latency mean %.3f ns, from %.3f to %.3f ns, %d registers" $name \
                $corner [expr {1e9 * $mean}] [expr {1e9 * $low}] [expr {1e9 * $high}] [dict size $pins]]
        }
    }
    return $lines
}

# Total overflow from the last congestion table that global_route printed
proc route_overflow {log} {
    set totals [regexp -all -inline -line {^Total\s.*$} $log]
    if {[llength $totals] == 0} {
        utl::error FLW 45 "global_route printed no congestion table"
    }
    set last [lindex $totals end]
    if {![regexp {(\d+)\s*$} $last -> overflow]} {
        utl::error FLW 46 "no overflow in the line: $last"
    }
    puts "Global route overflow: $overflow"
    return $overflow
}

# Clock nets whose global routes reach far outside their pins' box. Detours on congested memory pin fields gave
# clock sinks 0.79 ns of slew and broke a port skew limit (run 61).
proc report_clock_detours {limit} {
    set dbu [[block] getDbUnitsPerMicron]
    set detours {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        set guides [$net getGuides]
        if {[llength $xs] < 2 || [llength $guides] == 0} continue
        set gxs {}
        set gys {}
        foreach guide $guides {
            set box [$guide getBox]
            lappend gxs [$box xMin] [$box xMax]
            lappend gys [$box yMin] [$box yMax]
        }
        set reach [expr {(max(0, [tcl::mathfunc::min {*}$xs] - [tcl::mathfunc::min {*}$gxs])
            + max(0, [tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::max {*}$xs])
            + max(0, [tcl::mathfunc::min {*}$ys] - [tcl::mathfunc::min {*}$gys])
            + max(0, [tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::max {*}$ys])) / double($dbu)}]
        if {$reach > $limit} {
            lappend detours [list [$net getName] $reach]
        }
    }
    set detours [lsort -real -decreasing -index 1 $detours]
    puts [format "Clock nets routed more than %.0f um outside their pins: %d" $limit [llength $detours]]
    foreach detour [lrange $detours 0 9] {
        puts [format "  %s %.1f um" {*}$detour]
    }
    return [llength $detours]
}

# Markers in the detailed router's report
proc drc_markers {file} {
    if {![file exists $file]} {
        utl::error FLW 47 "no DRC report $file"
    }
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "Detailed route DRC markers: $count"
    return $count
}

# KLayout technology for the stream-out, with every path absolute. Relative LEF paths would count from the
# DEF's folder, and a GDS streamed from elsewhere would lose its vias with only a warning.
proc write_stream_tech {file template map lef_files} {
    set input [open $template]
    set tech [read $input]
    close $input
    set lefs [join [lmap lef $lef_files {format {<lef-files>%s</lef-files>} [file normalize $lef]}] ""]
    if {[regsub {<lef-files>[^<]*</lef-files>} $tech $lefs tech] != 1
        || [regsub {<map-file>[^<]*</map-file>} $tech "<map-file>[file normalize $map]</map-file>" tech] != 1} {
        utl::error FLW 48 "$template has no single lef-files and map-file entry"
    }
    file mkdir [file dirname $file]
    set output [open $file w]
    puts -nonewline $output $tech
    close $output
}

# Merge the DEF with the cells' layouts into one GDS. The memories' layouts hold empty placeholder cells, which
# are allowed to stay empty.
proc stream_out {def tech gds_files gds log} {
    set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
    file delete -force $gds
    file mkdir [file dirname $log]
    set status [catch {exec klayout -zz -rd design_name=$::design -rd in_def=[file normalize $def] \
        -rd in_files=[join [lmap file $gds_files {file normalize $file}] " "] -rd seal_file= -rd layer_map= \
        -rd out_file=[file normalize $gds] -rd tech_file=[file normalize $tech] \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $log} result]
    set input [open $log]
    set text [read $input]
    close $input
    set problems [regexp -all -inline -line {^.*(?:ERROR|[Ww]arning|WARNING).*$} $text]
    set problems [lsearch -all -inline -not $problems {*Matches GDS_ALLOW_EMPTY*}]
    if {$status != 0 || ![file exists $gds] || [llength $problems] > 0} {
        utl::error FLW 49 "stream-out of $gds failed, see $log:\n[join [lrange $problems 0 19] \n]"
    }
    puts "Wrote $gds"
}

# Antenna values of the pins of a LEF's macros: a dict of MACRO/PIN to a dict with the gate area (ANTENNAGATEAREA), the
# diffusion area (ANTENNADIFFAREA) and the metal area inside the macro (ANTENNAPARTIALMETALAREA), each summed over its
# layers, in um2
proc lef_antenna_values {lef} {
    set values [dict create]
    set macro ""
    set pin ""
    set stream [open $lef]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
            set pin ""
        } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $macro/$name
            dict set values $pin [dict create gate 0.0 diff 0.0 metal 0.0]
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && "$macro/$name" eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATEAREA|DIFFAREA|PARTIALMETALAREA)\s+([0-9.eE+-]+)} $line -> kind area]} {
            set key [dict get {GATEAREA gate DIFFAREA diff PARTIALMETALAREA metal} $kind]
            dict set values $pin $key [expr {[dict get $values $pin $key] + $area}]
        }
    }
    close $stream
    return $values
}

# Margin of the antenna repair, in percent of the limit. The kit's deck measures each gate from the layout, a little
# off the library's values: a flop input at a ratio of 200.7 in the layout had passed the checker at 198.3.
set antenna_margin 10

# Run a repair against cumulative ratios lowered by the margin, and restore them before anything is saved. The
# repair's own -ratio_margin acts on partial ratios only, and the kit's LEF states only cumulative ones for its metals:
# with a margin of 10 it passed the 198.3 above.
proc with_antenna_margin {body} {
    set rules {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {![$layer hasDefaultAntennaRule]} continue
        set rule [$layer getDefaultAntennaRule]
        set ratio [$rule getCAR]
        if {$ratio <= 0} continue
        lappend rules $rule $ratio
        $rule setCAR [expr {$ratio * (1.0 - $::antenna_margin / 100.0)}]
    }
    set status [catch {uplevel 1 $body} result options]
    foreach {rule ratio} $rules {
        $rule setCAR $ratio
    }
    return -options $options $result
}

# Boxes that a port diode must not overlap, in DBU: hardened blocks and other fixed instances with their halos, and
# hard placement blockages. Port diodes are left out, since protect_ports keeps their boxes itself.
proc diode_obstacles {} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[string match port_antenna_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The legal site nearest to (x, y) for a cell of the given width, on a row that is free of the obstacles and of the
# diodes already kept (a dict from a row's lower edge to boxes). Distances count from the row's centre line. Returns
# {x y orient} or an empty list.
proc diode_site {x y width obstacles kept} {
    set best {}
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set x0 [$box xMin]
        set x1 [expr {[$box xMax] - $width}]
        if {$x1 < $x0} continue
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set dx [expr {max(0, $x0 - $x, $x - $x1)}]
        lappend rows [list [expr {$dx + $dy}] $dy $row]
    }
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 31] {
        lassign $entry bound dy row
        if {$best ne "" && $bound >= [lindex $best 0]} break
        set box [$row getBBox]
        set step [[$row getSite] getWidth]
        set x0 [$box xMin]
        set x1 [expr {[$box xMax] - $width}]
        set row_y [$box yMin]
        set row_top [$box yMax]
        set centre [expr {$x0 + round(double(min(max($x, $x0), $x1) - $x0) / $step) * $step}]
        set near [concat [expr {[dict exists $kept $row_y] ? [dict get $kept $row_y] : {}}] \
            [lmap other $obstacles {expr {[lindex $other 1] < $row_top && [lindex $other 3] > $row_y ? $other : [continue]}}]]
        for {set k 0} {$k <= 400} {incr k} {
            if {$best ne "" && $bound + ($k - 1) * $step >= [lindex $best 0]} break
            foreach site_x [lsort -unique -integer [list [expr {$centre - $k * $step}] [expr {$centre + $k * $step}]]] {
                if {$site_x < $x0 || $site_x > $x1} continue
                set cell [list $site_x $row_y [expr {$site_x + $width}] $row_top]
                set free 1
                foreach other $near {
                    if {[boxes_overlap $cell $other]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                set cost [expr {$dy + abs($site_x - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $site_x $row_y [$row getOrient]]
                }
            }
        }
    }
    return [lrange $best 1 end]
}

# Keep a diode on each port's net, where the level above joins its wires. On an input it stands beside the nearest
# gate, and on an output beside the pin. Only a diode that the block's own low metal joins covers the wires above at
# every layer: the kit's deck counts a diode at a layer only where the metals up to that layer reach it, and an input
# 8 times over the limit in the GDS had passed every check. Behind an output, the driver often joins the pin through
# Metal5 only, so the level above saw the block's own Metal3 and Metal4 on the pin as unprotected (ratios up to 234.7,
# run 66), which its checker does not count. Run again after each repair: a hold cell put on an input net had left
# the diode beside a gate that was no longer the nearest (ratios up to 221.1, run 66).
#
# Each diode goes to the free legal site nearest its target and is locked there, so that legalization moves the
# neighbours instead. Left to legalization along the crowded east edge, diodes ended 30 to 55 um from their gate or
# pin, where the router joined them through Metal4, and three gates broke the rule at Metal3 (up to 239.1, run 67).
# A locked diode stays while its target is within antenna_keep_distance (um), so that the gates it pushed aside do
# not send it on.
set antenna_keep_distance 10.0
proc protect_ports {} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        utl::error FLW 51 "no sg13g2_antennanp in the libraries"
    }
    set core [[block] getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set next 0
    foreach inst [[block] getInsts] {
        if {[regexp {^port_antenna_([0-9]+)$} [$inst getName] -> number] && $number >= $next} {
            set next [expr {$number + 1}]
        }
    }

    # Each port's diode, if it has one, and the place where its diode belongs
    set ports {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [lrange [$bterm getFirstPinLocation] 1 2] pin_x pin_y
        set diode ""
        set target ""
        if {[$bterm getIoType] eq "INPUT"} {
            foreach sink [net_sinks $net] {
                set inst [$sink getInst]
                if {[$inst getMaster] eq $master} {
                    if {[string match port_antenna_* [$inst getName]]} {
                        set diode $inst
                    }
                    continue
                }
                # A hardened block's input has a diode of its own inside
                if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ni $::level_macros} continue
                lassign [lrange [$sink getAvgXY] 1 2] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$target eq "" || $distance < [lindex $target 0]} {
                    set target [list $distance $x $y]
                }
            }
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            foreach sink [net_sinks $net] {
                if {[[$sink getInst] getMaster] eq $master && [string match port_antenna_* [[$sink getInst] getName]]} {
                    set diode [$sink getInst]
                }
            }
            set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
            set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
            set target [list 0 $x $y]
        }
        if {$target eq ""} continue
        lappend ports [list $net $diode [lindex $target 1] [lindex $target 2]]
    }

    # Keep each diode that stands locked within antenna_keep_distance of its target, since legalization moves the
    # gate beside it a little; place the others
    set keep [dbu $::antenna_keep_distance]
    set kept [dict create]
    set placing {}
    foreach port $ports {
        lassign $port net diode x y
        if {$diode ne ""} {
            lassign [$diode getLocation] diode_x diode_y
            if {[$diode getPlacementStatus] eq "LOCKED" && abs($diode_x - $x) + abs($diode_y - $y) <= $keep} {
                set box [$diode getBBox]
                dict lappend kept [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
        }
        lappend placing $port
    }
    set obstacles [diode_obstacles]
    set added 0
    set moved 0
    set distances {}
    foreach port $placing {
        lassign $port net diode x y
        set site [diode_site $x $y $width $obstacles $kept]
        if {$site eq ""} {
            utl::error FLW 52 "no free site for the diode of net [$net getName] near [microns $x] [microns $y]"
        }
        lassign $site site_x site_y orient
        if {$diode ne ""} {
            incr moved
        } else {
            set diode [odb::dbInst_create [block] $master port_antenna_$next]
            [$diode findITerm A] connect $net
            incr next
            incr added
        }
        foreach {property value} [list antenna_target_x $x antenna_target_y $y] {
            set old [odb::dbIntProperty_find $diode $property]
            if {$old ne "NULL"} {
                $old setValue $value
            } else {
                odb::dbIntProperty_create $diode $property $value
            }
        }
        $diode setPlacementStatus PLACED
        $diode setOrient $orient
        $diode setLocation $site_x $site_y
        $diode setPlacementStatus LOCKED
        dict lappend kept $site_y [list $site_x $site_y [expr {$site_x + $width}] [expr {$site_y + $height}]]
        lappend distances [expr {abs($site_x - $x) + abs($site_y - $y)}]
    }
    set farthest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
    puts [format "Port antenna diodes: %d added, %d moved, %d kept, farthest %.2f um from its target" \
        $added $moved [expr {[llength $ports] - [llength $placing]}] [microns $farthest]]
}

# Split every clock net that drives more sinks than the fanout limit. The tree builder leaves a root with 16
# leaf buffers where a compact sink region needs no buffers between its levels.
proc split_clock_fanout {limit} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set split 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        if {![string match clkbuf* $name] && ![string match delaybuf* $name] && ![string match *lgcp* $cell]} continue
        set output [expr {[string match *lgcp* $cell] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set sinks [net_sinks $net]
        if {[llength $sinks] <= $limit} continue
        set groups [expr {int(ceil(double([llength $sinks]) / $limit))}]
        if {$groups > $limit} {
            utl::error FLW 52 "[$net getName] has [llength $sinks] sinks, too many to split under one buffer level"
        }
        set ordered [lsort -integer -index 1 [lmap sink $sinks {list $sink [lindex [$sink getAvgXY] 1]}]]
        set size [expr {int(ceil(double([llength $ordered]) / $groups))}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            if {[llength $members] == 0} continue
            set x 0
            set y 0
            foreach member $members {
                lassign [[lindex $member 0] getAvgXY] found member_x member_y
                incr x $member_x
                incr y $member_y
            }
            set buffer_name clkbuf_split_${split}_$group
            set buffer [odb::dbInst_create [block] $master $buffer_name]
            set leaf [odb::dbNet_create [block] ${buffer_name}_net]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf
            foreach member $members {
                set sink [lindex $member 0]
                $sink disconnect
                $sink connect $leaf
            }
            $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $buffer setPlacementStatus PLACED
        }
        puts "Split [$net getName]: [llength $sinks] sinks under $groups buffers"
        incr split
    }
    puts "Clock nets split for fanout: $split"
}

# Extract the routed wires with the platform's rules, with the capacitance scaled to sign-off's corners (1.12 at
# the slow one, 0.88 at the fast one), and annotate both corners. Extraction drops the router's patches from the
# database, so it runs on a copy, and each corner has a session of its own, because a second adjust_rc in one
# session scales the first corner's result again.
proc annotate_routed {base} {
    set copy ${base}_extract.odb
    write_db $copy
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set script ${base}_extract_$corner.tcl
        set log ${base}_extract_$corner.log
        file delete -force ${base}_$corner.spef
        set output [open $script w]
        puts $output "read_db $copy"
        puts $output "define_process_corner -ext_model_index 0 X"
        puts $output "extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules"
        puts $output "adjust_rc -cc_factor $scale -gndc_factor $scale"
        puts $output "write_spef ${base}_$corner.spef"
        close $output
        if {[catch {exec openroad -no_init -no_splash -exit -threads 1 $script >& $log}] || ![file exists ${base}_$corner.spef]} {
            utl::error FLW 53 "extraction of the $corner corner failed, see $log"
        }
    }
    file delete $copy
    foreach corner {slow fast} {
        read_spef -corner $corner ${base}_$corner.spef
    }
}

# Placement of every cell and the pins of every net, to find what a repair changed
proc layout_snapshot {} {
    set cells [dict create]
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    set nets [dict create]
    foreach net [[block] getNets] {
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Remove the wires of every net whose pins changed, or whose cells were added, moved or resized, since the
# snapshot, so that the router connects those nets again
proc unroute_changed {snapshot} {
    lassign $snapshot cells pins
    set nets [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [[block] getNets] {
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
            dict set nets $name $net
        }
    }
    set count 0
    dict for {name net} $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "Nets unrouted for the repair: $count of [dict size $nets] changed"
}

# Boxes of a net's wires as {layer xmin ymin xmax ymax}; a via gives its box on both of its metals
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend boxes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }
    $itr -delete
    return $boxes
}

proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Signal nets whose wires touch none of a port pin's shapes on the pin's layer. The detailed router reports no
# open: on run 69's top, its repair passes in the ECO round rerouted five north-edge outputs that the round had
# not unrouted, and joined each driver to its port diode but left the pin 3.8 um away.
proc open_port_nets {} {
    set open {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] == 0} continue
        set pins {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set joined 0
        foreach shape [wire_boxes $net] {
            foreach pin $pins {
                if {[lindex $shape 0] eq [lindex $pin 0] && [boxes_touch [lrange $shape 1 4] [lrange $pin 1 4]]} {
                    set joined 1
                    break
                }
            }
            if {$joined} break
        }
        if {!$joined} {
            lappend open $net
        }
    }
    return $open
}

# Route in detail, then repair the antennas that remain within the margin and route again, twice at most. A port
# net that the router left off its pin loses its wires and is routed again, twice at most; one still open stops
# the stage (FLW 58).
proc route_in_detail {report_dir build_dir} {
    detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1
    for {set round 1} {$round <= 2} {incr round} {
        set diodes [count_masters sg13g2_antennanp]
        with_antenna_margin {
            repair_antennas sg13g2_antennanp -iterations 1
        }
        set added [expr {[count_masters sg13g2_antennanp] - $diodes}]
        puts "Antenna repair after detailed route, round $round: $added diodes"
        if {$added == 0} break
        connect_supplies
        detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1
    }
    for {set round 1} {1} {incr round} {
        set open [open_port_nets]
        puts "Port nets off their pins after detailed route, round $round: [llength $open]"
        if {[llength $open] == 0} break
        set names [lmap net $open {$net getName}]
        if {$round > 2} {
            utl::error FLW 58 "port nets left off their pins after two reroutes: [join $names { }]"
        }
        puts "Routed again: [join $names { }]"
        foreach net $open {
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/route_maze.log -verbose 1
    }
}

# Delay a clock at its port until its registers' mean latency at the slow corner meets that of a reference
# clock, for two clocks whose rising edges are aligned at the pins
proc align_clock_latency {clock reference} {
    set delay 0.0
    for {set count 0} {$count < 64} {incr count} {
        set late [lindex [::clock_arrival::measure $reference] 2]
        set early [lindex [::clock_arrival::measure $clock] 2]
        if {![dict exists $late slow] || ![dict exists $early slow]} {
            utl::error FLW 54 "no slow-corner latency for $clock or $reference"
        }
        set gap [expr {1e9 * ([dict get $late slow] - [dict get $early slow])}]
        if {$count == 0} {
            puts [format "Clock %s is %.3f ns ahead of %s at the slow corner" $clock $gap $reference]
        }
        if {$gap < 0.08} break
        set port [[block] findBTerm $clock]
        lassign [$port getFirstPinLocation] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$port getNet] getName]] \
            -location [list [microns $x] [microns $y]] -buffer_name clkbuf_align_${clock}_$count \
            -net_name clkbuf_align_${clock}_${count}_net
        estimate_parasitics -placement
    }
    puts [format "Clock %s delayed by %d buffers, now %.3f ns ahead of %s" $clock $count $gap $reference]
    if {$gap >= 0.08} {
        utl::error FLW 127 [format "clock %s still %.3f ns ahead of %s after %d buffers" $clock $gap $reference $count]
    }
}

# Delay the early clock pins of each hardened block until they arrive within the tolerance of the latest pin of the
# same name, at the slow corner. The tree builder gives a level's blocks one leaf region when they are fewer than
# the cluster size, so the partitions stacked along one edge shared two leaf nets: the outer pins came 0.5 ns after
# the inner ones at slow (run 66), and flat timing against all registers missed hold at the outer partition's link
# inputs.
proc balance_block_clock_pins {tolerance} {
    set groups [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK" || [$master getName] in $::level_macros} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
            dict lappend groups [[$iterm getMTerm] getName] [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    dict for {name pins} $groups {
        if {[llength $pins] < 2} continue
        set count 0
        for {set round 0} {$round < 24} {incr round} {
            set arrivals [dict create]
            foreach pin $pins {
                dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
            }
            set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
            if {$round == 0} {
                puts [format "Block clock pins %s: from %.3f to %.3f ns at the slow corner" $name \
                    [tcl::mathfunc::min {*}[dict values $arrivals]] $latest]
            }
            set early [lmap pin $pins {expr {$latest - [dict get $arrivals $pin] > $tolerance ? $pin : [continue]}}]
            if {[llength $early] == 0} break
            foreach pin $early {
                set iterm [[block] findITerm $pin]
                lassign [$iterm getAvgXY] found x y
                set label [string map {/ _ [ _ ] _} $pin]
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
                    -location [list [microns $x] [microns $y]] -buffer_name clkbuf_balance_${label}_$round \
                    -net_name clkbuf_balance_${label}_${round}_net
                incr count
            }
            estimate_parasitics -placement
        }
        set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
        puts [format "Block clock pins %s: %d buffers, now within %.3f ns" $name $count $spread]
    }
}

# Mean latency of the hardened partition's registers behind each of its clock pins at a corner, in seconds, from the
# file that its views stage writes: a dict from clock to latency
proc block_register_latency {corner} {
    set name $::partition_views/${::partition_master}_$corner.latency
    if {![file exists $name]} {
        utl::error FLW 122 "no register latency file $name"
    }
    set file [open $name]
    set latencies [dict create]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {![regexp {^(\S+) ([0-9.]+) ([0-9]+)$} $line -> clock latency count]} {
            utl::error FLW 123 "unparsed line in $name: $line"
        }
        dict set latencies $clock [expr {1e-9 * $latency}]
    }
    close $file
    return $latencies
}

# The loads of a clock net, each as {iterm kind}: kind is block for a hardened partition's clock pin, register for
# a register, a memory or a clock gate, or the kinds found below a buffer or an inverter, which the tree walk follows
proc clock_loads {net} {
    set loads {}
    foreach iterm [net_sinks $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
            lappend loads [list $iterm [expr {[$master getName] in $::level_macros ? "register" : "block"}]]
            continue
        }
        set out ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set out [$other getNet]
            }
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $out eq "" || [llength [$inst getITerms]] > 4} {
            lappend loads [list $iterm register]
            continue
        }
        set kinds {}
        foreach load [clock_loads $out] {
            foreach kind [lindex $load 1] {
                if {$kind ni $kinds} {
                    lappend kinds $kind
                }
            }
        }
        lappend loads [list $iterm $kinds]
    }
    return $loads
}

# Where the paths to one kind of sink leave those to the other: each net below the clock port with loads of both
# sides, and the loads on it whose cones hold only the given kind. A buffer there delays exactly that kind.
proc clock_branch_loads {net kind} {
    set found {}
    set loads [clock_loads $net]
    set only {}
    set other 0
    foreach load $loads {
        lassign $load iterm kinds
        if {$kinds eq [list $kind]} {
            lappend only $iterm
        } elseif {[llength $kinds] > 0} {
            set other 1
        }
    }
    if {$other && [llength $only] > 0} {
        lappend found [list $net $only]
    }
    foreach load $loads {
        lassign $load iterm kinds
        if {[llength $kinds] < 2} continue
        set inst [$iterm getInst]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[clock_branch_loads [$out getNet] $kind]
            }
        }
    }
    return $found
}

# Put this level's registers at the mean latency of the hardened partitions' registers, at the slow corner. The
# tree builder balances the registers to the partitions' clock pins with part of the partitions' insertion delay
# (run 80: the top's clk_core registers 0.9 ns before the partitions', whose latency their views give only as a
# range), and the port budgets count from the mean arrival at all the block's registers. A buffer goes at each point
# where the early side's paths leave the other side's, until the means lie within the tolerance (ns).
proc align_block_registers {tolerance} {
    if {![info exists ::partition_master]} return
    set inner [block_register_latency slow]
    foreach clock [dict keys $inner] {
        set port [[block] findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
        set pins {}
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "BLOCK" || [$master getName] in $::level_macros} continue
            set iterm [$inst findITerm $clock]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins [$inst getName]/$clock
            }
        }
        if {[llength $pins] == 0} continue
        set count 0
        set last_gap ""
        for {set round 0} {$round < 40} {incr round} {
            lassign [::clock_arrival::measure $clock] name registers means
            if {![dict exists $means slow]} {
                utl::error FLW 124 "no slow-corner latency for the registers of $clock"
            }
            set own [dict get $means slow]
            set total 0.0
            foreach pin $pins {
                set vertex [lindex [[get_pins $pin] vertices] 0]
                set arrivals [::clock_arrival::at_vertex $vertex rise 1]
                if {![dict exists $arrivals $clock slow]} {
                    utl::error FLW 125 "no slow-corner arrival of $clock at $pin"
                }
                set total [expr {$total + [dict get $arrivals $clock slow] + [dict get $inner $clock]}]
            }
            set blocks [expr {$total / [llength $pins]}]
            set gap [expr {1e9 * ($blocks - $own)}]
            if {$round == 0} {
                puts [format "Clock %s: %d registers at %.3f ns, the partitions' registers at %.3f ns at the slow corner" \
                    $clock [dict size $registers] [expr {1e9 * $own}] [expr {1e9 * $blocks}]]
            }
            if {abs($gap) < $tolerance} break
            if {$last_gap ne "" && $gap * $last_gap < 0} break
            set last_gap $gap
            set kind [expr {$gap > 0 ? "register" : "block"}]
            set branches [clock_branch_loads [$port getNet] $kind]
            if {[llength $branches] == 0} {
                utl::error FLW 126 "no branch of $clock that holds only the early side's sinks"
            }
            set index 0
            foreach branch $branches {
                lassign $branch net loads
                set driver [net_driver $net]
                if {$driver ne ""} {
                    lassign [$driver getAvgXY] found x y
                } else {
                    lassign [$port getFirstPinLocation] found x y
                }
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap iterm $loads {
                    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]] \
                    -location [list [microns $x] [microns $y]] -buffer_name clkbuf_align_${kind}_${clock}_${round}_$index \
                    -net_name clkbuf_align_${kind}_${clock}_${round}_${index}_net
                incr index
                incr count
            }
            estimate_parasitics -placement
        }
        puts [format "Clock %s: %d buffers, registers now %.3f ns from the partitions' registers" $clock $count $gap]
    }
}

# Nets of the built clock trees: every net on a tree buffer or a clock gate output
proc clock_tree_nets {} {
    set nets [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        if {[string match clkbuf* $name] || [string match delaybuf* $name]} {
            foreach pin {A X} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            }
        } elseif {[string match *lgcp* $cell]} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Run body with the clock trees out of the repairs' reach. repair_design otherwise buffers a long tree net with
# logic buffers, which the clock list does not hold.
proc clock_trees_fixed {body} {
    set nets [clock_tree_nets]
    foreach net $nets {
        $net setDoNotTouch 1
    }
    set status [catch {uplevel 1 $body} result]
    foreach net $nets {
        $net setDoNotTouch 0
    }
    if {$status != 0} {
        return -code error $result
    }
    return $result
}

# Move each clock sink whose estimated slew is over the limit onto the nearest leaf of the same tree that has room
# under the fanout limit, within the given distance, else give it a clock buffer of its own beside it. The tree
# builder leaves a few registers, the synchronizers' first stages among them, on upper-level nets or at the far end
# of a leaf, hundreds of microns from their driver, where the clock slew breaks sign-off's limit.
proc fix_clock_sink_slew {limit distance} {
    set distance_dbu [dbu $distance]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    # Leaf nets of the trees: driven by a tree buffer, with no tree buffer or gate among their sinks
    set leaves {}
    set tree_nets [clock_tree_nets]
    foreach net $tree_nets {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} continue
        set leaf 1
        foreach sink [net_sinks $net] {
            set cell [[$sink getInst] getMaster]
            if {[is_buffer_master $cell] || [string match *lgcp* [$cell getName]]} {
                set leaf 0
                break
            }
        }
        if {$leaf} {
            lappend leaves [list $net [tree_root $net] {*}[lrange [$driver getAvgXY] 1 2]]
        }
    }
    # Sinks over the limit, found before any is moved
    set slow {}
    set worst 0.0
    foreach net $tree_nets {
        foreach sink [net_sinks $net] {
            set inst [$sink getInst]
            set cell [$inst getMaster]
            if {[$cell isBlock] || [is_buffer_master $cell] || [string match *lgcp* [$cell getName]]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$sink getMTerm] getName]"]
            if {[llength $pin] != 1} {
                utl::error FLW 56 "no timing pin for [$inst getName]/[[$sink getMTerm] getName]"
            }
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                lappend slow [list $sink $net]
            }
        }
    }
    set moved 0
    set buffered 0
    foreach entry $slow {
        lassign $entry sink net
        lassign [$sink getAvgXY] found sx sy
        set root [tree_root $net]
        set best ""
        set best_distance $distance_dbu
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_root lx ly
            if {$leaf_root ne $root || $leaf_net eq $net} continue
            if {[llength [net_sinks $leaf_net]] >= $::cts_cluster_size} continue
            set d [expr {abs($sx - $lx) + abs($sy - $ly)}]
            if {$d < $best_distance} {
                set best $leaf_net
                set best_distance $d
            }
        }
        $sink disconnect
        if {$best ne ""} {
            $sink connect $best
            incr moved
        } else {
            set name clkbuf_slew_$buffered
            set buffer [odb::dbInst_create [block] $master $name]
            set stub [odb::dbNet_create [block] ${name}_net]
            $stub setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $stub
            $sink connect $stub
            $buffer setLocation $sx [expr {$sy + [dbu 4]}]
            $buffer setPlacementStatus PLACED
            incr buffered
        }
    }
    puts [format "Clock sinks over %.3f ns of estimated slew (worst %.3f ns): %d moved to a leaf within %.0f um, %d given a buffer" \
        $limit $worst $moved $distance $buffered]
}

# Clock leaf nets that clock a register whose pin slew, as now timed, is over the limit, with their worst slew:
# {net slew pin} each
proc slow_clock_leaves {limit} {
    set leaves {}
    foreach net [clock_tree_nets] {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} continue
        set worst 0.0
        set worst_pin ""
        foreach sink [net_sinks $net] {
            set inst [$sink getInst]
            set cell [$inst getMaster]
            if {[$cell isBlock] || [is_buffer_master $cell] || [string match *lgcp* [$cell getName]]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$sink getMTerm] getName]"]
            if {[llength $pin] != 1} {
                utl::error FLW 57 "no timing pin for [$inst getName]/[[$sink getMTerm] getName]"
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {$worst > $limit} {
            lappend leaves [list $net $worst $worst_pin]
        }
    }
    return $leaves
}

# Split a clock leaf net in two: a copy of its driver, on the same input net and beside it, takes the half of the
# sinks that lie farthest from the driver. Both halves keep the tree's depth, so the latency changes only by the
# lighter load. Returns 0 where the net above has no room under the fanout limit.
proc split_clock_leaf {net name} {
    set driver [net_driver $net]
    set source [$driver getInst]
    set input [[$source findITerm A] getNet]
    if {[llength [net_sinks $input]] >= $::cts_cluster_size} {
        puts "Clock leaf [$net getName] not split: [$input getName] has no room under the fanout limit"
        return 0
    }
    lassign [$driver getAvgXY] found dx dy
    set sinks {}
    foreach sink [net_sinks $net] {
        lassign [$sink getAvgXY] found x y
        lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $sink]
    }
    set sinks [lsort -integer -decreasing -index 0 $sinks]
    set far [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
    set copy [odb::dbInst_create [block] [$source getMaster] $name]
    set stub [odb::dbNet_create [block] ${name}_net]
    $stub setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $stub
    foreach entry $far {
        set sink [lindex $entry 1]
        $sink disconnect
        $sink connect $stub
    }
    lassign [$source getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "Clock leaf %s split: %d of its %d sinks moved to %s" [$net getName] [llength $far] [llength $sinks] $name]
    return 1
}

# Hold delay at the branch. repair_timing -hold puts its delay cells at the first driver of a short path whose
# loads have setup slack to spare by the estimate of the moment, which is often the trunk of a register that long,
# setup-critical paths share with the short one. On the top, two 0.67 ns delay cells so placed on a settings
# register's output after the clock tree cost its paths into the frame builder 1.34 ns of setup, which the
# extracted wires did not have (run 52). Here each endpoint that misses hold gets its delay cell at the load pin
# on its shortest path with the most setup slack, where no path of less than the floor passes, so that the delay
# serves the short branch alone. Endpoints with no such pin are left to repair_timing -hold.
proc hold_branch_pin {pins floor} {
    set best ""
    set best_slack $floor
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$slack >= $best_slack} {
            set best $name
            set best_slack $slack
        }
    }
    return [list $best $best_slack]
}

# The data pins of a path after its startpoint, by name
proc path_data_pins {path} {
    set pins {}
    set start [get_full_name [get_property $path startpoint]]
    set started 0
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {$started} {
            lappend pins $name
        } elseif {$name eq $start} {
            set started 1
        }
    }
    return $pins
}

proc mend_hold_at_branches {tag margin floor passes} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        # Read every path's pins before any slack query, because a query frees the paths that a search returned
        set ends [dict create]
        foreach scene {fast slow} {
            foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 2000 \
                    -endpoint_path_count 1] {
                set end [get_full_name [get_property $path endpoint]]
                if {![dict exists $ends $end]} {
                    dict set ends $end [path_data_pins $path]
                }
            }
        }
        set chosen {}
        set left 0
        dict for {end pins} $ends {
            lassign [hold_branch_pin $pins $floor] pin slack
            if {$pin eq ""} {
                incr left
            } elseif {$pin ni $chosen} {
                lappend chosen $pin
            }
        }
        if {[llength $chosen] == 0} break
        set index 0
        foreach name $chosen {
            hold_cells_only {
                insert_buffer -buffer_cell $::branch_hold_cell -load_pins [get_pins $name] \
                    -buffer_name ${tag}_branch_hold_${pass}_$index -net_name ${tag}_branch_hold_${pass}_${index}_net
            }
            incr index
        }
        incr total $index
        puts "Hold at the branch, pass $pass: [dict size $ends] endpoints under the margin, $index delay cells, $left without a branch pin"
    }
    puts "Hold at the branch: $total delay cells in all"
    return $total
}
set branch_hold_cell sg13g2_dlygate4sd3_1

# Take the delay cells off the paths that miss setup, so that hold is mended again off those paths
proc remove_hold_cells_on_setup_paths {margin} {
    set hold_masters [role_cells hold]
    set names {}
    set pin_names {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 1000 \
            -endpoint_path_count 1] {
        lappend pin_names {*}[path_data_pins $path]
    }
    foreach pin_name [lsort -unique $pin_names] {
        if {![regsub {/[^/]+$} $pin_name {} name]} continue
        set inst [get_cells -quiet $name]
        if {[llength $inst] != 1} continue
        if {[get_property $inst ref_name] in $hold_masters && $name ni $names} {
            lappend names $name
        }
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "Delay cells taken off paths under $margin ns of setup: [llength $names]"
    return [llength $names]
}

# Take chains of three or more rebuffer cells off the paths within the margin of setup
# repair_timing can string buffer after buffer on a side path and then fail on that path. Removing the chains and
# repairing again gives the repair a fresh start there.
proc remove_rebuffer_chains {margin} {
    set names {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 1000 \
            -endpoint_path_count 1] {
        set run {}
        foreach pin_name [concat [path_data_pins $path] {{}}] {
            set name ""
            if {[regsub {/[^/]+$} $pin_name {} cell] && [string match rebuffer* $cell]} {
                set name $cell
            }
            if {$name ne ""} {
                if {[lindex $run end] ne $name} {
                    lappend run $name
                }
            } else {
                if {[llength $run] >= 3} {
                    lappend names {*}$run
                }
                set run {}
            }
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "Rebuffer cells in chains of three or more taken off paths under $margin ns of setup: [llength $names]"
    return [llength $names]
}
