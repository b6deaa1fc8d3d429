Lane port budgets from flat timing
==================================

The lane was first built with 750 ps max and 50 ps min at every port in
both modes. Flat timing across both levels (``top_flat_timing.rst``)
proposed one set for all four placements, the worst port over the four
lanes and both corners with 10 ps on the safe side.

The sign-off holds each SDC's ``-min`` to at most the entry's first value
and its ``-max`` to at least the second, and a named entry may only tighten
the ``*`` entry. The ``*`` entry of each mode therefore carries the loosest
values of the set, and each port's own entry gives its budget exactly. With
that, no value of the proposal is rejected.

First try and second flat run
-----------------------------

The lane was rebuilt with the proposal as it stood, and the top on it. Flat
timing of that pair (``make top-flat-timing``) then gave other figures at
several ports, because the top itself had changed (port strip, stitch order,
grid). The proposal was not safe there:

===============  =====  =============  ===========  ==============  ============
Port             Dir    Proposed max   Flat max     Proposed min    Flat min
===============  =====  =============  ===========  ==============  ============
``fill_valid``   in     280            293.0        50              64.8
``fill_data``    in     280            275.1        30              41.8
``seq_credit``   in     270            246.9        40              44.7
``ring_in``      in     310            293.8        20              35.1
``rst_n``        in     240            246.0        40              48.2
``scan_in``      in     440            898.6        40              62.4
``fill_credit``  out    190            152.8        -20             13.9
``seq_valid``    out    130            121.6        -10             -1.0
``seq_data``     out    120            146.7        -50             -43.9
``seq_bytes``    out    120            84.8         -50             -36.3
``seq_last``     out    70             90.7         -50             -34.6
``ring_out``     out    240            249.8        0               7.0
``scan_out``     out    960            233.4        70              -34.4
===============  =====  =============  ===========  ==============  ============

A lane's ``scan_in`` now comes straight from the top's ``scan_in`` port with
its 600 ps input delay, and its ``scan_out`` feeds the first flop of a spine
segment (``top_scan_order.rst``), so the scan figures moved most.

Budgets now
-----------

A proposed value is kept only where the second flat run stays at least
10 ps inside it. A maximum that fails that goes back to 750 ps. A minimum
cannot go back to 50 ps, since every flat minimum but ``fill_valid`` and
``scan_in`` lies below 50 ps, so it takes the second run's own figure with
its 10 ps. ``scan_in`` needs a maximum above 750 ps (910 ps).

===============  =====  ========  ========  ===============
Port             Dir    Max, ps   Min, ps   Before
===============  =====  ========  ========  ===============
``fill_valid``   in     750       50        750 / 50
``fill_data``    in     750       30        750 / 50
``seq_credit``   in     270       30        750 / 50
``ring_in``      in     310       20        750 / 50
``rst_n``        in     750       30        750 / 50
``scan_en``      in     750       50        750 / 50
``scan_in``      in     910       50        750 / 50
``fill_credit``  out    190       -20       750 / 50
``seq_valid``    out    750       -20       750 / 50
``seq_data``     out    750       -60       750 / 50
``seq_bytes``    out    120       -50       750 / 50
``seq_last``     out    750       -50       750 / 50
``ring_out``     out    750       -10       750 / 50
``scan_out``     out    750       -50       750 / 50
===============  =====  ========  ========  ===============

The ``shift`` maximums stay at 4,000 ps. Hold does not depend on the period,
so the ``shift`` minimums are the same as the functional ones. A negative
output minimum asks the lane to hold that output so long after its mean
clock edge.

Result
------

Lane and top were rebuilt on these budgets and timed flat again. Every port
of every lane stays inside its budget at both corners, and no flat path
fails in either mode. Six figures lie within 10 ps of their budget, so the
next rebudget should start from this run:

===============  =====  ===========  ===========  ==============
Port             Dir    Flat max     Flat min     Budget
===============  =====  ===========  ===========  ==============
``fill_data``    in     264.9        34.9         750 / 30
``seq_credit``   in     264.6        48.6         270 / 30
``scan_in``      in     907.8        63.1         910 / 50
``seq_valid``    out    68.6         -15.7        750 / -20
``seq_bytes``    out    83.3         -47.4        120 / -50
``seq_last``     out    37.1         -47.6        750 / -50
===============  =====  ===========  ===========  ==============

=================================  ============  ============  ============
Figure (lane, flow, extracted)     750 / 50      proposal      now
=================================  ============  ============  ============
setup slack, SS                    +37.3 ps      +96.4 ps      +39.3 ps
hold slack, FF                     +9.8 ps       +9.1 ps       +8.8 ps
hold buffers, share of cell area   3.5 %         5.1 %         4.7 %
=================================  ============  ============  ============

Between the first and the third flat run the top's own figures at a port
moved by up to 30 ps, with the top's layout and not with the budgets. A set
that holds each port to 10 ps is therefore not reached by repeating the
loop. Crosstalk stays unchecked by the flow and the sign-off.

Rebudget for the scan ports
---------------------------

``make signoff`` now holds every lane port's flat figures to its budget
(``final_floorplan.rst``). That check found the scan ports over their
budgets in ``shift`` and ``scan_en`` untimed, and the next layouts moved
four minimums and ``seq_credit``'s maximum to within a few ps of theirs.
The scan budgets now carry the top's own scan budget and the spine's delay
(1,000 ps for ``scan_in`` and 940 ps for ``scan_en`` in ``func``, 4,500 ps
for both in ``shift``), and the minimums of ``fill_valid``, ``fill_data``,
``scan_out`` and ``seq_last`` and the maximum of ``seq_credit`` were widened
by 20 to 40 ps. The final margins are in ``final_floorplan.rst``.

Ring hop split
--------------

A ring hop runs from one lane's ``ring_out`` register straight to the next
lane's ``ring_in`` register, with only channel wire between them. A lane
that meets its own budgets meets every hop only when the two budgets add up
to the cycle and the wire:

``O + I >= T - u + W``

where ``O`` is ``ring_out``'s output maximum, ``I`` is ``ring_in``'s input
maximum, ``T`` the period, ``u`` the setup uncertainty and ``W`` the hop's
wire. The earlier sets promised the same part of the cycle to both lanes:

==========================================  =====  =====  ========  ========
Set                                         O      I      O + I     T - u
==========================================  =====  =====  ========  ========
``constraints/`` (800 MHz)                  750    310    1,060     1,215
``constraints/low_power/``                  750    360    1,110     1,215
``constraints/grade_900/``                  300    350    650       1,076
==========================================  =====  =====  ========  ========

Flat timing passed with them only because the pin registers are much faster
than their budgets. Release 1.6 splits the hop's 1,215 ps once, from the
figures of the low-power revision's flat timing (``ring_in`` arrival at most
314.5 ps, the outside's share after ``ring_out`` at most 249.8 ps, so the
hop's wire is under 250 ps):

======================================  ======  ================================================
Share                                   ps      Budget
======================================  ======  ================================================
driving lane, clock to ``ring_out``     400     ``ring_out`` output maximum 1,215 - 400 = 815
channel wire                            300
receiving lane, ``ring_in`` to D        515     ``ring_in`` input maximum 400 + 300 = 700
======================================  ======  ================================================

``O + I`` = 815 + 700 = 1,515 ps = 1,215 + 300, so any hop whose wire and
clock difference between the two lanes come to 300 ps or less meets setup
when both lanes meet their budgets. The minimums were left as they were: the
driving lane holds ``ring_out`` 10 ps past its mean edge (minimum -10 ps) and
the receiving lane assumes 20 ps (minimum 20 ps), so a hop's wire must cover
10 ps and the clock difference, which flat timing checks on every hop
(design review E1). The top's own hops, from its ring unit to lane 0 and
from lane 3 back, are timed at the top on the lanes' views.

On release 1.6's layouts (``reset_entry.rst``) every hop meets both:

===============  =====  ==========  ===========  ==========  ===========
Port             Dir    Flat max    Budget max   Flat min    Budget min
===============  =====  ==========  ===========  ==========  ===========
``ring_in``      in     292.9       700          35.6        20
``ring_out``     out    212.8       815          -6.4        -10
===============  =====  ==========  ===========  ==========  ===========

Flat timing gives the ring hops +813.7 ps setup at SS and +47.5 ps hold at
FF.

Only release 1.6's set carries the split (``constraints/release_1_6/``,
``signoff/ops_lane_release_1_6.toml``). The other sets stay as their
releases built them.
