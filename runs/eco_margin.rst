Store margin ECO on the routed top
==================================

Release 1.2 adds the store margin ``M`` (``doc/interface.rst``) to release
1.1's routed top as a functional ECO. The design of the change and of the
stage is in ``doc/eco_margin.rst``. This record gives what the stage did to
the layout and what was measured on the result. The figures come from
``make eco-margin`` and the checks named below on the working build of
commit edd24dc, whose stage script and patches are those of the release.
The clean release run of 8ea31dd built the same ECO DEF byte for byte
(``runs/release.rst``).

The patch
---------

``eco/margin/10-rtl.patch`` changes three files of the top:

* ``top_ingress.sv`` captures ``in_data[18:16]`` in ``pending_margin`` with
  the other fields, carries it beside ``queue_config`` in ``queue_margin`` and
  keeps it for each slot in ``slot_margin``, written with ``slot_config`` at
  beat 0 of a block.
* ``top_merge.sv`` reads ``slot_margin[lane_slot[l]]`` for each lane and sets
  ``lane_over`` also when bits 11:9 of the running count and ``M`` add up to
  8 or more.
* ``ops_top.sv`` wires ``slot_margin`` from the ingress to the merger.

``20-model.patch`` adds the field to the reference model and its
self-tests, and ``30-tests.patch`` adds the bench's cases. Release 1.1's
files stay as they are, so ``make`` still builds release 1.1's databases.

Logic brought in and removed
----------------------------

Synthesis of the patched copy gave 14,697 cells against release 1.1's
14,828. It reoptimizes the whole flat top, so only 2,791 of 10,118 gates of
the two netlists match by cell and inputs (design review finding F1). The
stage therefore hands the routed top the new netlist and lets the router
pair registers, macros and ports by name and prove nets equal by function.
The routed top's scan chains are first carried over to the new netlist
(``scripts/scan_overlay.py``: 4,541 scan flops, 16 ``scan_out`` ports, 23
plain flops left, the 21 new ones and the two synchronizer flops). The
update then reported::

  [INFO ECO-0020] Of 19934 inputs of registers, blocks and output ports 46 get another signal.
    92 gates of the new netlist come, 0 signals are mended by a few gates, 0 inputs of gates move.
    The solver proved 714 nets equal and gave up on 0.
  [INFO ECO-0022] Registers, blocks and cells that pair by name: 21 come, 0 go, 0 change their kind,
    0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
  [INFO ECO-0023] Of 31957 cells 8 go and 139 come; 0 pins of cells that stay change nets;
    231 nets have other pins.

The 8 gates that went (``_26121_`` to ``_26128_``, an ``AO32x1`` and an
``OAI21x1`` for each lane) made ``lane_over``'s old next state. The 139 that
came are the 92 gates of the new compare, the margin's muxes and enables,
26 inverters that the update added, and the 21 flops. The 21 flops joined
the chains and split five scan links whose hold buffers then drove nothing,
so 5 buffers went too. Routed repair then added 37 hold buffers and 28
buffers for slew.

=====================  =====  =========================================================
Figure                 Value  Source
=====================  =====  =========================================================
``cells_added``        204    sign-off ``frozen``; 139 from the update, 65 from repair
``cells_removed``      13     8 gates of the old next state, 5 hold buffers
``cells_resized``      0
``cells_moved``        0      every start cell was locked through the stage
``nets_rerouted``      363
=====================  =====  =========================================================

The targets of the ECO's configuration are ``cells_moved`` 0, because the
specification allows no start cell to move, and ``cells_added`` at most 300.
The plan's estimate was about 100 gates and 21 flops before repair, which
the update's 113 new logic cells match. Of the 65 repair buffers, 43 feed scan
inputs (24 for hold, 19 for slew): a new flop joins the shortest chain, and
eleven of them went to spine segments 29 to 135 um away. The other 13 hold
buffers feed data inputs and 9 slew buffers feed logic.

Scan and clock
--------------

Each new flop is an ``SDFHx1`` on the spine branch of ``scan_en``. The
stage walks each chain back from its ``scan_out`` port and counts the
lane's part from the lane's stitch report. A new flop joins the shortest
whole chain, after the nearest flop of its spine segment. The chains end at
1,441 flops (ten) and 1,442 flops (six), as ``make eco-margin-chains``
checks, and the scan shift simulation passed through all 16 chains of the
flat ECO netlist::

  SCAN SHIFT PASS: ops_top, 16 chains of 1442, 1441, 1441, 1441, 1441, 1441, 1441, 1441, 1441,
    1442, 1442, 1441, 1442, 1442, 1442, 1441 flops, 96 bits each, 187 s

All 21 new flops sit beside the ingress and are clocked from the nearest
leaf of the ingress clock gate's tree, ``clknet_leaf_24__05920_``, 5 to
10 um from its driver. The H-tree, its taps and the clock pins are
untouched, and ``frozen`` passed on ports, pins, pin order, outline,
placement and clock tree with the new sinks and removed cells excepted.

Worst paths before and after
----------------------------

Flat timing across both levels with extracted parasitics
(``make top-flat-timing`` on release 1.1's layout and on the ECO's), worst
slack in ps by class of path. Every other class moved by less than 2 ps,
except those in the table.

=====  ======  ======  =================  ========  ========  ======================================================
Mode   Corner  Check   Class              Before    After     Worst path after
=====  ======  ======  =================  ========  ========  ======================================================
func   SS      setup   spine              +257.9    +182.0    ``u_merge.seq_bytes_q[0]`` to ``u_merge.lane_over[0]``
func   SS      setup   spine to lane      +810.7    +773.8    ``u_dispatch.fill_data[158]`` to ``u_lane2``
func   SS      setup   lane               +107.8    +107.8    inside ``u_lane1``
func   FF      hold    spine              +12.0     +12.5     scan link in ``u_egress``
func   FF      hold    lane               +10.9     +10.9     inside ``u_lane1``
shift  SS      setup   spine              +9,007.9  +8,932.0  ``u_merge.seq_bytes_q[0]`` to ``u_merge.lane_over[0]``
shift  FF      hold    spine              +12.0     +12.5     scan link in ``u_egress``
shift  SS      setup   ``scan_en``        +4,107.9  +4,106.9  ``scan_en`` to ``u_lane0`` (SE)
shift  FF      hold    ``scan_en``        +64.1     +67.5     ``scan_en`` to ``u_dispatch.hold_data[56]`` (SE)
=====  ======  ======  =================  ========  ========  ======================================================

The new compare lengthens the merger's count path, which is now the
spine's worst: the adder of ``lane_count`` and ``seq_bytes_q`` and the OR of
its top bits, then the update's gates for the margin term ahead of
``lane_over``. It keeps 182.0 ps at SS. No endpoint fails in either mode
at either corner. The sign-off's own timing of the ECO top, with the
lanes by their views, gave +199.1 ps of setup at SS and +12.0 ps of hold
at FF (release 1.1: +232.9 and +11.5).

Bench on the patched RTL
------------------------

The ECO's bench is the top-level testbench of the patched copy, with its
twelve runs reading the regenerated cases of the copy
(``+cases=build/eco_margin/src/tests/cases``). The new cases sit in the
existing runs:

=================================  ==============================================================
Case (runs)                        Store margin content
=================================  ==============================================================
``stored`` (7)                     compressed sizes of 4,095, 4,096 and 4,097 at ``M`` = 0, 3,583
                                   to 3,585 at ``M`` = 1, 3,071 at ``M`` = 2, 2,048 at ``M`` = 4,
                                   then twelve mixed blocks at ``M`` = 7, all stored, whose
                                   interval is ``FIGURE margin_block_cycles``
``config_packets`` (8)             junk in every bit outside the fields, the margin set on purpose;
                                   a packet in mid-block, three packets before one block, five
                                   inside one, one right after a block's first beat; 1,023 and
                                   1,024 bytes at ``M`` = 6, 3,072 at ``M`` = 2, 2,047 at ``M`` = 4
``reuse`` (5, 10)                  short blocks at ``M`` of 2 or less compressed in slots 0 and 1,
                                   long ones at 3 or more stored in slots 2 and 3, finishing out
                                   of order on different lanes
``reset_pre`` (6, 11)              a reset 132 cycles into a 257-cycle stored copy that ``M`` = 7
                                   caused, then ``M`` back at 0 with a beat offered in the first
                                   cycle after release
=================================  ==============================================================

No 4 KB block compresses below 519 bytes, so ``M`` = 7 stores every block
and has no threshold case (review finding F3). The model's self-test checks
that decision at 511 to 513 bytes.

The ECO's sign-off gave, with this bench alone: 12 of 12 runs,
99.1% of lines and 98.4% of branches, 26 of 30 mutants and 19 of 20
control mutants, ``margin_block_cycles`` 4,350 against the goal of 5,000,
and ``block_cycles`` 4,189 from the workload run. The surviving mutants are
all in the lane, whose RTL the ECO does not change, and none is reachable
at the top's ports:

* 23 and 26 (``lane_relax.sv:171``, lanes 2 and 3): with ``W`` = 32 every
  match is priced in one pass, so ``price_pass`` stays 0.
* 25 (``lane_hash.sv:361``): it changes only the write to queue entry 6 when
  seven positions are queued, and no run queued more than six.
* 31 (``lane_trace.sv:200``): it shows only when the emitter holds back
  sequence credits, which the top returns at once. The lane's own bench
  reaches it.
* 106 (lane 2 emitter clock gate enable stuck at 1): an open gate changes
  no output.

A probe outside the project planted eleven faults of the margin logic in a
copy of the patched RTL (the compare as ``>`` for ``>=``, the margin read from
slot 0 or by lane, the beat queue's margin bypassed, the slot's margin taken
from the pending one or written at every beat, the margin's reset lost,
each bit of ``[18:16]`` stuck at 0, the sum replaced by an OR). The bench
caught all eleven. The probe is not part of the sign-off and was not kept.

What was run and what was not
-----------------------------

Run on this layout: the sign-off's ``frozen`` and ``equiv`` checks and its
timing, placement and routing groups, flat timing in both modes at SS and
FF, the clock report, the scan shift simulation, the chain balance check,
the hand-off views with their checks, and the abstract against release
1.1's (equal, header aside). The whole sign-off, the release bars and the
rest of the own scripts are in the release run (``runs/release.rst``).

Not done: the new flops were not given a tree branch of their own, since
21 sinks fit the existing leaf. The long scan links could be shortened by
letting a new flop join a chain that is one flop longer than the shortest,
at the cost of the balance that the stage keeps. No second
layout of the ECO was tried.
