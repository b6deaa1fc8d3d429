# PINS
# The top's signal pins stand where release 1.2's pin table puts them, so that either grade fits
# the same hole in the chip.
if {$design eq "ops_top"} { set pin_placement $::env(TOP_PIN_PLACEMENT) }

# POWER
# The top's grid step takes a lane's power from the lane's sign-off run. Without one it takes
# 40 mW, above the 39.1 mW that a lane draws at 900 MHz, and the staging SRAMs' estimate scaled
# by 900/800.
if {$design eq "ops_top"} {
  set lane_power_mw 40.0
  set staging_sram_power_mw 5.63
}
