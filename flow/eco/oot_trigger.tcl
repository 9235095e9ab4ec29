# oot_trigger ECO settings

# Delay the crossing-zero marker into its register. Read flat, the port budgets count from the mean clock arrival over
# every register, the partitions' included, which is 0.7 ns earlier at slow than over the top's own registers, and the
# path from bc0 then misses hold by 0.097 ns (runs/flat_reference.rst). Its setup slack is over 4 ns.
# The first register of chain 36 misses the same reading by 0.019 ns at slow from scan_in[36] (run 67), with over
# 20 ns of setup slack in scan shift.
set eco_delay_pins {{u_crossing_timer.bc0_registered$_DFF_PN0_/D} {u_crossing_assign.buffer_write_data\[11\]$_DFFE_PN0N_/SCD}}
