# lk0_block[10] one M5 track (0.048 um) east along the bank's north edge
/^  PIN lk0_block\[10\]$/,/^  END lk0_block\[10\]$/s/RECT  70\.128 100\.356 70\.152 100\.44 ;/RECT  70.176 100.356 70.2 100.44 ;/
