# Bobbin-SMA top power grid

source flow/top/session.tcl
open_stage scan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails along the rows of the band and the channels
define_pdn_grid -name top -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M5 ties the rails to M6 wherever no tile lies below
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 carries the grid across the die, over the tiles too
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Sparse M7 straps take the SoC's feed from M8 and are the block's supply pins
# A 0.544 um strap covers about ten M7 tracks, so a pair every 11.88 um takes about
# a sixth of M7 over the tiles, where the column buses need about two thirds. With
# a pair every 23.76 um the two metadata SRAMs, at 6 mW each, dropped the band
# around them by 3% of the supply.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 5.396 -pitch 11.88 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Spread the V6 cuts to a 0.34 by 0.08 um pitch: pdngen's default array puts them 34 nm
# apart, and the V6 spacing rule asks for 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the tiles' M5 supply pins from the M6 straps
define_pdn_grid -name tiles -macro -cells {sma_tile} -halo 1.08
add_pdn_connect -grid tiles -layers {M5 M6}

# Join the SRAMs' M4 supply pins from dense M5 straps over them. Each SRAM
# draws 6 mW through its pins, which the two straps of the top's own M5
# pitch over an SRAM carried with a drop of several millivolts. The grid
# ends at the SRAM's edge, so that the rails beside it keep their vias.
define_pdn_grid -name memories -macro -cells {fakeram7_256x32} -halo 0
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
