# Floorplan and scan check

source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    puts "Settings from $::env(CHECK_SETTINGS)"
    source $::env(CHECK_SETTINGS)
}

# Targets of the specification
set spec_utilization 0.52
set spec_utilization_tolerance 0.005
set spec_channel_max 25.0
set spec_west_channel {25.0 35.0}
set spec_bus_gap_min 80.0
set spec_aspect 1.4
set spec_keepout_fraction [expr {1.0 / 3.0}]
set spec_top_layer TopMetal1
set spec_chain_max 600

set failures 0
proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

read_db $::env(CHECK_DB)
puts "Checking $::env(CHECK_DB)"
set tech [[ord::get_db] getTech]
set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

proc layer_number {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        utl::error FLW 70 "no layer $name"
    }
    return [$layer getRoutingLevel]
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    set slack 0.001
    return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

# Side of the die that a port's pin lies on
proc pin_side {bterm} {
    global die_width die_height
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {$x0 <= 0.001} {
                lappend sides west
            } elseif {$x1 >= $die_width - 0.001} {
                lappend sides east
            } elseif {$y0 <= 0.001} {
                lappend sides south
            } elseif {$y1 >= $die_height - 0.001} {
                lappend sides north
            } else {
                lappend sides inside
            }
        }
    }
    return [lsort -unique $sides]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {[microns [$box xMin]] / 2 + [microns [$box xMax]] / 2}] \
        [expr {[microns [$box yMin]] / 2 + [microns [$box yMax]] / 2}]]
}

# Hold every signal port matching the patterns to one side, and optionally to a span along it
proc check_side {patterns side {low ""} {high ""}} {
    set count 0
    set wrong {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set match 1
            }
        }
        if {!$match} continue
        incr count
        set sides [pin_side $bterm]
        lassign [pin_center $bterm] x y
        set along [expr {$side in {west east} ? $y : $x}]
        if {$sides ne [list $side] || ($low ne "" && ($along < $low || $along > $high))} {
            lappend wrong "[$bterm getName] ([join $sides /] at [format %.1f $along])"
        }
    }
    set span [expr {$low eq "" ? "" : [format " from %.1f to %.1f um" $low $high]}]
    set label [string map {\\ ""} [expr {[llength $patterns] > 2 ? "[lindex $patterns 0] and [expr {[llength $patterns] - 1}] more" : [join $patterns { }]}]]
    if {$count == 0} {
        result 0 "pin sides" "no port matches $label"
    } else {
        result [expr {[llength $wrong] == 0}] "pin sides" \
            "$count ports $label on the $side edge$span[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
    }
}

# Centre of the signal pins of a block instance
proc pin_centroid {inst} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sx [expr {$sx + [microns [$box xMin]] / 2 + [microns [$box xMax]] / 2}]
        set sy [expr {$sy + [microns [$box yMin]] / 2 + [microns [$box yMax]] / 2}]
        incr count
    }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Add up the rows left after the cuts under blocks, halos and the keep-out
proc placeable_area {target} {
    set area 0.0
    foreach row [$target getRows] {
        set box [$row getBBox]
        set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $area
}

proc std_cell_area {target} {
    set area 0.0
    foreach inst [$target getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Check the routing layers
puts "== Routing layers"
set top_level [layer_number $spec_top_layer]
result [expr {[layer_number $max_routing_layer] <= $top_level}] "routing layers" \
    "signal routing up to $max_routing_layer, limit $spec_top_layer"
set above {}
foreach layer $strap_layers {
    if {[layer_number $layer] > $top_level} {
        lappend above $layer
    }
}
result [expr {[llength $above] == 0}] "routing layers" "supply straps on [join $strap_layers {, }]"
set above {}
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
result [expr {[llength $above] == 0}] "routing layers" \
    "[llength $above] supply shapes or pins above $spec_top_layer[expr {[llength $above] ? ": [lrange [lsort -unique $above] 0 4]" : ""}]"

# Check utilization at the start, on the database before placement, and report it placed
puts "== Utilization"
set start_db [file join $build_dir pdn.odb]
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set start_cells [std_cell_area $start_block]
set placeable [placeable_area $start_block]
set start_utilization [expr {$start_cells / $placeable}]
if {$design eq "oot_subsector"} {
    result [expr {abs($target_utilization - $spec_utilization) < 1e-6}] "utilization" \
        [format "flow target %.1f%%, specification %.1f%%" [expr {100 * $target_utilization}] [expr {100 * $spec_utilization}]]
    result [expr {abs($start_utilization - $spec_utilization) <= $spec_utilization_tolerance}] "utilization" \
        [format "starting %.1f%% of the core less macros and halos (%.0f um2 of cells in %.0f um2 of rows)" \
            [expr {100 * $start_utilization}] $start_cells $placeable]
}
set cells [std_cell_area [block]]
set macros 0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macros [expr {$macros + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "Placed: %.1f%% of the core less macros and halos, tool's figure %.1f%% (cells and macros over the core)" \
    [expr {100 * $cells / [placeable_area [block]]}] [expr {100 * ($cells + $macros) / $core_area}]]

# Check that blocks are fixed, inside the core, apart and on the manufacturing grid
puts "== Macros"
set grid [expr {[$tech getManufacturingGrid]}]
set blocks {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
foreach inst $blocks {
    set box [box_um [$inst getBBox]]
    set origin [$inst getLocation]
    set fixed [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER}}]
    set on_grid [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0}]
    set inside [covers [box_um $core] $box]
    set apart 1
    foreach other $blocks {
        if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
            set apart 0
        }
    }
    result [expr {$fixed && $on_grid && $inside && $apart}] "macros" \
        "[$inst getName] [$inst getPlacementStatus][expr {$on_grid ? "" : ", off grid"}][expr {$inside ? "" : ", outside the core"}][expr {$apart ? "" : ", overlapping"}]"
}

if {$design eq "oot_subsector"} {
    # Check the memories, north row R0 and south row MX, every pin edge facing the central band
    set middle [expr {$die_height / 2}]
    set band_low 0.0
    set band_high $die_height
    foreach inst $blocks {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lassign [pin_centroid $inst] px py
        set north [expr {($y0 + $y1) / 2 > $middle}]
        set expected [expr {$north ? "R0" : "MX"}]
        set facing [expr {$north ? $py < ($y0 + $y1) / 2 : $py > ($y0 + $y1) / 2}]
        result [expr {[$inst getOrient] eq $expected && $facing}] "macro orientation" \
            "[$inst getName] [$inst getOrient] in the [expr {$north ? "north" : "south"}] row, pins facing [expr {$facing ? "the band" : "away from the band"}]"
        if {$north} {
            set band_high [expr {min($band_high, $y0)}]
        } else {
            set band_low [expr {max($band_low, $y1)}]
        }
    }

    # Check the pin sides
    puts "== Pins"
    foreach pattern {link_* clk_link} {
        check_side $pattern west $band_low $band_high
    }
    foreach pattern {cfg_* cand_* stat_* bc0 clk_core rst_core_n} {
        check_side $pattern east
    }

    # Check the supply pins, TopMetal1 straps over the full height
    set short {}
    foreach name {VDD VSS} {
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend short "$name missing"
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend short "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        set full 0
        foreach swire [[[block] findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
                    incr full
                }
            }
        }
        if {$full == 0} {
            lappend short "$name has no full-height strap"
        }
        puts "$name: $full full-height TopMetal1 straps"
    }
    result [expr {[llength $short] == 0}] "supply pins" "VDD and VSS on full-height TopMetal1 straps[expr {[llength $short] ? ": $short" : ""}]"
} else {
    # Check the die outline
    puts "== Outline"
    result [expr {abs($die_height / $die_width - $spec_aspect) < 1e-3}] "outline" \
        [format "die %.2f x %.2f um, height %.4f of the width" $die_width $die_height [expr {$die_height / $die_width}]]

    # Check the keep-out, a square of a third of the width in the south-east corner
    puts "== Keep-out"
    set side [expr {$spec_keepout_fraction * $die_width}]
    set keepout [list [expr {$die_width - $side}] 0 $die_width $side]
    set placement 0
    foreach blockage [[block] getBlockages] {
        if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] [list [expr {[lindex $keepout 0] + 0.01}] 0 $die_width [expr {$side - 0.01}]]]} {
            set placement 1
        }
    }
    result $placement "keep-out" [format "hard placement blockage over the %.2f um square" $side]
    set missing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
        set found 0
        foreach obstruction [[block] getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [covers [box_um $box] [list [expr {[lindex $keepout 0] + 0.01}] 0 $die_width [expr {$side - 0.01}]]]} {
                set found 1
            }
        }
        if {!$found} {
            lappend missing [$layer getName]
        }
    }
    result [expr {[llength $missing] == 0}] "keep-out" \
        "routing blockages Metal1 to $spec_top_layer[expr {[llength $missing] ? ", missing on [join $missing {, }]" : ""}]"
    set intruders {}
    foreach inst [[block] getInsts] {
        if {[overlaps [box_um [$inst getBBox]] $keepout]} {
            lappend intruders [$inst getName]
        }
    }
    foreach net {VDD VSS} {
        foreach swire [[[block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps [box_um $box] $keepout]} {
                    lappend intruders "$net shape"
                }
            }
        }
    }
    foreach row [[block] getRows] {
        if {[overlaps [box_um [$row getBBox]] $keepout]} {
            lappend intruders "row [$row getName]"
        }
    }
    result [expr {[llength $intruders] == 0}] "keep-out" \
        "[llength $intruders] cells, rows or supply shapes inside[expr {[llength $intruders] ? ": [lrange [lsort -unique $intruders] 0 4]" : ""}]"

    # Check the partition stack on the west side, north to south
    puts "== Partitions"
    set partitions {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partitions $inst
        }
    }
    set partitions [lsort -command {apply {{a b} {
        expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
    }}} $partitions]
    set order [lmap inst $partitions {$inst getName}]
    result [expr {$order eq {u_subsector_0 u_subsector_1 u_subsector_2 u_subsector_3}}] "partitions" \
        "north to south: [join $order {, }]"
    set east 0.0
    set previous ""
    foreach inst $partitions {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set east [expr {max($east, $x1)}]
        result [expr {[$inst getOrient] eq "R0"}] "macro orientation" "[$inst getName] [$inst getOrient]"
        result [expr {$x0 >= [lindex $spec_west_channel 0] && $x0 <= [lindex $spec_west_channel 1]}] "channels" \
            [format "%s west channel %.2f um" [$inst getName] $x0]
        if {$previous ne ""} {
            set channel [expr {$previous - $y1}]
            result [expr {$channel > 0 && $channel <= $spec_channel_max}] "channels" \
                [format "channel above %s %.2f um" [$inst getName] $channel]
        }
        set previous $y0
    }
    set gap [expr {[lindex $keepout 0] - $east}]
    result [expr {$gap >= $spec_bus_gap_min}] "bus gap" [format "%.2f um from the partitions' east edges to the keep-out" $gap]

    # Check the crossing buffer, near the east edge at mid-height with its pins facing the logic
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq $partition_master} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lassign [pin_centroid $inst] px py
        set mid [expr {abs(($y0 + $y1) / 2 - $die_height / 2) < 0.05 * $die_height}]
        set near_east [expr {$die_width - $x1 < 0.1 * $die_width}]
        set inward [expr {$px < $x0 + 0.25 * ($x1 - $x0) || $py < $y0 + 0.25 * ($y1 - $y0) || $py > $y1 - 0.25 * ($y1 - $y0)}]
        result [expr {$mid && $near_east && $inward}] "macro orientation" \
            [format "%s %s at %.0f %.0f, pins at %.0f %.0f" [$inst getName] [$inst getOrient] $x0 $y0 $px $py]
    }

    # Check the pin sides
    puts "== Pins"
    foreach inst $partitions {
        regexp {u_subsector_([0-9]+)} [$inst getName] -> index
        set y0 1e30
        set y1 -1e30
        foreach iterm [$inst getITerms] {
            if {![string match link_* [[$iterm getMTerm] getName]]} continue
            set box [$iterm getBBox]
            set y0 [expr {min($y0, [microns [$box yMin]])}]
            set y1 [expr {max($y1, [microns [$box yMax]])}]
        }
        set names {}
        foreach {bus width} {link_data 128 link_valid 4 link_bc0 4} {
            for {set bit [expr {$width * $index}]} {$bit < $width * ($index + 1)} {incr bit} {
                lappend names "$bus\\\[$bit\\\]"
            }
        }
        check_side $names west $y0 $y1
    }
    foreach pattern {link_* bc0 clk_link} {
        check_side $pattern west
    }
    check_side frame_* east $side $die_height
    check_side clk_core east $side [expr {$side + 50}]
    check_side clk_ctrl east $side [expr {$side + 50}]
    check_side axi_* north
    # Each partition's chains on the west edge level with that partition, the rest of scan on the north edge's west half
    foreach inst $partitions {
        regexp {u_subsector_([0-9]+)} [$inst getName] -> index
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set names {}
        for {set bit [expr {8 * $index}]} {$bit < 8 * ($index + 1)} {incr bit} {
            lappend names "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
        }
        check_side $names west $y0 $y1
    }
    set names {scan_en scan_mode}
    for {set bit 32} {$bit < 40} {incr bit} {
        lappend names "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
    }
    check_side $names north 0 [expr {$die_width / 2}]
}

# Trace the scan chains from scan_in to scan_out through buffers
puts "== Scan chains"
# Scan inputs and scan outputs reached from a net through buffers and inverters
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found $bterm
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock]} {
                    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                        lappend found $iterm
                    }
                } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found $iterm
                } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                            lappend next_nets [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return $found
}

set on_chain [dict create]
set chains 0
foreach bterm [[block] getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set flops {}
    set domains {}
    set end ""
    while {$end eq ""} {
        set successors [chain_successors $net]
        if {[llength $successors] != 1} {
            set end "[llength $successors] successors after [llength $flops] flops"
            break
        }
        set successor [lindex $successors 0]
        if {[string match *dbBTerm* $successor]} {
            set end [$successor getName]
            break
        }
        set inst [$successor getInst]
        if {[[$inst getMaster] isBlock]} {
            set end "block"
            break
        }
        if {[dict exists $on_chain [$inst getName]]} {
            set end "a loop at [$inst getName]"
            break
        }
        lappend flops $inst
        dict set on_chain [$inst getName] $chain
        dict set domains [clock_domain [$inst findITerm CLK]] 1
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "an open Q"
        }
    }
    if {$end eq "block"} continue
    incr chains
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    set ok [expr {[dict size $domains] == 1 && [llength $flops] <= $spec_chain_max && [string match scan_out* $end] \
        && ![string match $synchronizer_first_stage $last]}]
    result $ok "scan chains" [format "chain %d: %d flops on %s, ends at %s%s" $chain [llength $flops] \
        [join [dict keys $domains] {, }] $end \
        [expr {[string match $synchronizer_first_stage $last] ? " after a synchronizer's first stage" : ""}]]
}
set loose 0
foreach inst [[block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        incr loose
    }
}
result [expr {$chains > 0 && $loose == 0}] "scan chains" "$chains chains, [dict size $on_chain] flops on them, $loose scan flops on none"

puts "== [expr {$failures ? "FAILED: $failures items" : "PASSED"}]"
if {$failures} {
    exit 1
}
