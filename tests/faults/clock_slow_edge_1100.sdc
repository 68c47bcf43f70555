# deliberate test bug: a 90 ps clock edge at one register inside the far tile, past the 60 ps limit
set_assigned_transition -max 90 [get_pins {u_tile_r3_c3/active_weight\[0\]$_DFF_P_/CLK}]
