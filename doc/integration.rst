Integration notes
=================

``ops_top`` is one Chingola-OPS engine as a hard macro: the spine with its
four staging SRAMs and the four hardened lanes (``ops_lane``) in a 2x2
array. The chip places it eight times. It has one clock (``clk``, 800 MHz,
or 900 MHz in the grade of release 1.3), one reset (``rst_n``), the 256-bit
ingress stream on the west edge, the 256-bit egress stream on the east
edge, and clock, reset and 16 scan chains on the south edge. The ports and their behaviour are specified in
``interface.rst``.

Release 1.6 is the engine that is handed off, and its section comes first.
The other layout figures are from the final layout of commit 093a7d9, whose
DEF is the hand-off ``build/ops_top/final/ops_top.def``, and from flat timing
and the clock report on that layout. Sign-off figures on this layout come
from the release run (``runs/release.rst``). Where a figure is from an
earlier layout, its row names the run.

Release 1.6
-----------

Release 1.6 is release 1.5's spare engine with the keep bits in its RTL,
laid out in full from its own copy of the sources (``runs/reset_entry.rst``).
For chip integration:

* Reset entry: ``in_ready`` and ``out_valid`` are 0 from the first rising
  edge of ``clk`` after ``rst_n`` falls, so only that edge can still complete
  a transfer (``interface.rst``, Reset). Releases 1.0 to 1.5 kept both up for
  three edges. Release latency is unchanged.
* What does not differ: the function at the ports, the keep bits and the
  store margin included, is release 1.5's. The outline, the pins and their
  order are the pin table's below, which the floorplan places and ``make
  top-pins-check`` and ``pin-table-check`` compare with the layout. The
  abstract's pins, supplies and obstructions pass ``make views-check``. Its
  ``ops_top.lef`` was not compared with release 1.5's, whose build the
  release no longer makes.
* The views, GDS, netlist, parasitics and hand-off constraints are release
  1.6's own, built under ``build/release_1_6/views`` by ``make signoff``, and
  must not be mixed with an earlier release's. The scan chains keep their
  ports and order, with 1,441 to 1,443 flops each.
* An engine draws 116.3 mW and a lane 23.16 mW on the sustained workload
  (sign-off ``power``, estimates on the SRAM model).

The clock of release 1.6, from the flat clock report on its final layout
(``make top-clock-report``). Each pair of legs carries one pad toward the
latest branch, so the lanes' pins arrive 132 ps after the H root, within the
plan's 410 ps from the root to a lane flop:

=========================================  ==========  ==========  ==========
Clock figure, ps                           SS          FF          Target
=========================================  ==========  ==========  ==========
insertion, pin to the latest clock pin     396.6       257.6       595
earliest clock pin, early arrival          285.5       183.1
mean late arrival, spine flops             357.1       221.5
mean late arrival, lane flops              344.8       223.2
global skew                                62.5        46.7        100
tap spread on the bar                      0.3         0.3         15
lane clock pin spread                      3.0         3.2         15
H root to lane flop                        340.6                   410
=========================================  ==========  ==========  ==========

The hand-off constraints count the port budgets from
``u_ingress.data_q[104]$_DFF_P_/CLK``, whose midway arrival is 330.6 ps (SS)
and 206.7 ps (FF) after the ``clk`` pin.

Release 1.2
-----------

Release 1.2 reads configuration bits ``[18:16]`` as the store margin ``M``
(``interface.rst``), which release 1.1 ignored. A host that leaves them at
0 sees release 1.1's behaviour, and one that wrote junk there must clear
them. The margin was added to release 1.1's routed top as a functional ECO
(``runs/eco_margin.rst``), so for chip integration:

* The outline, the pins, their order and the supply straps are release
  1.1's. The abstract ``ops_top.lef`` built from the ECO's database equals
  release 1.1's apart from its header (``make eco-margin-lef-compare``), and
  the pin table below is unchanged.
* The GDS, netlist, parasitics, hand-off constraints and Liberty views are
  new and must replace release 1.1's. They are built by ``make
  signoff-eco-margin`` under ``build/eco_margin/views``.
* The lanes are unchanged, with release 1.1's GDS, views and sign-off.
* The 21 new flops joined the chains that were shortest, so every chain now
  holds 1,441 or 1,442 flops, and five chains changed their polarity (the
  Scan section lists both releases).

Layout and timing figures below are release 1.1's unless a row names the
ECO. The ECO's own figures are in ``runs/eco_margin.rst`` and
``runs/release.rst``.

Release 1.3: the 900 MHz grade
------------------------------

Release 1.3 adds a 900 MHz grade of release 1.2's engine, for buffer
channels whose controller clock is 900 MHz (``doc/speed_grade.rst``,
``runs/grade_900.rst``). Its function, store margin included, is release
1.2's. Both levels were implemented again at 1,111 ps, so for chip
integration:

* The outline, the pins, their order, the supply pins and the obstructions
  are release 1.2's. The floorplan places every signal pin from the pin
  table below, the pins are compared with it after the grid stage (``make
  top-pins-check``), and the grade's ``ops_top.lef`` equals release 1.2's
  apart from its header (``make grade-900-lef-compare``). Either grade fits
  the same hole.
* ``clk`` runs at 900 MHz (1,111 ps). The ingress and egress budgets stay
  600 ps in and 550 ps out. ``rst_n``'s paths inside the engine are bounded
  to 511 ps, so that with the board's 600 ps an assertion reaches both
  synchronizer flops within one cycle.
* The GDS, netlist, parasitics, Liberty views and hand-off constraints are
  the grade's own, built under ``build/grade_900/views`` by the grade's
  sign-off (``make signoff-grade-900``). They must not be mixed with release
  1.2's. The grade's views give a clock range of 269.2 to 358.7 ps at SS and
  171.9 to 228.0 ps at FF, within 0.5 ps of flat timing.
* The lanes are implemented again too, with the same abstract and pins as
  release 1.2's lanes but their own GDS and views.
* The scan chains keep their ports and their order through the lanes, but
  their lengths and polarities are the grade's own: 1,441 to 1,443 flops,
  so the longest chain needs 1,443 shift cycles (scan shift of the release
  run, ``runs/release.rst``).
* An engine draws about 12% more power at 900 MHz (lane 39.1 mW against
  34.9 mW on the sustained workload). The sign-off's IR drop of each level
  is in ``runs/release.rst``, inside the 1% and 2% shares.

Release 1.5: spare cells and keep bits
--------------------------------------

Release 1.5 is release 1.4's low-power engine with spare cells at both
levels (the spare base), and with keep bits in the configuration packet,
added to the spare top as a metal-only ECO (``doc/eco_keep.rst``,
``runs/spares.rst``, ``runs/eco_keep.rst``). The ECO top, with the spare
lanes, is what release 1.5 hands off. For chip integration:

* What differs: bits ``[3]``, ``[14]`` and ``[19]`` of a configuration
  packet now keep the chain depth, the sufficient length and the store
  margin as they stand (``doc/interface.rst``). A controller that sends 0
  there sees release 1.4's behaviour.
* Each lane carries 32 groups of 29 spare cells and the spine 57 (inverters,
  buffers of two strengths, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AO21,
  OA21, AOI22, OAI22, AO32, XOR2, XNOR2 and one scan flop), with their inputs
  on tie cells. Every logic cell of a lane, and of the spine outside its
  channels and port edges, has a group within 25 um. A later change of the
  engine can be made in metal on them; the spare flops are clocked and stand
  outside the scan chains.
* The keep-bit ECO changed the masks of M2 to M5 and V1 to V4 against the
  spare base; every cell, M6 to M9, V5 to V8 and the clock tree are the
  base's. It used six of the spine's 1,653 spare cells.
* What does not differ: the outline, the pins, their order, the supply pins
  and the obstructions are release 1.2's, and the ECO top's ``ops_top.lef``
  equals release 1.2's apart from its header (``make eco-keep-lef-compare``).
  The scan chains keep their ports, order, lengths (1,441 to 1,443 flops)
  and polarities. Timing and power move within the figures of
  ``runs/spares.rst``: an engine draws 116.2 mW and a lane 23.10 mW on the
  sustained workload (115.6 mW and 23.02 mW in release 1.4). The views, GDS,
  netlist and parasitics of both levels are release 1.5's own, built under
  ``build/eco_keep/views`` by ``make signoff-eco-keep``, and must not be
  mixed with release 1.4's.

Release 1.4: the low-power revision
-----------------------------------

Release 1.4 is release 1.2's engine at 800 MHz with each SRAM's clock gated
on its access (``doc/power_recovery.rst``, ``runs/low_power.rst``). Both
levels were implemented again from a patched copy of the RTL, so for chip
integration:

* The outline, the pins, their order, the supply pins and the obstructions
  are release 1.2's. The floorplan places every signal pin from the pin
  table below, and the revision's ``ops_top.lef`` equals release 1.2's
  apart from its header (``make low-power-lef-compare``). The revision
  drops into release 1.2's hole.
* The function, store margin included, is release 1.2's at the ports. A
  gated SRAM's output holds its last value between accesses where release
  1.2's gave an undefined one, which the design never reads.
* An engine draws 115.6 mW on the sustained workload and a lane
  23.02 mW, against 171.3 mW and 34.89 mW in release 1.2 (sign-off
  ``power``, typical corner, with the specification's SRAM estimates). Each
  of the 32 SRAM clock pins now switches only in cycles with an access. The
  static drop is 0.37% in a lane and 0.93% at the top.
* The GDS, netlist, parasitics, Liberty views and hand-off constraints are
  the revision's own, built under ``build/low_power/views`` by ``make
  signoff-low-power``. They must not be mixed with release 1.2's. The
  revision's views give a clock range of 274.4 to 395.8 ps at SS and 179.6
  to 249.1 ps at FF, within 0.5 ps of flat timing.
* In test, each SRAM's gate takes ``scan_en`` as its test input, so in
  shift every macro is clocked in every cycle, as in release 1.2. The
  capture cycle uses the functional gate. The scan chains keep their ports
  and order, with lengths and polarities of the revision's own: 1,441 to
  1,443 flops, so the longest chain needs 1,443 shift cycles (scan shift of
  the release run, ``runs/release.rst``).
* The lanes are implemented again, with release 1.2's abstract and pins
  but their own GDS and views.

The rest of these notes describe release 1.2's layout unless a row names
the grade, the low-power revision or release 1.5.

Outline and origin
------------------

The die is 311.04 x 336.96 um (104,808 um2), 36 x 39 steps of 8.64 um,
which is the least common multiple of the site, the row height and the M1
to M9 pitches. The origin is the die's lower left corner, at (0, 0) in the
DEF, and every figure below is in that frame. Rows and cells start 1.08 um
inside each edge. Every track from M4 up starts on the die edge, at a pitch
of 0.048 um on M4 and M5, 0.048 um (x) and 0.064 um (y) on M6, 0.064 um on
M7 and 0.08 um on M8 and M9. A placement whose origin lies on a multiple of
0.96 um from the chip's track origin therefore keeps every pin and strap on
the chip's tracks.

=======================  ============  ===============================  ==============================
Instance                 Orientation   Lower left, um                   Upper right, um
=======================  ============  ===============================  ==============================
``u_lane0`` (NW)         R0 (N)        (3.648, 213.504)                 (150.528, 334.464)
``u_lane1`` (NE)         MY (FN)       (160.512, 213.504)               (307.392, 334.464)
``u_lane2`` (SW)         MX (FS)       (3.648, 2.496)                   (150.528, 123.456)
``u_lane3`` (SE)         R180 (S)      (160.512, 2.496)                 (307.392, 123.456)
``u_ingress_ram0``       MY (FN)       (3.618, 126.468)                 (36.868, 210.468)
``u_ingress_ram1``       R0 (N)        (63.882, 126.468)                (97.132, 210.468)
``u_egress_ram0``        MY (FN)       (213.894, 126.468)               (247.144, 210.468)
``u_egress_ram1``        R0 (N)        (274.158, 126.468)               (307.408, 210.468)
=======================  ============  ===============================  ==============================

The spine's east-west arm lies between y = 123.456 and 213.504 um, and the
north-south channel between the lane columns is 9.98 um wide (x = 150.528
to 160.512 um).

Pins
----

Every signal pin is on the die edge, on M4 for the west and east edges and
on M5 for the south edge. The north edge has no pins. The pins were placed
by the pin placer within the spine's arm (west and east) and within the
channel (south), so no wire from a pin crosses a lane. Only ``clk`` is
placed by hand, on the M5 track at the die's vertical centerline. The data
buses are therefore not in bit order, and their bits are listed one by one.

The table below is generated from the final top DEF by
``scripts/pin_table.py`` (``make pin-table``). ``make pin-table-check``
fails when the committed table differs from a fresh one, and
``make pin-table-check-bad`` shows that it does, on a DEF copy with ``clk``
moved by one track. The script also fails on a DEF without pins and on a
pin that touches no edge.

.. include:: integration_pins.rst

Supplies and power grid
-----------------------

The supply pins are the top's M9 straps, 36 of ``VDD`` and 36 of ``VSS``,
1.6 um wide and 8.64 um apart for each net, running the full height of the
die (pin table above). The chip connects its bumps or its own grid to them.
There is one supply pair and one voltage domain.

=====  ==============  ============================  ======================================
Level  Layer           Straps                        Use
=====  ==============  ============================  ======================================
lane   M1, M2          0.018 um follow-pin rails     rows
lane   M5              0.12 um, 8.64 um per net      across rows and lane SRAMs (M4 rails)
lane   M6              0.288 um, 8.64 um per net     lane supply pins, reached from top M7
top    M1, M2          0.018 um follow-pin rails     spine rows
top    M5              0.12 um, 4.32 um per net      spine cells, staging SRAM M4 rails
top    M6              0.288 um, 8.64 um per net     spine
top    M7              0.544 um, 8.256 um per net    whole die, lanes included
top    M8              1.6 um, 8.64 um per net       mesh
top    M9              1.6 um, 8.64 um per net       mesh and supply pins
=====  ==============  ============================  ======================================

The grids are built by ``flow/ops_lane/pdn.tcl`` and ``flow/ops_top/pdn.tcl``.
The M7 straps stand in VDD and VSS pairs 0.672 um either side of each lane's
vertical centerline, because a lane's current enters along its M6 straps
and the worst drop was on the M6 run to the nearest M7 strap
(``runs/top_grid_m7.rst``).

The IR analysis assumes supply bumps of 16 um on a 25.2 um checkerboard,
centered on the die: 12 columns by 13 rows of sites, the first at (16.92,
17.28) um, as the grid stage writes them. Counting columns and rows from 0
there, a site whose column and row numbers add up to an even number is
``VDD`` and every other site is ``VSS``, 78 of each. Same-net bumps are
therefore 35.6 um apart on the diagonal. The sign-off takes each bump as the part of
the M9 straps of its net under it, at nine points 1.6 um apart along each
strap (1,350 points for ``VDD`` and 1,341 for ``VSS``, listed in
``signoff/ops_top.toml``). A chip bump map that differs from these sites
voids the figures below.

The static drop of the final layout comes from the release run
(``runs/release.rst``), with each lane loaded with the power of its own
sign-off run.

========================  ===========  ==========================  ==================================================
Static IR drop            Share        Drop, worst rail            Run
========================  ===========  ==========================  ==================================================
top                       2 %          1.41 %                      top sign-off ``ir``, ``runs/release.rst``
lane                      1 %          0.43 %                      lane sign-off ``ir``, ``runs/release.rst``
both levels               3 %          1.84 %                      sum of the two above
900 MHz top               2 %          1.59 %                      grade top sign-off ``ir``, ``runs/release.rst``
900 MHz lane              1 %          0.68 %                      grade lane sign-off ``ir``, ``runs/release.rst``
900 MHz, both levels      3 %          2.27 %                      sum of the two above
========================  ===========  ==========================  ==================================================

The grid script's own analysis (``make top-ir``), which feeds every M9
strap end, read 0.53 % on ``VDD`` and 0.67 % on ``VSS`` in the same run, so
the bump sites above and not the grid set the figure. The same run gave
171.2 mW for the engine, in which each lane counts with the 34.89 mW of its
own run on the sustained workload (``runs/signoff.csv``). Both are
estimates, because the SRAM power is.

Routing layers
--------------

The block uses every layer from M1 to M9 inside its outline.

=====  ==============================================  ============================================================
Layer  Lanes                                           Top
=====  ==============================================  ============================================================
M1     cells, rails                                    spine cells, rails
M2     signals, follow-pin rails                       signals, follow-pin rails
M3     signals                                         signals
M4     signals, SRAM pins and rails                    signals, staging SRAM pins and rails, west and east pins
M5     signals, straps, lane pins at the port edge     signals, spine straps, south pins
M6     signals on two of every three tracks, straps    every third track over the lanes, the H-tree bar, spine straps
M7     not used                                        signals, the clock trunk and legs, straps over the whole die
M8     not used                                        grid only
M9     not used                                        grid only, supply pins
=====  ==============================================  ============================================================

The reserved M6 tracks are those at y = 0.192 n um in lane coordinates.
The top uses them for ring hops and for lane links that cross a lane,
since the spine has no room for them. A lane also keeps the
first 0.6 um of its port edge free of its own M6, and of M5 other than its
pins, so that the top's router can land a via on every lane pin
(``runs/lane_port_strip.rst``). The final top DEF has no signal wire on M8
or M9.

The block leaves no layer free for chip signals over it. The top's
abstract (``flow/ops_top/views.tcl``) closes every routing layer up to M9
over the whole die, except a window of one track pitch around each pin on
its own layer. M8 and M9 carry nothing but the grid over the macro, and the
abstract closes them as well, so chip wires must go around the macro.

Clock
-----

``clk`` is an M5 pin of 0.024 x 0.24 um at x = 155.52 um on the south edge,
the die's vertical centerline. A port buffer drives a trunk north on M7 up
the channel to the H-tree root at (155.52, 168.48) um, the center of the
four lane clock pins. The bar runs east and west on M6, and legs on M7
reach the lane clock pins at x = 77.088 and 233.952 um. Four more taps on
the bar feed the spine's local trees. Every branch is padded toward the
latest one. The
trunk, bar and legs have double spacing. The constraints time ``clk`` with a
``BUFx4_ASAP7_75t_R`` driver at the pin, like every other input. There is no
generated clock, and scan shift uses the same pin at 100 MHz.

The figures below are from the flat clock report on both final netlists
with extracted parasitics (``scripts/clock_report.tcl``, as
``make top-clock-report`` runs it) on the final layout of commit 093a7d9.
The earliest pin and the means come from the arrival table that the same
run writes (``clock_insertion.tsv``), with early and late arrival of every
clock pin at SS and FF. The counts include the 32 SRAM clock pins. The
figures of earlier layouts are in ``runs/top_clock_tree.rst``.

=========================================  ==========  ==========  ==========
Clock figure, ps                           SS          FF          Target
=========================================  ==========  ==========  ==========
insertion, pin to the latest clock pin     384.2       246.8       595
earliest clock pin, early arrival          277.5       178.5
mean late arrival, 4,547 spine pins        356.2       219.9
mean late arrival, 18,528 lane pins        333.1       216.7
mean midway arrival, all 23,075 pins       313.1       202.4
mean midway arrival, spine pins            330.7       205.2
global skew                                60.4        40.6        100
tap spread on the bar                      0.8         0.9         15
lane clock pin spread                      1.2         1.2         15
=========================================  ==========  ==========  ==========

The port budgets count from the clock arrival at one spine register, which
the constraints pick as the one nearest the mean of the top's registers. In
the hand-off constraints this is ``lane_rst_n[0]$_DFF_P_/CLK``, whose
midway arrival in the same run is 336.8 ps (SS) and 210.8 ps (FF) after the
``clk`` pin. For the chip's clock tree, a chip register that talks to
the engine's ports is balanced against the engine when its clock arrives
that much after the clock at the engine's ``clk`` pin.

Liberty views
~~~~~~~~~~~~~

The top's Liberty views (``make views``, ``ops_top_SS.lib``,
``ops_top_TT.lib`` and ``ops_top_FF.lib``) are timing models of the routed
top with its clock propagated, one for each corner, written from the final
database in the way the lane's views are made. Their setup, hold and
clock-to-output arcs count from the ``clk`` pin, so the insertion is already
inside them and must not be added as latency. The views leave the input
drivers out, so the chip's own cells drive the pins.

The setup and hold arcs carry the constraints' 5% OCV derate. The
clock-to-output arcs and the clock tree arcs are nominal. The reading
design must apply its own 5% derate to cell delays, as the top's
constraints do for the lane views, and the library's comment says so.

``clk`` carries the insertion as two arcs, the shortest and the longest
clock path from the pin to a register, the lanes' registers and SRAMs
included (``min_clock_tree_path`` and ``max_clock_tree_path``). Each is
tabulated against the slew at the pin. At 0 ps slew the rising edge reads:

======  ========================  ========================
Corner  Shortest path, ps         Longest path, ps
======  ========================  ========================
SS      282.8                     354.7
TT      219.7                     275.3
FF      183.5                     229.9
======  ========================  ========================

``make views-compare`` times the views in a wrapper with a ``BUFx4`` at
``clk`` and the 5% derate on cell delays, against flat timing of the final
layout (``runs/top_views.rst``). The clock range agrees within 0.4 ps:

======  ====================  ====================
Corner  View, ps              Flat, ps
======  ====================  ====================
SS      277.9 to 384.0        277.5 to 384.2
FF      178.6 to 246.7        178.5 to 246.8
======  ====================  ====================

On an earlier layout, the SS view without the derate gave a clock range
14.5 ps too late at the early end and 17.3 ps too early at the late end,
and outputs 25 to 33 ps optimistic (``runs/top_views.rst``).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints handed off with the views (``ops_top_func.sdc`` and
``ops_top_shift.sdc``, and the lane's pair) are written by
``flow/common/hand_off_sdc.tcl`` from the finished database. The mode's
constraints are read on the database with the SS libraries and written out
again. Each budget then stands as a plain input or output delay from the
reference pin above, with the clock, uncertainty, derates, driving cell,
loads, case analysis and the ``rst_n`` bound, and the files need no script
of ours. The reference pin was picked on the placed layout, so on the final
one the budgets count from that register's own arrival, 6.1 ps (SS) and
5.6 ps (FF) after the spine's mean.

Port budgets
------------

The engine's constraints give the outside a fixed share of each ingress
and egress path (``constraints/ops_top_func.sdc``).

===========================================================  =====  ========  ========  ==============
Ports                                                        Dir    Max, ps   Min, ps   Shift max, ps
===========================================================  =====  ========  ========  ==============
``in_valid``, ``in_type``, ``in_data``                       in     600       0         4,000
``in_ready``                                                 out    550       0         4,000
``out_valid``, ``out_data``, ``out_last``, ``out_bytes``     out    550       0         4,000
``out_ready``                                                in     600       0         4,000
``scan_en``, ``scan_in``                                     in     600       0         4,000
``scan_out``                                                 out    550       0         4,000
===========================================================  =====  ========  ========  ==============

``rst_n`` has no budget (see Reset).

Each budget is counted from the mean clock arrival at the top's own
registers, midway between early and late, so the engine's insertion delay
cancels. An input may therefore arrive up to 600 ps after that mean edge
and must not change before it, and an output leaves the outside 550 ps
before the next edge and holds until the mean edge. Every input is timed
with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 5 fF load, so a
weaker driver or a heavier load takes from the outside's share. The 4,000 ps
of shift mode are 40% of the 10 ns period. In flat timing of the final layout
(``make top-flat-timing``, functional mode) the paths from and to the top's
ports keep +270.6 ps of setup slack at SS and +59.1 ps (SS) and +22.0 ps
(FF) of hold slack. The sign-off's figures are in ``runs/release.rst``. In a
chip built on the Liberty views, the views' arcs replace these budgets.

Reset
-----

``rst_n`` is active low, asserted asynchronously and released through a
two-flop synchronizer in the spine, so the chip may release it without
regard to ``clk``. Its paths end only at the synchronizer's clear pins and
are bounded to 650 ps from the pin, which with 600 ps outside brings an
assertion to both flops within one cycle.

========================================  ==========================================================
Item                                      Value
========================================  ==========================================================
minimum pulse                             16 cycles of ``clk``
last ingress or egress transfer           at the first rising edge of ``clk`` after ``rst_n`` falls
``in_ready`` and ``out_valid`` at 0       from the first rising edge after ``rst_n`` falls
``in_ready`` at 1                         within 24 cycles after ``rst_n`` rises
========================================  ==========================================================

The synchronizer's output also clears the port and link handshake registers
directly, so these paths are timed like the one into the first reset stage.

``clk`` must run during the pulse. A shorter pulse leaves the engine in an
undefined state. The lanes get a synchronous reset from the spine that lasts
at least 12 cycles, so a lane is never reset alone.

A reset in the middle of a block loses every staged and partly compressed
block, and the configuration returns to its reset values (``D`` = 4,
``S`` = 32). The host must then:

* Withdraw any beat that it holds on ``in_data`` during the reset.
* Resend from its start every block whose output block it has not received
  in full, and discard the part of an output block that it received.
* Send a configuration packet again if it used other values.

The first data beat accepted after the release is beat 0 of a block. SRAM
contents are not reset, and no output depends on them after a reset.

Scan
----

The engine is full scan with 16 chains. Chain ``k`` enters at ``scan_in[k]``, runs through lane ``k div 4``,
lane chain ``k mod 4``, and then through a segment of 283 or 284 spine flops
to ``scan_out[k]`` (``runs/top_scan_order.rst``). The two reset synchronizer
flops are not in any chain. Shift runs at 100 MHz (``clk`` at 10 ns) with
``scan_en`` at 1, which also opens every clock gate. ``scan_en`` is at 0 in
functional mode.

The chain lengths and polarities below come from the chain trace of the
scan shift check (``scripts/scan_shift/scan_shift.py``) on the final
netlists of both levels, without its simulation. The lane chains hold 1,156
flops each, and lane chain 3 holds 1,157. The shift itself on this layout
(``make check-scan-top``, 96 bits through every chain) is the release run's
(``runs/release.rst``). The check holds ``rst_n`` and every functional
input unknown during the shift, so a shift does not depend on them.

=====  ========  ==========  ==========  ===========  ========  ==============  ==============
Chain  Lane      Lane chain  Flops       Spine flops  Inverted  Flops, 1.2      Inverted, 1.2
=====  ========  ==========  ==========  ===========  ========  ==============  ==============
0      u_lane0   0           1,440       284          no        1,442           no
1      u_lane0   1           1,440       284          no        1,441           yes
2      u_lane0   2           1,440       284          no        1,441           yes
3      u_lane0   3           1,441       284          yes       1,441           yes
4      u_lane1   0           1,440       284          no        1,441           yes
5      u_lane1   1           1,440       284          no        1,441           yes
6      u_lane1   2           1,439       283          yes       1,441           yes
7      u_lane1   3           1,441       284          yes       1,441           yes
8      u_lane2   0           1,439       283          yes       1,441           yes
9      u_lane2   1           1,440       284          no        1,442           no
10     u_lane2   2           1,440       284          no        1,442           no
11     u_lane2   3           1,441       284          yes       1,441           yes
12     u_lane3   0           1,440       284          no        1,442           no
13     u_lane3   1           1,439       283          yes       1,442           no
14     u_lane3   2           1,440       284          no        1,442           no
15     u_lane3   3           1,441       284          yes       1,441           yes
=====  ========  ==========  ==========  ===========  ========  ==============  ==============

A chain marked inverted returns the complement of the bit shifted in. The
longest chain needs 1,441 shift cycles in release 1.1 and 1,442 in release
1.2, 14.4 us at 100 MHz. The release 1.2 columns come from the ECO's chain
report and its scan shift run (``runs/eco_margin.rst``).

``scan_en`` falls after the last shift pulse and rises after the capture
pulse. The shift mode times that change at the shift clock as an input with
the port budget above, into every scan flop's enable and every clock gate's
test pin, at both levels and in flat timing. In flat timing of the final
layout its worst setup slack is +4,107.9 ps at SS and its worst hold slack
+64.1 ps at FF (``runs/scan_enable.rst``). The functional mode holds it at 0
by case analysis. There is no capture mode of its own. A capture at
800 MHz is timed only as functional mode, so the capture pulse must follow
the fall of ``scan_en`` by at least one shift period.

Lane budgets and placements
---------------------------

The lane is hardened once and placed four times, mirrored about both axes
(table under Outline and origin), with its port edge on the arm. Its port
budgets are one set for all four placements, counted from the mean clock
arrival at the lane's registers. Flat timing across both levels set them
(``runs/lane_budgets.rst``). The scan budgets, ``seq_credit``'s maximum
and four minimums were then widened from flat timing of the layouts before
the final one (``runs/final_floorplan.rst``), and the functional maximum of
``scan_en`` and the minimums of ``scan_in`` and ``fill_credit`` once more
when the layout stopped timing ``scan_en`` at the functional clock
(``runs/scan_enable.rst``). ``signoff/ops_lane.toml`` and
the lane's two constraint files (``constraints/ops_lane_func.sdc``,
``constraints/ops_lane_shift.sdc``) carry them.

``make check-port-budgets`` holds the four flat port tables of the final
layout (both modes at SS and FF) to these budgets, and every figure of every
lane lies inside (``BUDGET PASS 179 ports of 4 lanes in 4 tables``). The
margin is how far the worst figure over the four lanes stays inside its
budget, in functional mode.

===============  =====  =======  ============  =============  ==============  ==============
Port             Dir    Min, ps  Func max, ps  Shift max, ps  Min margin, ps  Max margin, ps
                                                              SS / FF         SS / FF
===============  =====  =======  ============  =============  ==============  ==============
``fill_valid``   in     30       750           4,000          117.9 / 32.3    487.6 / 630.6
``fill_data``    in     10       750           4,000          85.0 / 29.2     485.3 / 628.8
``seq_credit``   in     30       310           4,000          90.4 / 14.9     81.7 / 211.0
``ring_in``      in     20       310           4,000          63.5 / 10.7     17.8 / 172.5
``rst_n``        in     30       750           4,000          79.7 / 13.2     497.0 / 637.1
``scan_en``      in     30       1,150         4,500          189.5 / 73.7    93.2 / 327.4
``scan_in``      in     30       1,000         4,500          76.2 / 21.4     149.1 / 265.6
``fill_credit``  out    -40      190           4,000          29.2 / 38.4     13.5 / 98.1
``seq_valid``    out    -20      750           4,000          10.9 / 18.9     636.0 / 685.3
``seq_data``     out    -60      750           4,000          10.7 / 42.7     590.9 / 666.5
``seq_bytes``    out    -50      120           4,000          6.7 / 37.3      37.5 / 73.0
``seq_last``     out    -70      750           4,000          26.0 / 56.3     656.4 / 699.1
``ring_out``     out    -10      750           4,000          11.1 / 19.3     545.5 / 639.5
``scan_out``     out    -70      750           4,000          20.9 / 53.9     527.1 / 635.9
===============  =====  =======  ============  =============  ==============  ==============

Shift mode keeps the minimums, and their flat figures are the same as in
functional mode. Its maximums leave more than 3,700 ps to every port but
the scan inputs, where ``scan_en`` keeps 43.2 ps and ``scan_in`` 249.1 ps
at SS (277.4 and 365.6 ps at FF). The functional maximum of ``scan_en`` is
the spine's delay, since that mode holds it by case analysis and the spine
builds its tree for slew and load alone (``runs/scan_enable.rst``). The
tightest figures are the minimum of ``seq_bytes`` (6.7 ps at SS), the
minimums of ``ring_in`` (10.7 ps at FF) and ``seq_data`` (10.7 ps at SS),
and the maximum of ``fill_credit`` (13.5 ps at SS). No flat path fails in
either mode (``make top-flat-timing``). The budgets hold only for these
four placements. A lane
placed anywhere else must be timed flat again.

Estimates and what was not checked
----------------------------------

The verdict on the final layout, for both levels, is the
release run's (``runs/release.rst``). The earlier whole runs were made on
earlier layouts (``runs/signoff_closure.rst`` for the lane,
``runs/signoff_top.rst`` for the top), and their figures stand here only
where a row names them.

These figures rest on estimates:

* Every SRAM has typical views only. Their timing arcs carry a 10% derate at
  SS and FF, and every path through an SRAM is an estimate.
* SRAM power is taken as 1.5 mW per 256x64, 2.5 mW per 256x128 and 5 mW per
  256x256. The power figures and the IR drop are therefore estimates.
* The activity for power comes from a run without cell delays, so glitch
  power is left out.

These were not checked, or only in part:

* DRC runs on a sample of windows, 218 of the top's 1,088 and 39 of the
  lane's 195 (``runs/release.rst``). Markers of the rules that stock blocks break too
  are counted apart and not judged.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device. The SRAMs are black boxes without layout,
  taken as their LEF pins, and the top traced the lanes to their pins only.
* The kit has no antenna rules, so antennas were not checked.
* Crosstalk is modelled neither by the flow nor by the sign-off.
* One set of extraction rules serves the slow and the fast corner.
* The IR drop is static, with ideal supplies at the assumed bump sites. No
  dynamic drop was analysed. On an earlier grid with the same bumps,
  ``make top-ir`` read 0.52 % on VDD where the sign-off read 1.88 %, and the
  cause is not known (``runs/top_route.rst``). The figures above are the
  sign-off's, on earlier layouts.
* Equivalence and the RTL comparison ran with ``scan_en`` at 0 and did not
  compare the ``scan_out`` ports. The crossing check did not search shift
  mode.
* Fanout is limited neither by the Liberty nor by the SDC.
* The static drop, the power and the scan shift simulation were not run on
  the final layout for this document. They are the release run's.
* The hand-off constraints were written but not timed against the views or
  flat timing. Only the views themselves were compared.
