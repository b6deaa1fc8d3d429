First placement of both levels
==============================

Both levels were taken from the full RTL through floorplan, grid, scan swap,
global placement, scan stitching and detailed placement at the real clock,
1,250 ps. Timing is at SS with scan flops, clock gates, 5% derates and the
35 ps setup uncertainty in, and with ideal clocks, because no tree exists yet.

Lane
----

The lane outline is 146.88 x 120.96 um (``runs/first_synthesis.rst``). Its
seven SRAMs stand in one row under the far edge, facing in pairs across 6 um
channels, and every port register sits within a few microns of its pin.

======================  ==============  ==================
Figure                  After global    After detailed
======================  ==============  ==================
worst setup slack       +43.9 ps        +76.7 ps
setup TNS               0               0
worst hold slack        n/a             -1.1 ps (ideal)
cell utilization        52.6% planned   54.4%
SLVT share              n/a             3.4%
scan chains             n/a             1,156 to 1,157 flops, 4 chains
======================  ==============  ==================

Commit 2a1af6a, ``make lane`` at 4 threads, 3.5 minutes from a clean build.

The worst path is the hash's constant multiply, a ripple of full adders from
``u_hash.v_value`` into ``u_hash.m1_byte1`` (+76.7 ps). The forward pass's
settle loop comes next at +169.9 ps, then the trace's adder into the node
SRAM address. The stitched netlist was proved equal to the RTL with
``scan_en`` at 0.

Worst setup path at SS (excerpt)::

    Startpoint: u_hash.v_value[0]$_DFFE_PP_
    Endpoint: u_hash.m1_byte1[23]$_DFFE_PP_
     99.6   99.6 v u_hash.v_value[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
     28.8  211.4 v _27793_/CON (FAx1_ASAP7_75t_L)
     33.6 1041.2 v _27873_/CON (FAx1_ASAP7_75t_L)

Top
---

The first top placement ran on a lane abstract of 155.52 x 120.96 um, before
the lane outline was rederived. Setup slack after detailed placement was
+117 ps (+127.6 ps in ``func``), TNS 0, and hold +9.8 ps with ideal clocks.
The worst functional paths were the stored copy's address and data across
the spine arm, from ``u_merge.copy_slot`` to ``u_egress_ram0``. The
floorplan check passed on every item, lane utilization 51.9% and all 3,068
lane pins and reserved M6 tracks on the top's grid in all four placements.

With the rederived lane (146.88 um wide) the top's scan stitching stopped on
two unconstrained scan inputs in ``u_egress``. That failure is open.

Not run: clock tree, routing, hold repair and extraction at either level.
