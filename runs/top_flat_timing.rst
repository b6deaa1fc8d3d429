Flat timing across both levels and the lane budgets
===================================================

``make top-flat-timing`` reads the top's final netlist and the lane's, links
them, reads the top's extracted parasitics and the lane's under each of
``u_lane0`` to ``u_lane3`` by instance path, and times the top's constraints
with the lane SRAMs' own derates, in one session for each mode and corner.
The lane's parasitics are extracted from its finished database by the top's
flow. Paths are classed by the levels of their start and end.

Results
-------

Worst slack in ps on the routed top and the routed lane. No endpoint fails in
either mode at either corner.

=================  ========  ========  ========  ========
Class              Setup SS  Setup FF  Hold SS   Hold FF
=================  ========  ========  ========  ========
inside a lane      +37.3     +591.8    +33.9     +9.8
ring hop           +797.9    +1,015.1  +137.4    +53.1
lane to spine      +833.1    +1,024.9  +79.9     +38.8
spine to lane      +705.3    +976.9    +111.0    +34.0
inside the spine   +117.8    +651.3    +47.3     +12.2
ports              +86.9     +372.1    +34.2     +7.6
=================  ========  ========  ========  ========

The shift mode gives the same hold figures, since the scan inputs of the
flops keep their checks in both modes, and over 8.7 ns of setup slack.

The worst ring hop for hold runs from ``u_lane0`` (NW) to ``u_lane1`` (NE)
across the channel, from the west legs of the H to the east ones (+53.1 ps
at FF). The worst links for hold are the lanes' sequence data into
``u_merge`` and the fill data out of ``u_dispatch``, both near +35 ps at FF.

Lane port budgets
-----------------

For every port of every lane, the delay that the outside takes is counted
from the mean clock arrival at that lane's registers, as the lane's own
constraints count it. Inputs give their latest and earliest arrival less
that mean. Outputs give the period, the mean and the setup uncertainty less
the required time for setup, and the mean and the hold uncertainty less the
required time for hold. The worst over the four lanes, both corners and the
bits of a bus, with 10 ps added on the safe side and rounded outward to
10 ps, gives one set for all four placements (``lane_budgets.rpt``).

=================  =====  =========  =========  ==========  ==========
Port               Dir    Flat max   Flat min   Budget max  Budget min
=================  =====  =========  =========  ==========  ==========
``fill_valid``     in     267.6      60.7       280         50
``fill_data``      in     263.0      40.7       280         30
``fill_credit``    out    173.3      -3.9       190         -20
``seq_valid``      out    116.5      6.5        130         -10
``seq_data``       out    104.6      -35.3      120         -50
``seq_bytes``      out    101.4      -34.9      120         -50
``seq_last``       out    50.2       -34.8      70          -50
``seq_credit``     in     255.3      51.7       270         40
``ring_in``        in     294.2      33.1       310         20
``ring_out``       out    224.3      10.1       240         0
``rst_n``          in     224.0      53.3       240         40
``scan_in``        in     427.1      59.9       440         40
``scan_out``       out    944.5      89.1       960         70
=================  =====  =========  =========  ==========  ==========

The lane constraints now give 750 ps max and 50 ps min on every port. The
new maximums are well below that except ``scan_out``, whose path ends at the
top's ``scan_out`` pins with their 550 ps output budget. Every new minimum
but ``scan_out`` (70 ps) and ``fill_valid`` (50 ps) is below 50 ps, so the
lane's own hold checks become stricter on those ports. A negative output
minimum asks the lane to hold its output that long after its mean clock
edge. These numbers are for the lane's owner to take into
``constraints/ops_lane_*.sdc``.

Not checked: a second layout of the lane with the new budgets, and
crosstalk, which neither the flow nor the sign-off models.
