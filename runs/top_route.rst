Top from the tree to GDS
========================

The top was taken from its detailed placement through the H-tree, repair,
global route, detailed route, a routed ECO round and the finish to GDS, on
the lane's routed views, with ``make top-final top-gds`` at 4 threads. The
whole flow from the floorplan takes about 3.5 minutes.

Slack by stage
--------------

Worst slack in ps, timed by the lane's Liberty views. Before the tree the
clocks are ideal; the tree's line is before repair; the last three lines
are on extracted parasitics.

======================  ========  ========  =======  =======  ==========
Stage                   Setup SS  Setup FF  Hold SS  Hold FF  Hold TNS FF
======================  ========  ========  =======  =======  ==========
detailed placement      +88.0               +7.9
clock tree              +31.6     +240.2    -9.8     -19.5    -8,875
repair                  +56.2     +264.0    +32.5    +5.2     0
global route            +70.5     +278.1    +14.1    -2.1     -2.3
global route, repaired  +32.8     +278.2    +41.8    +6.6     0
detailed route          +80.1     +296.4    +39.6    +4.5     0
final                   +79.4     +296.4    +39.6    +4.6     0
======================  ========  ========  =======  =======  ==========

TNS for setup is 0 at every stage after the tree. Hold buffers are 5.7% of
the standard-cell area and SLVT cells 1.4%. Stage times at 4 threads: global
placement 14 s, clock tree 18 s, repair 20 s, global route 25 s, detailed
route 78 s, ECO 14 s, finish 9 s, GDS 13 s.

Global route had no overflow: 32 gcell edges (22 after repair) go over the
adjusted capacity, and all of them still have free tracks. They sit at the
south-west corner of ``u_ingress_ram1``, where the SW lane's pins meet the
arm.

Router markers at the lane port edges
-------------------------------------

Detailed routing leaves 1,453 markers, all but eight within 0.4 um of the
four lanes' port edges::

    Violations left: 1264 Metal Spacing on M6, 176 Metal Spacing on M5, 7 Cut Spacing on V6,
    2 Lef58EolKeepOut on M2, 1 Corner Spacing on M4, 1 Cut Spacing on V5, 1 Lef58EolKeepOut on M4,
    1 Lef58SpacingEndOfLine on M2.
    Metal Spacing | net:net545 inst:u_lane2 | (71.589, 123.216) - (71.658, 123.248) on Layer M6

The router reaches each lane pin (an M5 strip of 0.024 x 0.384 um at the
edge) with a via up to M6 on the open M6 track at 0.192 um. The abstract
leaves that track open with exactly the least spacing to its M6 shapes on
either side, which a via's landing with its line ends does not meet, and it
leaves 0.032 um of M5 beside each pin, which a via's enclosure does not meet.
The counts are the same with any of these changes on the top's side:

==================================================  =======
Try                                                 Markers
==================================================  =======
as built (earlier layout)                           1,445
M6 routing obstruction over a 0.6 um strip          1,442 (shorts instead)
M6 and M7 closed to global routes near the edges    1,442
vias kept inside pins on M5                         1,444
abstract with M5 and M6 open in the first 0.6 um    0
==================================================  =======

The last try used a scratch copy of the lane abstract and routed clean. In
the lane's own layout, 368 M5 segments and 4 M6 segments lie in that strip,
all of them on the pin nets but the M6 ones. The fix belongs in the lane's
abstract and flow: keep lane M6 out of the first 0.6 um of the port edge,
and show M5 and M6 there as the layout has them. Until then the routed ECO
round cannot route, because the router stops once the count no longer
falls (DRT-9976), and post-route timing stays as routed.

Static IR drop
--------------

``make top-ir`` loads each lane with the 34.57 mW of the lane's own sign-off
run (SRAMs included), the staging SRAMs with 5 mW each and the spine's logic
by toggle rates, and feeds the grid at the bump sites of each net. The
sign-off configuration now feeds the top's grid at the same bumps, on the
M9 straps under each, instead of at every strap.

The whole sign-off, with the bumps at 33.6 um and one source point on each
strap under a bump, read 2.86 % on VDD and 3.05 % on VSS, worst at the lane
centers. Nine points along each strap changed nothing, so the drop is not at
the feeds. With the bumps at 25.2 um the same analysis, run again on the
same grid, reads 1.88 % and 2.21 %. ``make top-ir`` reads far less on the
same grid and bumps, and we have not yet found why. One difference is where
each analysis puts a lane's current, which the sign-off reports at the
lane's center:

==============================  ========  ========
Analysis                        VDD       VSS
==============================  ========  ========
sign-off, bumps at 33.6 um      2.86 %    3.05 %
sign-off's model, bumps 25.2    1.88 %    2.21 %
``make top-ir``, bumps 25.2     0.52 %    0.61 %
==============================  ========  ========

The lane's own run gives 0.43 % inside the lane. VSS at the top stays over
its 2 % share by the sign-off's model. The next steps are denser M7 straps
over the lanes, where the lanes' current enters, and checking how the
sign-off places a lane's current.

Whole sign-off
--------------

One whole top run was made on the layout before the bump change, after the
lane's whole run (OPEN). The timing groups, lvs, placement, grid, macros,
antenna, power, corners, parasitics, crossings, structure and size pass.
Open or failing:

* routing: the 1,453 markers at the lanes' port edges above;
* drc: one V5 and three V6 cut spacing markers at signal vias near the arm's
  north edge;
* ir: as above;
* equiv and rtl: the 16 lane ``scan_in`` pins, which the top's stitching
  feeds from spine segments;
* gatesim: an assertion in ``u_lane3``'s ``lane_emit`` (seven sequence
  credits held) two cycles into every test, on the synthesized netlist too;
* mutants: 25 of 30 caught (83 %, against 85 %);
* levels: the lane's run is OPEN;
* record: no recorded figures yet.
