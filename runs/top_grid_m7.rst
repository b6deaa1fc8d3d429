Top grid: M7 straps at the lane centerlines
===========================================

The whole top run read 2.86 % on VDD and 3.05 % on VSS with the bumps at
33.6 um, and 1.88 % and 2.21 % at 25.2 um, against the top's 2 % share. The
worst points were the lane centers::

    drop/VSS: 3.0536 % (at most 2), 21.4 mV at u_lane3 (233.952, 64.608)

Cause
-----

The branch currents in ``ir/VSS.current.csv`` show where the drop arises. The
analysis draws each lane's current from the middle of each of its 14 M6
supply pins per net, on the lane's vertical centerline. From there about
2.2 mA per strap runs along the 0.288 um M6 strap to the nearest M7 strap,
3.86 um away with the old 10.24 um M7 pitch::

    M6,233.9520,120.7680,M6,237.8080,120.7680,2.241e-03
    M6,237.8080,120.7680,M7,237.8080,120.7680,1.987e-03

That run is 13.4 squares at 0.38 ohm, about 5 ohm, so it alone takes about
11 mV of the 21.4 mV. The feeds and the M8 and M9 mesh take the rest.

Fix
---

The M7 straps now stand in VDD and VSS pairs 0.672 um either side of each
lane's centerline, at an 8.256 um pitch. The two lane columns are 19 such
pitches apart, so all four lanes get a pair at their centerline, and the gap
of 0.8 um between the pair leaves room for the clock leg to the lane's
clock pin. The grid stage finds the lane centers by query. M7 straps take
13 % of the layer, against 11 % before. M8, M9, the vias and the bumps stay
as they were (16 um bumps on a 25.2 um checkerboard).

The grid, power and ir checks were first run on the new top while the
lane's own run no longer matched its rebuilt GDS, so that run loaded each
lane with 0 W. Its analysis script was run again by hand on the same
database with each lane at the 34.57 mW of the lane's own run. Once the
lane's whole run passed on the final lane, the sign-off's own checks gave
the same figures on the final top::

    drop/VDD: 1.2524 % (at most 2), 8.77 mV at u_lane3 (233.952, 60.32)
    drop/VSS: 1.399 % (at most 2), 9.79 mV at u_lane2 (77.088, 64.608)

==============================  ============  ============
Analysis, bumps at 25.2 um      VDD           VSS
==============================  ============  ============
old grid (sign-off)             1.88 %        2.21 %
new grid (sign-off)             1.25 %        1.40 %
==============================  ============  ============

The worst points are still at the lane centers. The lane's own drop
(0.43 % in its whole run) comes on top, 1.83 % for the worst rail against
the 3 % limit.
