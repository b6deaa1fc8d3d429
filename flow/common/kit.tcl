# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# LVT, RVT and SLVT mix freely. The flow holds SLVT to a quarter of the cells.
set thresholds {L R SL}
set cell_lefs [lmap vt $thresholds { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]

set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
set macro_lefs [lmap name $macro_names { file join $lef_dir $name.lef }]
set macro_libs [lmap name $macro_names { file join $lib_dir $name.lib }]

# CORNERS
# The SRAM views are typical only, so every corner reads the same macro Liberty.
set corners {SS TT FF}
foreach corner $corners {
  set cell_libs($corner) {}
  foreach vt $thresholds {
    set tag [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend cell_libs($corner) $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
    }
    lappend cell_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
}

# CELL CHOICES
# DFFHQx4 and DFFLQx4 have no scan twins. The kit bars its x1p and xp cells for their pin access.
set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Synthesis maps plain flops, which the scan swap replaces, and infers no clock gates.
set synthesis_dont_use [concat $dont_use {SDF* ICG*}]
set synchronizer_pattern *reset_sync*
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set tap_cell TAPCELL_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set scan_buffer BUFx2_ASAP7_75t_R

# CONSTRAINTS
# A speed grade keeps its constraints in a folder of its own, which FLOW_CONSTRAINTS names.
set constraints_dir [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
