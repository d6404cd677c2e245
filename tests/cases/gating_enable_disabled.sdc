# lane 3's gate loses its enable check, which the gating report must fail on
set_disable_timing -from CLK -to ENA [get_cells {g_lane[3].u_lane.u_gate.u_icg}]
