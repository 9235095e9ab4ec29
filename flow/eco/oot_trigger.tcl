# oot_trigger ECO settings

# Delay the crossing-zero marker into its register, whose hold from bc0 has the least margin when the block is read
# flat against the mean of all its registers (runs/flat_reference.rst); its setup slack is over 4 ns. Likewise the
# first register of chain 36 from scan_in[36], with over 20 ns of setup slack in scan shift.
set eco_delay_pins {{u_crossing_timer.bc0_registered$_DFF_PN0_/D} {u_crossing_assign.buffer_write_data\[11\]$_DFFE_PN0N_/SCD}}
