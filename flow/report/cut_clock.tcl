# Routed database with one flop off the clock

source flow/tile/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(DATABASE)

# Take the first flop's clock pin off its net
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    puts "taking [$inst getName] off the clock"
    [$inst findITerm CLK] disconnect
    break
  }
}
write_db $::env(OUTPUT)
