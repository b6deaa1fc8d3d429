# PINS
# The top's signal pins stand where release 1.2's pin table puts them, so that the low-power
# revision fits the same hole in the chip.
if {$design eq "ops_top"} { set pin_placement $::env(TOP_PIN_PLACEMENT) }
