# Per-layer RC fit to the routed block

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

read_libraries {slow}
set routed_db $build_dir/final.odb
if {![file exists $routed_db]} {
    utl::error FLW 80 "no routed database $routed_db"
}
read_db $routed_db
set rules $platform_dir/IHP_rcx_patterns.rules
# FIT_RC_FILE writes the fit elsewhere, to study it without changing the stages' settings
set rc_file [expr {[info exists ::env(FIT_RC_FILE)] ? [file normalize $::env(FIT_RC_FILE)] : "$flow_dir/setup/rc_$design.tcl"}]

# Solve a small dense system by Gaussian elimination
proc solve_linear {matrix vector} {
    set size [llength $vector]
    for {set row 0} {$row < $size} {incr row} {
        lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]]
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12} {
            utl::error FLW 81 "singular normal equations in column $column"
        }
        set swap [lindex $matrix $pivot]
        lset matrix $pivot [lindex $matrix $column]
        lset matrix $column $swap
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} continue
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            if {$factor == 0.0} continue
            set updated {}
            foreach value [lindex $matrix $row] pivot_value [lindex $matrix $column] {
                lappend updated [expr {$value - $factor * $pivot_value}]
            }
            lset matrix $row $updated
        }
    }
    set solution {}
    for {set row 0} {$row < $size} {incr row} {
        lappend solution [expr {[lindex $matrix $row end] / [lindex $matrix $row $row]}]
    }
    return $solution
}

# Solve non-negative least squares on the normal equations, by Lawson and Hanson's active set
proc fit_nonnegative {normal right} {
    set size [llength $right]
    set solution [lrepeat $size 0.0]
    set free {}
    for {set iteration 0} {$iteration < 10 * $size} {incr iteration} {
        set best -1
        set best_gradient 1e-12
        for {set index 0} {$index < $size} {incr index} {
            if {$index in $free} continue
            set gradient [lindex $right $index]
            for {set other 0} {$other < $size} {incr other} {
                set gradient [expr {$gradient - [lindex $normal $index $other] * [lindex $solution $other]}]
            }
            if {$gradient > $best_gradient} {
                set best $index
                set best_gradient $gradient
            }
        }
        if {$best < 0} break
        lappend free $best
        while {1} {
            set sub_matrix [lmap row $free {lmap column $free {lindex $normal $row $column}}]
            set sub_solution [solve_linear $sub_matrix [lmap row $free {lindex $right $row}]]
            set trial [lrepeat $size 0.0]
            foreach index $free value $sub_solution {
                lset trial $index $value
            }
            set step 1.0
            foreach index $free value $sub_solution {
                if {$value <= 0.0} {
                    set current [lindex $solution $index]
                    set step [expr {min($step, $current / ($current - $value))}]
                }
            }
            if {$step >= 1.0} {
                set solution $trial
                break
            }
            for {set index 0} {$index < $size} {incr index} {
                lset solution $index [expr {[lindex $solution $index] + $step * ([lindex $trial $index] - [lindex $solution $index])}]
            }
            set kept {}
            foreach index $free {
                if {[lindex $solution $index] > 1e-12} {
                    lappend kept $index
                }
            }
            set free $kept
        }
    }
    return $solution
}

# Name the routing and via layers from Metal1 to TopMetal1
set tech [ord::get_db_tech]
set wire_layers {}
set via_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend wire_layers [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getName] ne "Cont" && [llength $wire_layers] > 0} {
        lappend via_layers [$layer getName]
    }
    if {[$layer getName] eq "TopMetal1"} break
}

# Collect each routed net's lengths by layer and vias by cut layer, before extraction drops the router's patches
set fit_min_length 100.0
set routed {}
foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    set type [string tolower [$net getSigType]]
    if {$type ni {signal clock}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set layer_lengths [drt::route_layer_lengths $wire]
    set lengths [lmap name $wire_layers {microns [lindex $layer_lengths [[$tech findLayer $name] getNumber]]}]
    set vias [lmap name $via_layers {lindex $layer_lengths [[$tech findLayer $name] getNumber]}]
    if {[tcl::mathop::+ {*}$lengths] >= $fit_min_length} {
        lappend routed [list $sta_net $type $lengths $vias]
    }
}

# Extract the routed wires as sign-off does, at nominal capacitance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $build_dir/objects/fit_rc.spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef
set scene [sta::cmd_scene]

# Take each net's extracted wire capacitance and resistance
set samples(signal) {}
set samples(clock) {}
foreach entry $routed {
    lassign $entry sta_net type lengths vias
    set capacitance [expr {1e15 * [$sta_net wire_capacitance $scene max]}]
    set resistance [rsz::sum_parasitic_network_resist $sta_net]
    if {$capacitance <= 0.0 || $resistance <= 0.0} {
        utl::error FLW 82 "net [get_full_name $sta_net] has no extracted parasitics"
    }
    lappend samples($type) [list $lengths $vias $capacitance $resistance $sta_net]
}
puts "Nets of $fit_min_length um and more: [llength $samples(signal)] signal, [llength $samples(clock)] clock"
if {[llength $samples(signal)] < 100 || [llength $samples(clock)] < 10} {
    utl::error FLW 83 "too few routed nets to fit"
}

# Fit the layers that carry signal wires and keep the platform's values for the others
set total_lengths [lrepeat [llength $wire_layers] 0.0]
set total_vias [lrepeat [llength $via_layers] 0]
foreach sample $samples(signal) {
    lassign $sample lengths vias
    set total_lengths [lmap sum $total_lengths length $lengths {expr {$sum + $length}}]
    set total_vias [lmap sum $total_vias count $vias {expr {$sum + $count}}]
}
set fitted_layers {}
set kept_layers {}
foreach name $wire_layers length $total_lengths {
    puts [format "%-10s %10.0f um" $name $length]
    if {$length > 0.0} {
        lappend fitted_layers $name
    } else {
        lappend kept_layers $name
    }
}
set fitted_vias {}
set kept_vias {}
foreach name $via_layers count $total_vias {
    puts [format "%-10s %10d vias" $name $count]
    if {$count > 0} {
        lappend fitted_vias $name
    } else {
        lappend kept_vias $name
    }
}

# Accumulate the normal equations: capacitance on wire lengths, resistance on wire lengths and vias
set cap_size [llength $fitted_layers]
set res_size [expr {$cap_size + [llength $fitted_vias]}]
set cap_normal [lrepeat $cap_size [lrepeat $cap_size 0.0]]
set cap_right [lrepeat $cap_size 0.0]
set res_normal [lrepeat $res_size [lrepeat $res_size 0.0]]
set res_right [lrepeat $res_size 0.0]
set rows {}
foreach sample $samples(signal) {
    lassign $sample lengths vias capacitance resistance
    set row {}
    foreach name $wire_layers length $lengths {
        if {$name in $fitted_layers} {
            lappend row $length
        }
    }
    foreach name $via_layers count $vias {
        if {$name in $fitted_vias} {
            lappend row $count
        }
    }
    lappend rows [list $row $capacitance $resistance]
    for {set i 0} {$i < $res_size} {incr i} {
        set value_i [lindex $row $i]
        if {$value_i == 0} continue
        if {$i < $cap_size} {
            lset cap_right $i [expr {[lindex $cap_right $i] + $value_i * $capacitance}]
        }
        lset res_right $i [expr {[lindex $res_right $i] + $value_i * $resistance}]
        for {set j 0} {$j < $res_size} {incr j} {
            set product [expr {$value_i * [lindex $row $j]}]
            if {$product == 0} continue
            if {$i < $cap_size && $j < $cap_size} {
                lset cap_normal $i $j [expr {[lindex $cap_normal $i $j] + $product}]
            }
            lset res_normal $i $j [expr {[lindex $res_normal $i $j] + $product}]
        }
    }
}
set cap_fit [fit_nonnegative $cap_normal $cap_right]
set res_fit [fit_nonnegative $res_normal $res_right]

# Measure the fit on the nets it was made from
set cap_within 0
set res_within 0
set cap_square 0.0
set res_square 0.0
foreach entry $rows {
    lassign $entry row capacitance resistance
    set cap_estimate 0.0
    set res_estimate 0.0
    foreach value $row coefficient $res_fit {
        set res_estimate [expr {$res_estimate + $value * $coefficient}]
    }
    foreach value [lrange $row 0 [expr {$cap_size - 1}]] coefficient $cap_fit {
        set cap_estimate [expr {$cap_estimate + $value * $coefficient}]
    }
    set cap_error [expr {($cap_estimate - $capacitance) / $capacitance}]
    set res_error [expr {($res_estimate - $resistance) / $resistance}]
    set cap_square [expr {$cap_square + $cap_error ** 2}]
    set res_square [expr {$res_square + $res_error ** 2}]
    if {abs($cap_error) <= 0.1} {
        incr cap_within
    }
    if {abs($res_error) <= 0.1} {
        incr res_within
    }
}
set count [llength $rows]
set cap_summary [format "capacitance within 10%% on %.1f%% of the nets, rms error %.1f%%" \
    [expr {100.0 * $cap_within / $count}] [expr {100.0 * sqrt($cap_square / $count)}]]
set res_summary [format "resistance within 10%% on %.1f%% of the nets, rms error %.1f%%" \
    [expr {100.0 * $res_within / $count}] [expr {100.0 * sqrt($res_square / $count)}]]
puts "Fit: $cap_summary"
puts "Fit: $res_summary"

proc ui_res {ohms} {
    return [format %.5e [sta::resistance_sta_ui $ohms]]
}
proc ui_cap {femtofarads} {
    return [format %.5e [sta::capacitance_sta_ui [expr {1e-15 * $femtofarads}]]]
}

# Measure each net's Steiner length as placement estimates see it, on a wire of 1 fF and 1 ohm per um
foreach type {signal clock} {
    set_wire_rc -$type -resistance [ui_res 1.0] -capacitance [ui_cap 1.0]
}
estimate_parasitics -placement

# Fit the placement defaults through the origin on Steiner length, which leaves out detours, with the vias
# lumped into the wire resistance
foreach type {signal clock} {
    set length_square 0.0
    set length_cap 0.0
    set length_res 0.0
    set routed_length 0.0
    set steiner_length 0.0
    foreach sample $samples($type) {
        lassign $sample lengths vias capacitance resistance sta_net
        set length [expr {1e15 * [$sta_net wire_capacitance $scene max]}]
        set length_square [expr {$length_square + $length ** 2}]
        set length_cap [expr {$length_cap + $length * $capacitance}]
        set length_res [expr {$length_res + $length * $resistance}]
        set routed_length [expr {$routed_length + [tcl::mathop::+ {*}$lengths]}]
        set steiner_length [expr {$steiner_length + $length}]
    }
    set wire_cap($type) [expr {$length_cap / $length_square}]
    set wire_res($type) [expr {$length_res / $length_square}]
    set detour($type) [expr {$routed_length / $steiner_length}]
    puts [format "Wire RC %s: %.4f fF/um, %.4f ohm/um of Steiner length from %d nets, routed %.3f times as long" \
        $type $wire_cap($type) $wire_res($type) [llength $samples($type)] $detour($type)]
}

# Take the platform's values for what this block cannot fit
source $platform_dir/setRC.tcl
set platform_scene [sta::cmd_scene]
foreach name [concat $wire_layers $via_layers] {
    set layer [$tech findLayer $name]
    set platform_res($name) [est::layer_resistance $layer $platform_scene]
    set platform_cap($name) [est::layer_capacitance $layer $platform_scene]
}
foreach name $fitted_layers res [lrange $res_fit 0 [expr {$cap_size - 1}]] cap $cap_fit {
    set layer_res($name) $res
    set layer_cap($name) $cap
}
foreach name $kept_layers {
    set layer_res($name) [expr {1e-6 * $platform_res($name)}]
    set layer_cap($name) [expr {1e9 * $platform_cap($name)}]
}
foreach name $fitted_vias res [lrange $res_fit $cap_size end] {
    set via_res($name) $res
}
foreach name $kept_vias {
    set via_res($name) $platform_res($name)
}

# Write the commands in the libraries' units. Sign-off extracts the slow corner at 12% more capacitance than
# nominal and the fast corner at 12% less, so each corner that the session has gets its capacitance scaled alike.
set corner_scales {slow 1.12 fast 0.88}
proc layer_commands {scale prefix} {
    global wire_layers via_layers layer_res layer_cap wire_cap wire_res
    set lines {}
    foreach name $wire_layers {
        lappend lines "${prefix}set_layer_rc -layer $name -resistance [ui_res $layer_res($name)]\
            -capacitance [ui_cap [expr {$scale * $layer_cap($name)}]]"
    }
    foreach type {signal clock} {
        lappend lines "${prefix}set_wire_rc -$type -resistance [ui_res $wire_res($type)]\
            -capacitance [ui_cap [expr {$scale * $wire_cap($type)}]]"
    }
    return $lines
}

set output [open $rc_file w]
puts $output "# Per-layer RC of $design, fitted to its extraction"
puts $output "#"
puts $output "# Generated by flow/scripts/fit_rc.tcl from the routed database $design/final.odb, written\
    [clock format [file mtime $routed_db] -format {%Y-%m-%d %H:%M} -gmt 1] UTC,"
puts $output "# extracted with the platform's [file tail $rules]. Run the script again rather than edit this file."
puts $output "# Fit: $count signal nets of $fit_min_length um and more, [llength $samples(clock)] clock nets."
puts $output "# Fit: $cap_summary."
puts $output "# Fit: $res_summary."
puts $output [format "# Fit: placement defaults per um of Steiner length; routed nets %.3f (signal) and %.3f (clock) times as long." \
    $detour(signal) $detour(clock)]
if {[llength $kept_layers] > 0 || [llength $kept_vias] > 0} {
    puts $output "# Kept from the platform, with no routed length or via here: [join [concat $kept_layers $kept_vias] {, }]."
}
puts $output "# Units: [sta::unit_scale_abbrev_suffix resistance] and [sta::unit_scale_abbrev_suffix capacitance] per um of wire, [sta::unit_scale_abbrev_suffix resistance] per via."
puts $output ""
puts $output "# Nominal wires and placement defaults"
puts $output [join [layer_commands 1.0 ""] \n]
puts $output ""
puts $output "# Vias"
foreach name $via_layers {
    puts $output "set_layer_rc -via $name -resistance [ui_res $via_res($name)]"
}
dict for {corner scale} $corner_scales {
    puts $output ""
    puts $output "# Wires at the $corner corner, with capacitance scaled by $scale"
    puts $output "if {\[sta::find_scene $corner\] ne \"NULL\"} {"
    puts $output [join [lmap line [layer_commands $scale "    "] {regsub {_rc } $line "_rc -corner $corner "}] \n]
    puts $output "}"
}
close $output
puts "Wrote $rc_file"

# Show the fitted values beside the platform's
puts [format "%-10s %12s %12s %12s %12s" layer "fit ohm/um" "platform" "fit fF/um" "platform"]
foreach name $wire_layers {
    puts [format "%-10s %12.4f %12.4f %12.4f %12.4f" $name $layer_res($name) [expr {1e-6 * $platform_res($name)}] \
        $layer_cap($name) [expr {1e9 * $platform_cap($name)}]]
}
foreach name $via_layers {
    puts [format "%-10s %12.4f %12.4f" $name $via_res($name) $platform_res($name)]
}
