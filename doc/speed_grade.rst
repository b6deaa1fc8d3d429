900 MHz speed grade
===================

Release 1.3 is the engine of release 1.2 at 900 MHz, the controller clock of
DDR5-7200 buffer channels, so the clock period is 1,111 ps. The lane is
``rtl/lane/`` as it stands and the top is the base RTL with the store margin
patch applied to a copy, as the ECO's synthesis reads it. Both levels are
implemented again from synthesis to GDS on release 1.2's lane outline
(146.88 x 120.96 um), die (311.04 x 336.96 um) and top pins. Every target of
the specification must hold at the new period. The ingress input delay (600 ps),
the egress output delay (550 ps), the uncertainties and the clock tree
limits stay in picoseconds. Scan shift stays at 100 MHz.

Before the first layout of the grade, release 1.2's layouts were timed at
1,111 ps. The figures below come from that run, the release 1.2 layouts of
fce51bf re-timed at 1,111 ps, with only the functional period changed and
release 1.2's port budgets kept, unless they are marked as release 1.2's or
the kit's. The run has three parts:

* the lane alone, by the sign-off's timing checks with the grade's limits,
  at SS, TT and FF in both modes
* flat timing of the ECO top with its four lanes, in both modes at SS and FF
* the ECO top with the lanes by their views, by the same checks, and the
  ``power`` and ``ir`` checks at both levels

Every path here is single-cycle with absolute port budgets, so a setup
slack at 1,250 ps is the slack at 1,111 ps plus 139 ps, as release 1.2's
records confirm (lane +112.4 ps, flat lane class +107.8 ps). Hold does not
depend on the period.

What fails at 1,111 ps
----------------------

Setup at SS in functional mode, by class. Shift mode and every FF check
pass. Figures marked flat come from flat timing, the rest from the lane
alone.

==================  ========  ========  ============================================  ==================================
Class               1,250 ps  1,111 ps  Worst path                                    Cause
==================  ========  ========  ============================================  ==================================
lane input port     +112.4    -26.6     ``scan_in[0]`` to ``u_relax.slot_length``     input budget of 1,000 ps
                                        ``[23][5]`` SI
lane output port    +128.8    -10.2     ``u_relax.slot_offset[27][3]`` to             output budget of 750 ps
                                        ``scan_out[0]``
lane output port    +132.4    -6.6      ``u_emit.seq_data[13]`` to ``seq_data[13]``,  output budget of 750 ps and five
                                        five hold buffers in series                   hold buffers
lane reg-to-reg     +121.8    -17.2     ``u_hash.v_value[4]`` to ``m1_byte0[26]``     35-cell adder chain
lane, flat          +107.8    -31.2     the same path in all four lanes               as above, with the top's tree
lane SRAM           +162.0    +23.0     ``u_match.ahead_next[1]`` to                  address path into the window
                                        ``u_window_even`` address
lane clock gate     +280.0    +141.0    ``u_emit.state[1]`` to the trace unit's gate  none
forward pass loop   +362.9    +223.9    ``u_relax.slot_cost[1][0]`` to                none
                                        ``price_cost3[12]``
spine, flat         +182.0    +43.0     ``u_merge.seq_bytes_q[0]`` to ``lane_over``   24 RVT cells after the ECO
top ports, flat     +269.7    +130.7    ``u_merge.buffer_data`` to ``scan_out[15]``   none
ring hop, flat      +819.5    +680.5    ``u_lane1`` ring out to ``u_lane2``           none
lane to spine       +685.9    +546.9    ``u_lane2/u_emit.seq_data[29]`` to            none
                                        ``u_egress.size[44]``
spine to lane       +773.8    +634.8    ``u_dispatch.fill_data[158]`` to ``u_lane2``  none
==================  ========  ========  ============================================  ==================================

Alone, the lane misses on 6 of 9,901 register endpoints (115 ps in all) and
29 of its 91 outputs. Its ten worst endpoints are four ``scan_in`` bits
(-26.6 to -17.0 ps), the hash path (-17.2 ps), ``scan_out[0]`` (-10.2 ps),
``u_trace.sequence_source[0]`` to ``state[1]`` (-9.7 ps) and ``seq_data``
bits from -6.6 ps. Flat timing fails on 24 endpoints, six in
each lane, all inside the lane: two in the hash unit (-31.2 and -8.1 ps), two
in the trace unit (-28.0 and -7.7 ps) and two in the match unit (-2.7 and
-2.4 ps). No path between levels comes within 540 ps of failing.

The ``scan_in`` paths exist in functional mode because the scan flops keep
their setup check on SI. The lane's input budget puts them at 1,000 ps, but in
flat timing ``scan_in`` arrives 851.5 ps after the lane's mean clock. The
output budgets of 750 ps give the top far more than it takes (``seq_data``
159.1 ps, ``scan_out`` 222.9 ps). The port classes are therefore budget
figures, not design faults. The five hold buffers on each ``seq_data`` bit are
there because of the output minimum of -60 ps, and flat timing shows that
the top needs it (-49.5 ps at SS).

The top alone, with the lanes by their views, gives +60.1 ps on
``lane_over`` and +171.9 ps at ``scan_out[15]``, with hold +12.0 ps at FF. It
fails only the minimum period at the four lane clock pins (-31.2 ps), which
is the lane's own worst path carried in its view.

The router's own timer reads the same extraction more pessimistically than
the sign-off: -24.0 ps register to register and -29.0 ps on ``seq_data[13]``
in the lane alone (the flow's own report had +104.2 ps at 1,250 ps). The
flow's targets are set on the router's figures and judge the result by the
sign-off's.

Lane port budgets
-----------------

Every lane port is rebudgeted from flat timing, one set for all four
placements. The figure for each port is the worst over the four lanes and
both corners. Release 1.2's flat run gives the first figures below. The
grade's own top is new and its figures move from one layout to the next (up
to 40 ps on ``ring_out`` and ``fill_valid`` between its first two layouts),
so each maximum leaves at least 45 ps beyond the worst figure of release 1.2
and of the grade's layouts, and each minimum at least 10 ps, rounded out to
10 ps. Maximums depend on the period only through the lane's share of the
cycle, so they follow the flat figures. Minimums are hold figures.

===============  =====  =============  ================  ===============
Port             Dir    1.2, max/min   Flat, max/min     1.3, max/min
===============  =====  =============  ================  ===============
``fill_valid``   in     750 / 30       263.2 / 62.8      340 / 30
``fill_data``    in     750 / 10       285.4 / 39.7      340 / 10
``seq_credit``   in     310 / 30       230.6 / 45.2      330 / 30
``ring_in``      in     310 / 20       293.5 / 31.4      350 / 10
``rst_n``        in     750 / 30       253.2 / 43.2      310 / 20
``scan_in``      in     1,000 / 30     851.5 / 50.7      900 / 30
``fill_credit``  out    190 / -40      176.4 / -11.2     230 / -40
``seq_valid``    out    750 / -20      113.6 / -9.5      230 / -20
``seq_data``     out    750 / -60      159.1 / -49.5     210 / -60
``seq_bytes``    out    120 / -50      82.3 / -43.6      160 / -60
``seq_last``     out    750 / -70      93.6 / -44.3      140 / -70
``ring_out``     out    750 / -10      205.3 / 0.8       300 / -20
``scan_out``     out    750 / -70      222.9 / -49.1     290 / -70
===============  =====  =============  ================  ===============

``scan_en`` keeps 1,150 ps, because functional mode holds it by case
analysis and it times no path. The shift maximums stay at 4,000 and
4,500 ps, and the shift minimums are the functional ones. With this set
each lane port that failed gains at least 100 ps in release 1.2's layout
(``scan_in`` -26.6 ps becomes +73.4 ps), and ``seq_data`` keeps its hold
buffers for the top's hold need. ``make check-port-budgets`` holds the
grade's own flat figures to the set in all four placements. Flat timing
gives no reason to move a lane pin, so the lane pins stay where the
floorplan script puts them.

Register paths: thresholds and sizing
-------------------------------------

With the ports rebudgeted, the lane's misses are the hash, trace and match
paths. Alone, by the router's timer, 4 register endpoints fail, 9 lie within
20 ps and 23 within 40 ps. Their worst paths hold 73 LVT, 136 RVT and 48
SLVT cells. The hash path is already mostly SLVT full adders. What is left on
it is the RVT launch flop ``u_hash.v_value[4]`` (clock to output 110 ps,
fanout 9), an RVT inverter with fanout 6 (61 ps), an RVT OA331 (77 ps) and
12 LVT majority, adder and AO21 cells.

The grade is synthesized again at 1,111 ps, and the layout's repair works
at that period with all three thresholds, so the first remedy is the flow
itself. Where it leaves these cones short, the repair goes in this order: upsize
and duplicate the high-fanout launch and inverter, swap the remaining RVT
and LVT cells of these cones to SLVT, and buffer where a net has more than a
few loads. The flat run costs a
lane path about 7 ps against the lane alone (the top's tree and OCV), so the
lane's target is +20 ps by the router's timer at SS.

* Lane: about 300 to 500 cells to SLVT, which brings the lane from 280 SLVT
  cells (1.2% of 22,933) to at most about 800 (3.5%), far inside the 25%
  share of 5,733.
* Top: ``lane_over`` is all RVT at +43.0 ps flat. If the grade's own top
  ends below +20 ps, about 30 cells on it go to LVT or SLVT. The ECO top holds
  184 SLVT cells of 22,752 (0.8%) against a share of 5,688.

An SLVT cell leaks about 100 times an RVT one (BUFx2: 13.7 nW against
0.14 nW at TT, 71 nW against 1.5 nW at SS and 100 C), so 500 swapped cells
add about 7 uW at TT and 35 uW at SS. That is under 0.1% of the lane's
power. Faster cells also shorten the short paths through them, so the swap
leaves out any cell on a path with less than 30 ps of hold slack at FF. The
paths that set the hold figures end at scan inputs and ports, outside these
cones.

The forward pass's one-cycle loop (the settle decision in ``lane_relax``)
has +223.9 ps at SS. Its worst path runs from ``slot_cost[1]`` through the
compare and the select of precomputed outcomes (``take_match``) to the
price registers, 21 cells deep: 16 SLVT, 3 LVT and 2 RVT. It needs no
grouping, sizing or buffering at 900 MHz, as long as its cells stay fast
after the new synthesis. ``make lane-relax-report`` reads the loop, the
paths out of the loop registers and the slot update (price registers to
the 32 slots, +46.0 ps in release 1.2's lane at 1,111 ps) on the finished
lane, and fails if any of them falls below +100 ps at SS. The next step would
then group ``lane_relax``'s loop and slot registers with their compare.

Hold at FF
----------

Hold at FF passes everywhere and does not move with the period. The lane
alone has +8.1 ps (``scan_in[1]`` into a scan input). Flat, the lane class
has +10.9 ps, the spine +12.5 ps, spine to lane +37.7 ps, lane to spine
+45.5 ps and the ring hop +52.7 ps. Ring hops and lane-to-top links launch
and capture on different H-tree branches, and their setup slack (over
540 ps) gives no reason for faster cells, so they keep RVT.

Hold buffers take 2,111 cells and 179.2 of 3,474.4 um2 (5.16%) in the lane,
and 2,755 cells and 236.6 of 3,488.2 um2 (6.78%) in the ECO top. This leaves
about 168 um2 (about 1,980 buffers of release 1.2's mean size) in the lane
and 112 um2 (about 1,320) in the top inside the 10% share. The repair keeps
release 1.2's hold margins (8 ps in the lane, 5 ps in the top, and inputs
15 ps early at the top), which do not depend on the period.

Clock tree
----------

The targets stay in picoseconds: insertion from the root to any flop at
most 595 ps, skew at most 100 ps and tap arrivals within 15 ps at SS and FF.
The lane keeps its 300 ps from pin to flops, and the H-tree is built by the
same script. In release 1.2's layouts the sign-off finds the top's mean
clock arrival at 332.3 ps at SS and 206.7 ps at FF. It holds the port
registers within 5% of the period of their mean, 55.6 ps at 1,111 ps, and
they lie within 6.0 ps in the lane and 12.0 ps in the top.

Power and IR drop
-----------------

The sign-off's ``power`` and ``ir`` checks ran on release 1.2's layouts with
the grade's limits: the workload at 1,111 ps and the SRAM estimates scaled
by 900/800.

=====================  ==============  ==============  ======
Level                  800 MHz         900 MHz         Limit
=====================  ==============  ==============  ======
lane power, workload   34.89 mW        39.14 mW        none
lane static IR drop    0.43%           0.48% (VDD)     1%
top power, workload    171.3 mW        192.2 mW        none
top static IR drop     1.41% (VSS)     1.59% (VSS)     2%
=====================  ==============  ==============  ======

The lane's power rises by 12%, close to the 12.5% of dynamic power at the
higher clock, because leakage is only 0.91 mW of the 39.14 mW. The top's
figure holds its own 35.6 mW and each lane at 39.14 mW, and its drop is
taken with that lane power, so the two levels add to 2.07% of the 3% rail
budget. Each stays inside its share, so both grids are kept. The SLVT plan
above adds well under 0.1 mW. All power and IR figures are estimates,
because the SRAM models are typical only and their power is the estimate
above.

Figures derived from the period
-------------------------------

Every absolute figure in the functional constraints and the flow settings
was checked at the new period. Those below change. The grade takes them in
its own files and settings, which the 800 MHz builds never read.

=========================================  ===========  ===========
Figure                                     800 MHz      900 MHz
=========================================  ===========  ===========
functional period, lane and top            1,250 ps     1,111 ps
``rst_n`` bound, top, both modes           650 ps       511 ps
lane port maximums                         see above    see above
detailed routing gate, setup at SS         -25 ps       -22 ps
SRAM power, 256x64 / 256x128 / 256x256     1.5 / 2.5 /  1.69 / 2.82 /
                                           5.0 mW       5.63 mW
lane power in the top's grid step, if no   30 mW        40 mW
lane sign-off run exists
period of the top view comparison          1,250 ps     1,111 ps
port register spread allowed (sign-off)    62.5 ps      55.6 ps
=========================================  ===========  ===========

The ``rst_n`` bound follows from the board's 600 ps: 600 + 511 = 1,111 ps,
so assertion still reaches both flops of the synchronizer within one cycle.
In release 1.2's top the path takes 161.6 ps at SS, which leaves 349.4 ps at
the new bound. The synchronizer stays beside the south ``rst_n`` pin, so it
is met by placement alone. The detailed routing gate is 2% of the period at
both levels, read from the SDC. The top view comparison reads the period
from the SDC too. The grid step's lane power is set above the 39.1 mW that a
lane draws at 900 MHz, and the staging SRAMs take their estimate scaled by
900/800. The top's gate on hold (-5 ps), the clock tree's skew and slew
targets, the hold margins, the uncertainties and the port delays do not
depend on the period and stay.

Pins
----

The grade's top floorplan places every signal pin at its position in
release 1.2's pin table (``doc/integration_pins.rst``), and the abstract is
compared with release 1.2's right after the floorplan. Lane pins stay
unless the grade's flat timing gives a reason, which is then written down.

RTL change
----------

An RTL change is the last resort. It needs a 900 MHz report showing that
placement, sizing and thresholds did not close the path, goes in as a patch
applied to a copy as the ECO's does, and gets the equivalence proof and the
locked bench. Release 1.2's layouts give no such reason, since the worst
register path needs about 31 ps and its cone still has about 200 cells that
are not SLVT.
