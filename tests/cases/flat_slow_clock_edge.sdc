# Functional constraints of mxu with a 90 ps edge annotated at one register clock pin inside a tile
source $::env(BASE_SDC)
set_assigned_transition -max 90 [get_pins {u_tile_r3_c3/active_weight\[0\]$_DFF_P_/CLK}]
