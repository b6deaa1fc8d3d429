source flow/low_power/settings.tcl

# SPARE CELLS
set spare_group {
  {INVx1 4} {BUFx2 2} {BUFx4f 1}
  {NAND2x1 2} {NOR2x1 2} {AND2x2 2} {OR2x2 2}
  {AOI21x1 3} {OAI21x1 3} {AO21x1 1} {OA21x2 1}
  {AOI22x1 1} {OAI22x1 1} {AO32x1 1}
  {XOR2x1 1} {XNOR2x1 1}
  {SDFHx1 1}
}                                     ;# cell and count in each group
set spare_threshold R                 ;# RVT, as most of the design
set spare_tie TIELOx1                 ;# holds every spare input low
set spare_tie_loads 24                ;# inputs a tie: 24 of about 0.8 fF, under its 46 fF limit at SS with wire
set spare_rows 10                     ;# rows that a group takes: narrow enough for the lane's 6 um SRAM channels
set spare_slide 0.5                   ;# um that a row of a group may slide to clear a tap
set spare_pitch(ops_lane) 30.0        ;# um between group centres, derived in the plan
set spare_pitch(ops_top) 30.0         ;# um, derived in the plan
set spare_reach(ops_lane) 25.0        ;# um (Manhattan) from any logic cell to a group, derived in the plan
set spare_reach(ops_top) 25.0         ;# um, derived in the plan

# KEEP-OUTS
set spare_halo [expr {[info exists macro_halo] ? $macro_halo : 1.08}]  ;# the top's macro halo, or the lane's tap halo
set spare_clearance 0.5               ;# um beyond the halo of macros, fixed cells and port rows
set spare_port_rows(ops_lane) 6       ;# port buffers and the five register rows over the pins
set spare_port_rows(ops_top) 0        ;# the top holds no port registers at its pins
set spare_clock_clearance 4.0         ;# um around each H-tree buffer

# LANE TREE ROOT
# Among the spares the lane's tree builder put its root 56.8 um from the clk pin (53.0 in release
# 1.4), so the lane's clock pin took 8.44 fF against 7.45 and the top's legs reached the lanes 2.4
# to 3.4 ps later, over the 110 ps from the H's root to a lane pin. The root stands at most 40 um
# from the pin.
if {$design eq "ops_lane"} { set lane_root_reach 40.0 }
