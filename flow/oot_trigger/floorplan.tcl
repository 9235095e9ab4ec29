# Top-level floorplan

set site [find_site CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Find the partitions and the crossing buffer
set partitions {}
set buffers {}
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $partition_master} {
        lappend partitions $inst
    } elseif {$name eq $buffer_master} {
        lappend buffers $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 50 "unexpected block [$inst getName] ($name)"
    }
}
if {[llength $partitions] != $partition_count || [llength $buffers] != 1} {
    utl::error FLW 51 "expected $partition_count partitions and one crossing buffer,\
        found [llength $partitions] and [llength $buffers]"
}
proc partition_index {inst} {
    if {![regexp {u_subsector_([0-9]+)} [$inst getName] -> index]} {
        utl::error FLW 52 "no partition number in [$inst getName]"
    }
    return $index
}
set partitions [lsort -command {apply {{a b} {expr {[partition_index $a] - [partition_index $b]}}}} $partitions]
set buffer [lindex $buffers 0]
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set buffer_width [microns [[$buffer getMaster] getWidth]]
set buffer_height [microns [[$buffer getMaster] getHeight]]
puts [format "Partition %s: %.2f x %.2f um" $partition_master $partition_width $partition_height]
puts [format "Crossing buffer %s: %.2f x %.2f um" $buffer_master $buffer_width $buffer_height]

# Size the die from the bus gap rule, so that west channel, partition and gap fill the two thirds west of the keep-out
set die_width [snap [expr {($west_channel + $partition_width + $bus_gap) / (1.0 - $keepout_fraction)}] $die_grid]
set die_height [expr {$die_aspect * $die_width}]
set keepout [snap [expr {$keepout_fraction * $die_width}] 0.01]
set gap [expr {$die_width - $keepout - $west_channel - $partition_width}]
puts [format "Die %.2f x %.2f um, keep-out %.2f um square, bus gap %.2f um" $die_width $die_height $keepout $gap]
if {$gap < $bus_gap} {
    utl::error FLW 53 [format "bus gap %.2f um is under %.2f um" $gap $bus_gap]
}

# Stack the partitions north to south, centred on the die's height
set stack [expr {$partition_count * $partition_height + ($partition_count - 1) * $partition_channel}]
set south_y [snap_down [expr {($die_height - $stack) / 2}] $row_height]
if {$south_y < 0} {
    utl::error FLW 54 [format "stack of %.2f um is taller than the die" $stack]
}
puts [format "Stack %.2f um high, %.2f um from the south edge and %.2f um from the north edge" \
    $stack $south_y [expr {$die_height - $south_y - $stack}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/make_tracks.tcl

# Place the partitions
foreach inst $partitions {
    set index [partition_index $inst]
    set y [expr {$south_y + ($partition_count - 1 - $index) * ($partition_height + $partition_channel)}]
    place_block $inst $west_channel $y R0
}

# Place the crossing buffer near the east edge at mid-height, its pins facing south to the logic above the keep-out.
# A quarter turn would face them west, but would lay its Metal4 supply pins along the Metal5 straps.
set buffer_x [snap_down [expr {$die_width - $buffer_east_margin - $buffer_width}] $site_width]
set buffer_y [snap_down [expr {($die_height - $buffer_height) / 2}] 0.005]
place_block $buffer $buffer_x $buffer_y R0

# Cut the rows under the blocks and around the buffer (cut_rows_in is in the level's settings)
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
set box [$buffer getBBox]
cut_rows_in [expr {[microns [$box xMin]] - $buffer_halo}] [expr {[microns [$box yMin]] - $buffer_halo}] \
    [expr {[microns [$box xMax]] + $buffer_halo}] [expr {[microns [$box yMax]] + $buffer_halo}]

# Keep the PLL corner free of cells and of every routing layer up to TopMetal1
set keepout_x [expr {$die_width - $keepout}]
cut_rows_in $keepout_x 0 $die_width $keepout
odb::dbBlockage_create [block] [dbu $keepout_x] 0 [dbu $die_width] [dbu $keepout]
set blocked_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend blocked_layers [$layer getName]
    odb::dbObstruction_create [block] $layer [dbu $keepout_x] 0 [dbu $die_width] [dbu $keepout]
    if {[$layer getName] eq $max_routing_layer} break
}
puts "Keep-out blocked for placement and on [join $blocked_layers {, }]"

# Keep the bus gap beside the keep-out free of cells, all but a strip along the partitions for the cells at the south
# partition's pins, so that its tracks carry that partition's buses north. Repair buffers and delay cells
# on those buses then stand north of the keep-out, at most its height from the partition's pins. The grid stage cuts
# the rows under the blockage once it has drawn their rails, so that the rails in the strip reach the TopMetal1 straps
# across the gap (PDN-0179 otherwise).
set gap_x0 [expr {$west_channel + $partition_width + $partition_halo + $gap_cell_strip}]
if {$gap_x0 < $keepout_x} {
    odb::dbBlockage_create [block] [dbu $gap_x0] 0 [dbu $keepout_x] [dbu $keepout]
    puts [format "Bus gap blocked for placement from x %.2f to %.2f um, up to y %.2f um" $gap_x0 $keepout_x $keepout]
}
puts [format "Placeable rows: %.0f um2" [row_area]]

# Put each partition's links on the west edge, level with its link pins
proc pin_span {inst pattern} {
    set y0 1e30
    set y1 -1e30
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    return [list $y0 $y1]
}
foreach inst $partitions {
    set index [partition_index $inst]
    set pins {}
    foreach {bus width} {link_data 128 link_valid 4 link_bc0 4} {
        for {set bit [expr {$width * $index}]} {$bit < $width * ($index + 1)} {incr bit} {
            lappend pins $bus\[$bit\]
        }
    }
    lassign [pin_span $inst link_*] y0 y1
    set_io_pin_constraint -pin_names $pins -region [format "left:%.2f-%.2f" $y0 $y1]
}

# Put the crossing marker and the link clock on the west edge, in the middle channel
set middle [expr {$south_y + $stack / 2}]
set_io_pin_constraint -pin_names {bc0 clk_link rst_link_n} \
    -region [format "left:%.2f-%.2f" [expr {$middle - 8}] [expr {$middle + 8}]]

# Bring the core clock in just north of the keep-out, the control clock beside it
set_io_pin_constraint -pin_names clk_core -region [format "right:%.2f-%.2f" [expr {$keepout + 2}] [expr {$keepout + 6}]]
set_io_pin_constraint -pin_names clk_ctrl -region [format "right:%.2f-%.2f" [expr {$keepout + 8}] [expr {$keepout + 12}]]
set_io_pin_constraint -pin_names {rst_core_n rst_ctrl_n} \
    -region [format "right:%.2f-%.2f" [expr {$keepout + 14}] [expr {$keepout + 30}]]

# Put the frame on the east edge above the keep-out
set frame_pins {}
foreach port [get_ports frame_*] {
    lappend frame_pins [get_name $port]
}
set_io_pin_constraint -pin_names $frame_pins -region [format "right:%.2f-%.2f" [expr {$keepout + 60}] [expr {$die_height - 20}]]

# Put AXI4-Lite on the north edge over the east strip
set axi_pins {}
foreach port [get_ports axi_*] {
    lappend axi_pins [get_name $port]
}
set east_strip [expr {$west_channel + $partition_width + $bus_gap}]
set_io_pin_constraint -pin_names $axi_pins -region [format "top:%.2f-%.2f" $east_strip [expr {$die_width - 20}]]

# Put each partition's chains on the west edge, level with its own scan pins. On the north edge's west half they would
# sit over the north partition, whose obstruction covers every routing layer, and the other partitions' chains would
# all crowd into the west channel to reach them.
foreach inst $partitions {
    set index [partition_index $inst]
    set pins {}
    for {set bit [expr {8 * $index}]} {$bit < 8 * ($index + 1)} {incr bit} {
        lappend pins scan_in\[$bit\] scan_out\[$bit\]
    }
    lassign [pin_span $inst scan_*] y0 y1
    set_io_pin_constraint -pin_names $pins -region [format "left:%.2f-%.2f" [expr {$y0 - 10}] [expr {$y1 + 10}]]
}

# Put the test controls and the top's own chains on the north edge's west half, the controls at its west end above the
# west channel, which takes them down to every partition, and the chains at its east end, nearest the top's logic
set_io_pin_constraint -pin_names {scan_en scan_mode} -region "top:20.00-60.00"
set own_chain_pins {}
for {set bit 32} {$bit < 40} {incr bit} {
    lappend own_chain_pins scan_in\[$bit\] scan_out\[$bit\]
}
set_io_pin_constraint -pin_names $own_chain_pins -region [format "top:%.2f-%.2f" [expr {$die_width / 2 - 200}] [expr {$die_width / 2}]]

# Keep the north edge's pins off the TopMetal1 strap pairs, which the power grid puts where the partitions' supply
# pins are (the same offset as the grid's). Each strap drops a via stack from Metal1 to TopMetal1 on the top row's
# rails, which fills Metal2 to Metal5 right under the edge: on run 69 five outputs over one VDD strap could reach
# their pins only along the two Metal3 tracks above its stack, and the ECO round's reroute left them open. A pair
# takes from 2 um west of the VDD strap's centre line to 2 um east of the VSS strap's edge, with 1.5 um to spare.
set first_partition [lindex $partitions 0]
set vdd_pin_x 1e30
foreach iterm [$first_partition getITerms] {
    if {[[$iterm getMTerm] getName] ne "VDD"} continue
    foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            set vdd_pin_x [expr {min($vdd_pin_x, ([microns [$box xMin]] + [microns [$box xMax]]) / 2)}]
        }
    }
}
if {$vdd_pin_x > 1e29} {
    utl::error FLW 55 "no TopMetal1 VDD pin on [$first_partition getName]"
}
set core_x0 [microns [[[block] getCoreArea] xMin]]
set strap_centre [expr {$core_x0 + fmod([microns [lindex [$first_partition getOrigin] 0]] + $vdd_pin_x - $core_x0, \
    $strap_pitch)}]
set strap_regions {}
for {set x $strap_centre} {$x - $strap_width / 2 < $die_width} {set x [expr {$x + $strap_pitch}]} {
    set x0 [expr {max(0.0, $x - $strap_width / 2 - 1.5)}]
    set x1 [expr {min($die_width, $x + $strap_width / 2 + $strap_pair_spacing + $strap_width + 1.5)}]
    lappend strap_regions -region [format "top:%.2f-%.2f" $x0 $x1]
}
puts [format "North edge pins kept off %d TopMetal1 strap pairs from %.2f um" [expr {[llength $strap_regions] / 2}] \
    $strap_centre]

exclude_io_pin_region -region bottom:* -region [format "right:0-%.2f" $keepout] {*}$strap_regions
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
