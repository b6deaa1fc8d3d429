Top H-tree and local trees
==========================

The top's clock is built by ``flow/ops_top/clock_tree.tcl`` on the placed top,
with the lane's routed views. Every object is found by query: the ``clk`` pin,
the four lane clock pins, the staging SRAMs under the legs and the spine's
clock gates.

Structure
---------

* A port buffer at the ``clk`` pin (155.52, 0.12) drives the trunk up the
  channel on M7 to the root buffer at (155.52, 168.48), the middle of the four
  lane clock pins.
* The root drives the bar on M6. The lane clock pins of each side share
  x = 77.088 (west) and 233.952 (east), so the legs leave the bar there. Both
  junctions lie over a staging SRAM, so the taps stand on the bar at the
  nearest place clear of the SRAM and its halo (x = 100.1 and about 210).
* At each junction there are three taps: a leg buffer that drives both legs
  and their lanes, and one tap for each spine quarter beside it.
* Below each spine tap hang the quarter's clock gates and one buffer for its
  free registers and staging SRAMs. Each gate's net and each free net is a
  branch with a tree of its own from the tree builder.
* Every branch, the lanes included, is padded at its head with ``BUFx4``
  cells until its registers' mean latency from the bar is as near as a
  buffer allows to that of the latest branch. The lanes count with the
  midpoint of their views' shortest and longest clock tree paths (181 ps at
  SS for the routed lane).
* Each H-tree buffer takes the smallest size whose loads see at most 40 ps
  of slew at SS, from the taps up.

==============================  ===========  ==============================
Branch                          Pads         Mean from bar, SS, ps
==============================  ===========  ==============================
legs, west and east (latest)    0            260.9, 258.0
free nw, sw, ne, se             4, 3, 5, 3   266.1, 258.8, 261.2, 251.0
gates ring, merge, ingress      3, 1, 2      253.9, 263.8, 250.0
gates egress, dispatch          2, 2         267.0, 266.5
==============================  ===========  ==============================

Figures
-------

Measured on the flat routed design of 956d746 (both netlists, extracted
parasitics, ``make top-clock-report``):

================================  ========  ========  ==========
Item                              SS        FF        Target
================================  ========  ========  ==========
tap spread on the bar             0.7 ps    0.8 ps    15 ps
lane clock pin spread             1.7 ps    1.6 ps    15 ps
pin to H root                     56.7 ps             90 ps
H root to lane pin or spine tap   105.3 ps            110 ps
lane pin to lane flop             212.1 ps            300 ps
insertion, port to any flop       374.0 ps            595 ps
global skew, 23,075 flops         54.2 ps   30.0 ps   100 ps
mean arrival, spine flops         352.4 ps  216.3 ps
mean arrival, lane flops          326.7 ps  212.4 ps
================================  ========  ========  ==========

Notes
-----

* With the spine's taps placed at the lanes' arrival, the spine's trees
  (a clock gate and up to four buffer levels over 1,500 flops) come out
  about 90 ps later than the lane's own tree without the pads, and the
  leg buffers with their slow input edge make up most of that. The lanes
  can be padded on their legs as well; in the last layout the view put
  them latest, so they got none.
* The lane flops' mean came out 26 ps before the spine's at SS and 4 ps at
  FF, where one earlier layout matched to 6 ps. The padding works on
  placement estimates, which put the lane pins about 15 ps later than the
  routed legs do. The view's midpoint (181 ps) equals the lane's own mean
  latency timed alone, and in the flat design the lane's tree reads about
  10 ps shorter, behind the top's sharper edge at its pin.
* The tree builder took the lane clock pins into its trees and balanced them
  against their latency there. They are taken off the legs while it runs.
* The trunk and the H have double spacing but the least width. The kit's
  width table has no 0.064 um width on M6 and M7, and the router wrote a
  double-width rule at the least width and without its spacing (DRT-9973).
* The first whole sign-off stopped in its netlist flattening, because the
  tap, leg and free nets had the names of the buffers that drive them, which
  Verilog does not allow, and their parasitics were lost with it. Those nets
  now end in ``_out``. The layout and every figure above stayed the same.

Final layout of ae13830
-----------------------

The rebudget, the hold repair for the flat mean and the kept scan port
buffers rebuilt the top, and the tree with it. The clock report
(``scripts/clock_report.tcl`` on the inputs that ``make top-clock-report``
gives it) ran on the final netlists and parasitics of commit ae13830. Every
figure passes its target. From the report::

  PASS  SS tap spread on the bar                     0.9 ps (at most 15)
  PASS  SS lane clock pin spread                     2.0 ps (at most 15)
        flops 23075, late arrival 315.8 to 367.8 ps, earliest early arrival 269.5 ps
  PASS  SS global skew                              52.0 ps (at most 100)
  PASS  SS insertion, port to any flop             367.8 ps (at most 595)
  PASS  FF global skew                              44.2 ps (at most 100)

Arrivals at the tap inputs on the bar and at the lane clock pins, in ps:

================  ========  ========
Pin               SS        FF
================  ========  ========
``clock_tap_sw``  106.3     74.1
``clock_tap_se``  105.6     73.3
``clock_tap_nw``  106.4     74.3
``clock_tap_ne``  105.7     73.4
``clock_legs_w``  106.4     74.2
``clock_legs_e``  105.7     73.5
``u_lane0``       158.3     111.9
``u_lane1``       160.2     113.9
``u_lane2``       158.3     111.8
``u_lane3``       158.6     112.2
================  ========  ========

Against the figures above, which are those of the first routed top
(956d746):

================================  ==================  ==================
Item                              956d746 SS / FF     ae13830 SS / FF
================================  ==================  ==================
tap spread on the bar             0.7 / 0.8 ps        0.9 / 0.9 ps
lane clock pin spread             1.7 / 1.6 ps        2.0 / 2.0 ps
pin to H root                     56.7 ps             55.8 ps
H root to lane pin or spine tap   105.3 ps            104.4 ps
lane pin to lane flop             212.1 ps            207.6 ps
insertion, port to any flop       374.0 / 236.9 ps    367.8 / 238.3 ps
earliest flop, early arrival      273.5 / 178.2 ps    269.5 / 169.2 ps
global skew                       54.2 / 30.0 ps      52.0 / 44.2 ps
mean late arrival, spine flops    352.4 / 216.3 ps    334.3 / 206.1 ps
mean late arrival, lane flops     326.7 / 212.4 ps    326.2 / 210.7 ps
================================  ==================  ==================

The padding on the final layout (``clock_padding.rpt`` of the clock tree
stage) takes the lanes at 176.9 ps by their view and aims every branch at
254.7 ps from the bar:

==============================  ===========  ==============================
Branch                          Pads         Mean from bar, SS, ps
==============================  ===========  ==============================
legs, west and east             0, 0         254.7, 251.8
free nw, sw, ne, se             5, 5, 4, 3   267.1, 247.4, 253.6, 242.7
gates ring, merge, ingress      3, 0, 1      244.9, 243.2, 242.3
gates egress, dispatch          0, 1         247.8, 259.1
==============================  ===========  ==============================

The spine's late mean now lies 8 ps after the lanes' at SS, where it lay
26 ps after them, and 5 ps before them at FF. The merge and egress gates
get no pad now. The earliest register at FF is in the merger
(``u_merge.copy_read_word[6]``, 169.2 ps), and the FF skew grew from 30.0
to 44.2 ps with it, still within the 100 ps target. The port budgets count
from ``u_egress.carry[12]``, at 309.9 ps (SS) and 189.2 ps (FF) midway
between early and late (``top_views.rst``).

The clock report in the build's flat folder had not been made again since
956d746 (``make signoff`` makes it, the flat timing targets do not), so its
script ran on the final netlists for these figures. The report reads
arrivals only, and the slew at the clock pins was not read.
