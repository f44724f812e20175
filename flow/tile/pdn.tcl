# Tile power grid

source flow/tile/session.tcl
open_stage scan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the M5 straps the tile's supply pins. Nothing goes above M5,
# because the top joins the tile there with its own M6 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Follow the cell rails on M1 and M2
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Lay VDD and VSS straps on M5 every 5.4 um, 20 rows, across the core
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

save_stage pdn
