# Subsector partition settings

# Size
set target_utilization 0.52
set core_margin 3.78

# Hit memories
set memory_master RM_IHPSG13_2P_512x32_c2_bm_bist
set memory_halo 10.0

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

# Pre-route RC: the platform's. The fit to this block's extraction (flow/scripts/fit_rc.tcl, flow/setup/rc_oot_subsector.tcl)
# grew area and overflowed global route in trial, so the stages keep the platform's values (runs/rc_correlation.rst)
set rc_file ""

# Placement
set place_density 0.62

# Fixed setup margins of placement, clock tree and global route, set from the correlation of the stage estimates with
# extraction on the routed partition (runs/rc_correlation.rst)
set place_setup_margin 0.3
set cts_setup_margin 0.2
set grt_setup_margin 0.2
