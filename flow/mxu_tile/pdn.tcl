# Tile power grid

source [file dirname [info script]]/setup.tcl
read_layout 2_floorplan

global_connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)

# rails along the rows
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Straps every 20 rows on both layers. The top's M8 straps will sit over the
# M6 straps and reach them by short M7 via stacks, so M6 is the wide one.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The grid stops at M6, so the V6 spacing trap of larger grids does not
# arise, and the V5 arrays that pdngen draws at 34 nm meet the 33 nm rule.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

save_layout 3_pdn
