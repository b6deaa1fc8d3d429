First synthesis and the relaxation width
========================================

The first synthesis of the whole lane RTL counted the cells against the
plan's 26,000 per lane and 14,000 for the top logic. Synthesis ran at SS
with scan-ready flops and every register kept under its RTL name.

==========================  ========  ===========  ==============  ===========
Level                       W         Cells        Registers       Commit
==========================  ========  ===========  ==============  ===========
lane, first full RTL        16        20,040       4,694           before 4d5a355
lane                        16        19,418       4,625           509d340
lane                        32        19,495       4,625           2a1af6a
top logic, lanes as boxes   n/a       14,824       4,543           0e53faf
==========================  ========  ===========  ==============  ===========

The lane came out about a quarter under the plan. The forward pass prices a
settled node's matches in the cycles after it settles, so ``W`` sets only the
width of a price stage and moves the count little. Trial syntheses of
``lane_relax`` alone gave 3,946 cells at 16 and 4,382 at 32. ``W`` was set to
32, the legal value nearest the planned size. No logic was added to reach a
size.

With ``W`` = 32 every match up to the largest sufficient length (32 bytes,
29 lengths) is priced in one cycle, so the forward pass never holds a
position. The bench's cycle figures did not change (``lane_cycles`` 18,148),
because the finder sets the pace.

The lane outline was derived from the synthesized area, 3,017 um2 of cells
after the scan swap and 6,320 um2 of SRAM, at 53% utilization: 17,617 um2,
rounded to 146.88 x 120.96 um (17 x 14 steps of 8.64 um, the least common
multiple of the site, the row and the M1 to M9 pitches).

Not run here: synthesis at other corners, and any count after the clock tree.
