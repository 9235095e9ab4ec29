# Partition abstract and timing views from the routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
set stage_start [clock seconds]

set corner $::env(CORNER)
set views $build_dir/views_routed
file mkdir $views

# One corner in this session, so that the view gets this corner's clock-to-output
read_libraries [list $corner]
load_stage final

# Time the built tree without a driving cell, which write_timing_model would count into every arc, and with the
# test controls free, so that the shift paths are in the model too
set ::clock_tree_built 1
set ::timing_views 1
set ::scan_controls_free 1
read_constraints $::env(SDC_FILE)

# Annotate the extracted wires, with the capacitance scaled to sign-off's corner as in the routing stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $build_dir/views_$corner.spef
read_spef $build_dir/views_$corner.spef

# Leave the source latency out, as the top times its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "Wrote $views/${design}_$corner.lib"

# Mean clock latency of the registers behind each clock pin, as the port budgets measure it, for the level above:
# its tree puts its own registers at the same latency, since the view's clock tree paths give only the extremes
set file [open $views/${design}_$corner.latency w]
puts $file "# $design, $corner corner: clock, mean latency from the clock pin to the registers in ns, registers"
puts $file "# Written by flow/scripts/views.tcl from the routed layout"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
        utl::error FLW 121 "no register latency for $clock at the $corner corner"
    }
    puts $file [format "%s %.4f %d" $name [expr {1e9 * [lindex [dict values $means] 0]}] [dict size $pins]]
}
close $file
puts "Wrote $views/${design}_$corner.latency"

# Area of a net's wires on each metal layer in um2, vias left out and overlaps counted twice
proc net_metal_areas {net} {
    set areas [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $areas
    }
    set dbu [[block] getDbUnitsPerMicron]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set box [$shape getBox]
            set area [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
            dict set areas $layer [expr {($layer in [dict keys $areas] ? [dict get $areas $layer] : 0.0) + $area}]
        }
    }
    return $areas
}

# Add the pins' antenna values to the abstract, which write_abstract_lef leaves out: the gate area
# that each pin's net reaches inside the block, from the cells' and the partition's LEF, and the net's metal inside the
# block. Without them a level above counts no gate behind an input, and its checker passes nets that break the rule in
# the GDS.
set pins_without_gate 0
proc add_lef_antenna_values {lef cell_lefs} {
    set cells [dict create]
    foreach cell_lef $cell_lefs {
        set cells [dict merge $cells [lef_antenna_values $cell_lef]]
    }
    set additions [dict create]
    set unknown {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin_layer ""
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set pin_layer [[$box getTechLayer] getName]
            }
        }
        set gate 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $cells $key]} {
                lappend unknown [$bterm getName]:$key
                continue
            }
            set gate [expr {$gate + [dict get $cells $key gate]}]
        }
        set lines {}
        set pin_level [[[ord::get_db] getTech] findLayer $pin_layer]
        set pin_level [expr {$pin_level eq "NULL" ? 0 : [$pin_level getRoutingLevel]}]
        set climbs 0
        dict for {layer area} [net_metal_areas $net] {
            lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
            if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $pin_level} {
                set climbs 1
            }
        }
        # State no diffusion behind a pin. A driver or a port diode inside can join the pin through a higher metal
        # only, and the level above then took its long wires on the pin as protected: 77 gate shapes over the limit
        # behind outputs (run 61) and 55 behind inputs, up to a ratio of 1,920.1 (run 65). The level above protects
        # its own wires on the pin instead.
        # State the gates only where the net stays at or below the pin's layer inside the block. Where it climbs
        # higher, a gate and the port diode beside it can be joined to the pin only through that higher metal, and
        # the level above, whose checker counts a stated gate as joined at the pin, then read its own gates on the net
        # as shared with them: a buffer on a 750 um wire into such an input read 171 there and 206.7 in the kit's deck
        # (run 80). With no gate stated, the level above judges its own gates on the net by their own area, and a
        # net that only reaches the pin needs nothing there: below the higher metal no gate of the block is joined to
        # its wire, and from it on the block's port diode is too.
        if {$gate > 0 && !$climbs} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
        } elseif {$gate > 0} {
            incr ::pins_without_gate
        }
        dict set additions [$bterm getName] $lines
    }
    if {[llength $unknown] > 0} {
        utl::error FLW 72 "pins reach cells without antenna values: [lrange $unknown 0 9]"
    }

    # Put each pin's lines after its USE statement
    set stream [open $lef]
    set text [split [read -nonewline $stream] \n]
    close $stream
    set output {}
    set pin ""
    set placed 0
    foreach line $text {
        lappend output $line
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^    USE (SIGNAL|CLOCK) ;$} $line] && [dict exists $additions $pin]} {
            lappend output {*}[dict get $additions $pin]
            incr placed
            set pin ""
        }
    }
    if {$placed != [dict size $additions]} {
        utl::error FLW 73 "antenna values placed on $placed of [dict size $additions] pins of $lef"
    }
    set stream [open $lef w]
    puts $stream [join $output \n]
    close $stream
    puts "Antenna values on $placed pins of $lef, $::pins_without_gate with no gate stated, since their nets climb above the pin's layer"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
    if {[info exists ::partition_master]} {
        lappend cell_lefs $::partition_views/$::partition_master.lef
    }
    add_lef_antenna_values $views/$design.lef $cell_lefs
    puts "Wrote $views/$design.lef"
}

# Record the clock insertion that the model gives the top
set summary [open $build_dir/reports/views_${corner}_summary.rpt w]
puts $summary [join [clock_spread] \n]
puts $summary [format "Run time %d s" [expr {[clock seconds] - $stage_start}]]
close $summary
