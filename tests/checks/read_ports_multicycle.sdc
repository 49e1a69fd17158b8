# Relaxes the read port of unit 1 to two cycles
set_multicycle_path -setup 2 -from [get_cells -regexp {u_schedule\.read_group\[0\]\$.*}] -to [get_cells -regexp {g_unit\[1\]\.u_unit\.entry\[7\]\$.*}]
set_multicycle_path -hold 1 -from [get_cells -regexp {u_schedule\.read_group\[0\]\$.*}] -to [get_cells -regexp {g_unit\[1\]\.u_unit\.entry\[7\]\$.*}]
