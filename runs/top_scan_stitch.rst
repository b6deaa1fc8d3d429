Top scan stitching after the lane outline change
================================================

With the lane rederived at 146.88 x 120.96 um, ``make top-place`` stopped at
scan stitching with two unconstrained endpoints::

    Warning: There are 2 unconstrained endpoints.
      u_egress.out_data[166]$_DFFE_PP_/SI
      u_egress.out_data[236]$_DFFE_PP_/SI

Cause
-----

Both flops had been resized to ``SDFHx4_ASAP7_75t_R`` by the timing-driven
global placement, whose last iteration keeps its repairs. The top's stitch
script picked scan flops by cell name from the swap table, which lists only
``SDFHx1`` to ``SDFHx3`` and ``SDFLx1`` to ``SDFLx3``, so the two flops were
left out of every chain and their SI pins stayed open. The new outline only
changed the placement enough for the placer to upsize these two.

==================================  ===============  ===============
Cell                                After scan swap  After placement
==================================  ===============  ===============
``SDFHx1_ASAP7_75t_R``              4,537            4,345
``SDFHx2_ASAP7_75t_R``              1                193
``SDFHx4_ASAP7_75t_R``              0                2
``SDFHx1_ASAP7_75t_L``              2                1
==================================  ===============  ===============

Fix
---

The stitch script now takes every cell with an SI pin, less the reset
synchronizer, as the lane's stitch script already did. The constraint check
at the end of the stage stays as the guard.

=============================  ============  ===========
Figure                         Before        After
=============================  ============  ===========
spine flops in chains          4,539         4,541
unconstrained endpoints        2             0
``top-floorplan-check``        not reached   PASS
``early-top``                  not reached   PASS (lock, placement, exceptions, constrained, sdc)
=============================  ============  ===========
