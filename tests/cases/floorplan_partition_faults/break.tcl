# Partition floorplan faults

read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

# Turn a south memory so that its pins face the die edge
set memory [$block findInst u_station_2.u_memory.u_sram]
if {$memory eq "NULL"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *station*2* [$inst getName]]} {
            set memory $inst
        }
    }
}
set box [$memory getBBox]
$memory setPlacementStatus PLACED
$memory setOrient R0
$memory setLocation [$box xMin] [$box yMin]
$memory setPlacementStatus LOCKED
puts "Turned [$memory getName] to R0"

# Move a candidate pin to the west edge
foreach bterm [$block getBTerms] {
    if {[string match cand_valid* [$bterm getName]]} break
}
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set y [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]
$bpin setPlacementStatus PLACED
puts "Moved [$bterm getName] to the west edge"

# Clock the first flop of the link chain from clk_core, found from the chain's port through its input buffer
set core [[$block findBTerm clk_core] getNet]
set nets [list [[$block findBTerm {scan_in[7]}] getNet]]
for {set depth 0} {$depth < 4 && ![info exists flop]} {incr depth} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set flop $inst
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm X] getNet]
            }
        }
    }
    set nets $next
}
if {![info exists flop]} {
    error "no scan flop found behind scan_in\[7\]"
}
[$flop findITerm CLK] connect $core
puts "Clocked [$flop getName] from clk_core"

write_db $::env(CASE_DB)
