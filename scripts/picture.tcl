# Layout picture of a DEF, for the run records and the README.
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_lef $kit/$macro.lef
}
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# About 400 pixels across, whatever the die
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
save_image -resolution [expr {$width / 400.0}] $::env(PICTURE_PNG)
