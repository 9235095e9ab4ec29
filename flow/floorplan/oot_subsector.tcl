# Subsector partition settings

source $flow_dir/floorplan/stack.tcl

# Size
# The outline is the goal fixed at RTL freeze, so the die keeps it and the starting utilization follows the netlist.
set target_utilization 0.52
set core_margin 3.78
set die_outline {1746.60 941.22}

# Hit memories
set memory_master RM_IHPSG13_2P_512x32_c2_bm_bist
set memory_halo 10.0
set level_macros [list $memory_master]

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Memory supply straps on Metal5
set memory_strap_width 3.0
set memory_strap_pitch 30.0

# Scan chains of each clock domain, as the constraints number them
set scan_chains {clk_core {0 1 2 3 4 5 6} clk_link {7}}
set scan_max_length 600
set synchronizer_first_stage *first_stage*

# Pre-route RC: the partition's own fit to its extraction (flow/scripts/fit_rc.tcl on the first routed partition)
set rc_file rc_oot_subsector.tcl

# Placement, with the read registers at the memories' read data pins and every memory input buffered at its pin
set place_density 0.62
set place_memory $memory_master
set place_memory_halo $memory_halo
set read_register_pins B_DOUT*

# Fixed setup margins of placement, clock tree and global route, set from the correlation of the stage estimates with
# extraction on the routed partition (runs/rc_correlation.rst)
set place_setup_margin 0.3
set cts_setup_margin 0.2
set grt_setup_margin 0.2

# Global route capacity kept back on each layer, over the platform's. The fitted RC adds about 5% of repair cells,
# and with the platform's 0.5 on Metal3 and 0.15 above, 34 spots at the memories' pin fields and in the road matcher
# overflowed by one track (run 57); Metal4 and Metal5 were under half used. Keeping 0.65 of Metal2 and 0.45 of Metal3
# back still sent two clock nets at the memories 1.1 mm around (run 61), so Metal2 and Metal3 keep less back.
set grt_layer_adjustments {Metal2 0.55 Metal3 0.40 Metal4 0.10 Metal5 0.10}
