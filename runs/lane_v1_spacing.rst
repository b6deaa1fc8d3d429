Lane sign-off: V1 corner spacing at the grid's stacks
=====================================================

The first whole sign-off of the routed lane passed timing, routing, LVS and
the drop, and failed one DRC rule that stock blocks never break::

   FAIL drc  rule/V1.S.3: 43 of 'Min. corner-to-corner spacing between two V1
        instances, both without a 5 nm M2 end-cap : 30nm' at (132.29, 30.80),
        (106.37, 1.06), (106.37, 2.68) and 40 more

Every marker lies at the left edge of an M5 strap (x = 2.736 + 8.64 n) on a
row boundary, where the grid's stack from the M1 rail to the M5 strap drops
a V1 on an M2 patch no larger than the cut. A signal V1 beside it then meets
it corner to corner. The router's checker does not know the rule, so the
route showed no violation.

The grid now follows the kit's own strategy below M5: an M2 rail over every
M1 rail, joined M1 to M2 along the rows and M2 to M5 at the straps. Every V1
of the grid then has M2 around it. The change reaches back to the grid
stage, so the whole lane was placed, routed and finished again.

==================================  ============  ============
Figure                              M1 rails      M1 and M2
==================================  ============  ============
DRC markers beyond stock (V1.S.3)   43            0
router violations                   0             0
global route overflow               0             0
setup slack, SS (sign-off)          +33.0 ps      +42.6 ps
hold slack, FF (sign-off)           +9.1 ps       +9.9 ps
hold buffers                        1,308         1,407
static drop at TT, worst rail       0.70%         0.43%
sign-off verdict                    FAIL          OPEN
==================================  ============  ============

The second run is open on two pending rows only: the mutant score of the
lane's bench (80% against 85%) and the recorded figures, which need a run
with ``--record``. The DRC deck ran on 39 of the die's 195 windows, as it
does for every die of this size, so the other windows are unchecked.
