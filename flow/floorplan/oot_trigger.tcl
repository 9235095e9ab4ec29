# Top-level settings

# Crossing buffer
set buffer_master RM_IHPSG13_1P_256x48_c2_bm_bist
set buffer_halo 10.0
set buffer_east_margin 80.0

# Partition halo for rows
set partition_halo 2.0

# Core inset from the die edge
set core_margin 0.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Crossing buffer supply straps on Metal5
set buffer_strap_width 3.0
set buffer_strap_pitch 30.0

# Overlap of the channel straps onto the partitions' supply pins
set pin_overlap 1.0

# Own scan chains of each clock domain; chains 0 to 31 belong to the partitions
set scan_chains {clk_core {32 33 34 35 36 37} clk_ctrl {38} clk_link {39}}
set scan_max_length 600
set synchronizer_first_stage *first_stage*

# Pre-route RC: the platform's, since the top has no fit of its own yet
set rc_file ""

# Placement
set place_density 0.55

# Fixed setup margins of placement, clock tree and global route
set place_setup_margin 0.3
set cts_setup_margin 0.2
set grt_setup_margin 0.2

# Route every net again after the global route stage's repairs, rather than incrementally
set grt_full_reroute 1
