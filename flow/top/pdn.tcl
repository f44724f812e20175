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

# Put four times the M7 straps over the north band. The two SRAMs there
# draw 9 mW each (6 mW of their own and what their Liberty adds), and
# the chip's nearest M8 strap of a rail may lie 40 um below the north
# edge, so the band's current has to run that far down M7, at 0.74 ohm
# a micron for each strap, to a feed. Three straps go in between each
# two, the outer ones of the nearer strap's net and the middle one of
# each net in turn, and each joins the M6 straps of its net with the
# grid's own via. M7 over the band carries few signals. Each strap is a
# pin of its net, so that the chip's M8 reaches it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sma_tile"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + round(1.08 * [$block getDefUnits]))}]
  }
}
set straps {}
set rails {}
set vias {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $m6 && [$via getTopLayer] eq $m7} {
          dict set vias $name $via
        }
      } elseif {[$box getTechLayer] eq $m7 && [$box getDX] < [$box getDY]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $name [$box getDX] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] $name [$box xMin] [$box xMax]]
      }
    }
  }
}
if {$band_bottom == 0 || [llength $straps] < 2 || [dict size $vias] != 2} {
  error "band straps: no tile, no M7 straps or no M6 to M7 via of each net"
}
set added 0
set joined 0
set gap 0
set straps [lsort -integer -index 0 $straps]
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  lassign $left x_left name_left width top
  lassign $right x_right name_right
  set middle [expr {$gap % 2 ? "VDD" : "VSS"}]
  incr gap
  foreach share {0.25 0.5 0.75} name [list $name_left $middle $name_right] {
    set x [expr {round($x_left + ($x_right - $x_left) * $share)}]
    set net [$block findNet $name]
    set wire [lindex [$net getSWires] 0]
    set half [expr {$width / 2}]
    odb::dbSBox_create $wire $m7 [expr {$x - $half}] $band_bottom [expr {$x + $half}] $top STRIPE
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    odb::dbBox_create $pin $m7 [expr {$x - $half}] $band_bottom [expr {$x + $half}] $top
    $pin setPlacementStatus FIRM
    incr added
    foreach rail $rails {
      lassign $rail y rail_name x_min x_max
      if {$rail_name eq $name && $y >= $band_bottom && $y <= $top && $x >= $x_min && $x <= $x_max} {
        odb::dbSBox_create $wire [dict get $vias $name] $x $y STRIPE
        incr joined
      }
    }
  }
}
puts "Band straps: $added on M7 above [format %.2f [expr {$band_bottom / double([$block getDefUnits])}]] um, $joined vias to M6"

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
