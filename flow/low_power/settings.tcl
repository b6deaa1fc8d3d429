# PINS
# The top's signal pins stand where release 1.2's pin table puts them, so that the low-power
# revision fits the same hole in the chip.
if {$design eq "ops_top"} { set pin_placement $::env(TOP_PIN_PLACEMENT) }

# RELAXATION MARGIN
# At the revision's first layout the paths out of the settle loop had +64.4 ps at SS, under the
# loop report's 100 ps floor, so the lane repairs them to 120 ps, which leaves 20 ps for routing
# and extraction.
if {$design eq "ops_lane"} { set relax_repair_margin 120.0 }
