# Subsector partition floorplan

# Measure the site and the memories
set site [find_site CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set memories {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
if {[llength $memories] != 4} {
    utl::error FLW 10 "expected 4 hit memories, found [llength $memories]"
}
foreach inst $memories {
    if {[[$inst getMaster] getName] ne $memory_master} {
        utl::error FLW 11 "[$inst getName] is a [[$inst getMaster] getName], not a $memory_master"
    }
}
set master [[lindex $memories 0] getMaster]
set memory_width [microns [$master getWidth]]
set memory_height [microns [$master getHeight]]
puts [format "Hit memory %s: %.2f x %.2f um" $memory_master $memory_width $memory_height]

# Order the memories by station
proc station_of {inst} {
    if {![regexp {station[^0-9]{0,3}([0-3])} [$inst getName] -> station]} {
        utl::error FLW 12 "no station number in [$inst getName]"
    }
    return $station
}
set memories [lsort -command {apply {{a b} {expr {[station_of $a] - [station_of $b]}}}} $memories]

# Count the starting cell area with every flop as its scan twin, because scan replacement comes before placement.
set start_area 0.0
set flops 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        set master $twin
        incr flops
    }
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Netlist: %d cells, %d flops, starting cell area %.0f um2 with scan flops" \
    [expr {[llength [[block] getInsts]] - 4}] $flops $start_area]

# Add up the memory rows with their halos, flush with the north and south core edges
set row_width [expr {2 * $memory_width + 2 * $memory_halo}]
set blocked [expr {2 * ($row_width + 2 * $memory_halo) * ($memory_height + $memory_halo)}]
set core_needed [expr {$start_area / $target_utilization + $blocked}]
puts [format "Memories with halos: %.0f um2; core needed at %.0f%%: %.0f um2" \
    $blocked [expr {100 * $target_utilization}] $core_needed]

# Shape the partition so that four of them fill the west side of a die that meets the bus gap rule exactly
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
proc stacked_height {width} {
    global die_aspect west_channel bus_gap keepout_fraction partition_count partition_channel stack_margin
    set die_width [expr {($west_channel + $width + $bus_gap) / (1.0 - $keepout_fraction)}]
    return [expr {($die_aspect * $die_width - ($partition_count - 1) * $partition_channel \
        - 2 * $stack_margin) / $partition_count}]
}
set low [expr {$row_width + 2 * $memory_halo + 2 * $margin_x}]
set high 20000.0
for {set step 0} {$step < 60} {incr step} {
    set width [expr {($low + $high) / 2}]
    set core [expr {($width - 2 * $margin_x) * ([stacked_height $width] - 2 * $margin_y)}]
    if {$core < $core_needed} {
        set low $width
    } else {
        set high $width
    }
}

# Snap the width so that the TopMetal1 strap pairs, which the top repeats from its west channel, sit as far from
# both edges; the height then restores the area
set pair_margin [expr {$strap_pitch - $west_channel / 2}]
set pairs [expr {int(ceil(($high - 2 * $pair_margin) / $strap_pitch))}]
set die_width [expr {2 * $pair_margin + $pairs * $strap_pitch}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [snap [expr {$core_needed / $core_width}] $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Outline at %.0f%%: die %.2f x %.2f um" [expr {100 * $target_utilization}] $die_width $die_height]

# Keep the outline fixed at RTL freeze
if {[info exists die_outline]} {
    lassign $die_outline die_width die_height
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$die_height - 2 * $margin_y}]
}
set placeable [expr {$core_width * $core_height - $blocked}]
puts [format "Partition: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "Starting utilization %.1f%% of the core less memories and halos" [expr {100 * $start_area / $placeable}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/make_tracks.tcl

# Place the memories, pins facing the central band
set core_box [[block] getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_y0 [microns [$core_box yMin]]
set core_y1 [microns [$core_box yMax]]
set west_x [snap [expr {$core_x0 + ($core_width - $row_width) / 2}] $site_width]
set east_x [snap [expr {$west_x + $memory_width + 2 * $memory_halo}] $site_width]
set north_y [snap_down [expr {$core_y1 - $memory_height}] 0.005]
set places [list \
    [list $west_x $north_y R0] [list $east_x $north_y R0] \
    [list $west_x $core_y0 MX] [list $east_x $core_y0 MX]]
foreach inst $memories place $places {
    place_block $inst {*}$place
}

# Cut the rows under the memories and their halos
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo
puts [format "Placeable rows: %.0f um2" [row_area]]

# Find the central band between the memory rows
set band_y0 [expr {$core_y0 + $memory_height + $memory_halo}]
set band_y1 [expr {$core_y1 - $memory_height - $memory_halo}]
puts [format "Central band: %.2f to %.2f um (%.0f um)" $band_y0 $band_y1 [expr {$band_y1 - $band_y0}]]

# Put each station's link pins on the west edge, the north row's stations above the clock
set slice [expr {($band_y1 - $band_y0) / 5}]
proc west_region {y0 y1} {
    return [format "left:%.2f-%.2f" $y0 $y1]
}
set bottoms [list \
    [expr {$band_y0 + 4 * $slice}] [expr {$band_y0 + 3 * $slice}] \
    [expr {$band_y0 + $slice}] $band_y0]
foreach inst $memories bottom $bottoms {
    set station [station_of $inst]
    set pins [list link_valid\[$station\] link_bc0\[$station\]]
    for {set bit [expr {32 * $station}]} {$bit < 32 * $station + 32} {incr bit} {
        lappend pins link_data\[$bit\]
    }
    set_io_pin_constraint -pin_names $pins -region [west_region $bottom [expr {$bottom + $slice}]]
}
# Put the link clock and link reset between the north and south stations, since only the receivers and write ports use them
set middle [expr {($band_y0 + $band_y1) / 2}]
set_io_pin_constraint -pin_names {clk_link rst_link_n} -region [west_region [expr {$middle - 5}] [expr {$middle + 5}]]

# Scan enters from the top's north edge down its west channel, so the scan pins sit on the west edge beside the north memory row.
set scan_pins {scan_en scan_mode}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend scan_pins scan_in\[$bit\] scan_out\[$bit\]
}
set_io_pin_constraint -pin_names $scan_pins -region [west_region [expr {$band_y1 + 20}] [expr {$band_y1 + 120}]]

# Put settings, candidates and status on the east edge, the clock in the middle
set_io_pin_constraint -pin_names {clk_core rst_core_n bc0} \
    -region [format "right:%.2f-%.2f" [expr {$middle - 5}] [expr {$middle + 5}]]
set east_pins {}
foreach pattern {cfg_* cand_* stat_*} {
    foreach port [get_ports $pattern] {
        lappend east_pins [get_name $port]
    }
}
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $band_y0 $band_y1]

exclude_io_pin_region -region top:* -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
