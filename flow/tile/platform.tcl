# ASAP7 platform files and cell choice

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Technology and cell views, all three threshold flavours
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty by corner: SS at 0.63 V and 100 C, FF at 0.77 V and 25 C
proc corner_libraries {corner} {
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
    }
    lappend files $::library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libraries [corner_libraries SS]
set fast_libraries [corner_libraries FF]

# Bar the fractional sizes, which crowd the pins of M1 and M2
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# Bar flops without a scan twin, latches and every clock gate but ICGx1
lappend dont_use_cells DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
lappend dont_use_cells ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Keep scan flops out of synthesis: the scan stage puts them in by swap
set synthesis_dont_use [concat $dont_use_cells SDF*]

# Scan twins of the plain flops (same size, same QN output)
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set tap_cell TAPCELL_ASAP7_75t_R
set clock_gate_cell ICGx1_ASAP7_75t_R
