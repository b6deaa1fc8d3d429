Lane port strip and the top's router markers
============================================

The top's detailed route left 1,453 markers, all but eight within 0.4 um of
the four lanes' port edges (``top_route.rst``). The top router reaches each
lane pin, an M5 strip of 0.024 x 0.384 um at the edge, with a via from M6.
The old abstract left only the least spacing around each pin on M5 and one
open M6 track across the pin strip, so the via's enclosures broke spacing to
the abstract's obstructions. A scratch abstract with M5 and M6 open in the
first 0.6 um of the port edge had routed with no marker. The lane itself had
4 M6 segments in that strip and 11 M5 wires that ran on beyond their pins,
so that abstract was not yet true.

Fix
---

The lane now keeps that strip for the top, and the abstract opens it:

* The lane's route stage puts an M6 obstruction over the first 0.6 um of the
  lane and M5 obstructions there between the pins and the ends of the M5
  straps. The router treats an obstruction as wide metal, so the first try
  with 0.032 um of clearance left 540 M5 spacing markers
  (``net:scan_out[3] obstruction: (67.924, 0.0) - (67.956, 0.384) on M5``).
  With the wide spacing of 0.072 um the lane routed clean. Each pin is now
  reached by a via from M4 inside the pin.
* The abstract shows M5 and M6 open in the strip, apart from the ends of the
  lane's M5 straps, and closed above it as before.

Lane and top were then rebuilt from synthesis, on the RTL of 2079f99. The
lane needs 1.4 minutes from the route stage to its views, the top about two
minutes from the floorplan.

=======================================  ===========  ===========
Figure                                   Before       After
=======================================  ===========  ===========
lane M6 segments in the port strip       4            0
lane M5 wires beyond a pin in the strip  11           0
lane router markers                      0            0
lane setup slack, SS (sign-off)          +42.6 ps     +45.2 ps
lane hold slack (sign-off)               +9.9 ps      +8.7 ps
top router markers after detailed route  1,453        0
top ECO round                            stopped      routed, 0
top setup slack, SS (flow, extracted)    +79.4 ps     +64.3 ps
top hold slack, FF (flow, extracted)     +4.6 ps      +10.4 ps
=======================================  ===========  ===========

The lane's slack changed with its new port budgets as well
(``lane_budgets.rst``).

Cut spacing at the top
----------------------

The whole top run had found one V5 and three V6 markers of the deck
(``V6.S.1-2-3 : Min. spacing between V6 : 45nm`` at 165.73, 210.30 and
others). Each was a pair of vias of one net one track apart (0.064 um), where
the router had jogged by a single track. The router's rules allow that
within a net and the deck does not. A scan of the old top DEF found 2 such
V5 and 7 such V6 pairs, most within a few microns of the lanes' port edges,
where the cramped pin access forced the jogs. The new route has none. Note
that nothing in the router's rules prevents a pair from coming back, so the
top's drc check stays the judge.
