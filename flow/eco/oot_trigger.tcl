# oot_trigger ECO settings

# Delay the crossing-zero marker into its register: read flat against the mean of all the block's registers, its hold
# from bc0 had the least margin of the inputs (runs/flat_reference.rst), and its setup slack is over 4 ns. The second pin
# was the first register of chain 36 when it was named (run 67). The chains are stitched by location, and on run 83
# chain 36 starts at buffer_write_data[33] instead, whose hold from scan_in[36] meets at +0.023 ns at fast against
# all registers without a delay cell.
set eco_delay_pins {{u_crossing_timer.bc0_registered$_DFF_PN0_/D} {u_crossing_assign.buffer_write_data\[11\]$_DFFE_PN0N_/SCD}}
