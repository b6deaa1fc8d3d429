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

==============================  =========  ================
Branch                          Pads       Mean from bar, SS
==============================  =========  ================
legs, west and east (latest)    0          260.9, 258.0
free nw, sw, ne, se             4, 3, 5, 3 266.1, 258.8, 261.2, 251.0
gates ring, merge, ingress,     3, 1, 2,   253.9, 263.8, 250.0,
egress, dispatch                2, 2       267.0, 266.5
==============================  =========  ================

Figures
-------

Measured on the flat routed design (both netlists, extracted parasitics,
``make top-clock-report``):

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
