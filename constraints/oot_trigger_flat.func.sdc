# Flat timing of oot_trigger with its partitions' netlists in func mode: the top's own constraints, and the
# partitions' crossing bounds, which the top's constraints leave out because the top's logic has no path between
# clk_link and clk_core. Timed flat, the partitions' crossings become paths of the top. Only tests/flat reads this file.

source constraints/oot_trigger.func.sdc

# clk_link has no phase relation to clk_core, and every path between them ends in a synchronizer inside a partition.
# Bound each as the partition's own constraints do.
set_max_delay -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core] $core_period
# Bound the station mask's way into the link domain alike
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link] $core_period
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
