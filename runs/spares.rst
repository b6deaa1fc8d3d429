Spare base
==========

Release 1.5 implements release 1.4's low-power lane and top again with groups
of spare cells (``doc/eco_keep.rst``, ``make spares``). This record gives
the plan's figures, what the spares cost against release 1.4, and the runs
that decided the stage. Figures come from the working build of the commit
that adds this record and its sign-off runs with ``--record``
(``make signoff-spares SIGNOFF_FLAGS=--record``); release 1.4's from its
release run of 364de7a. The clean release run of d0958e6 rebuilt both spare
levels byte for byte and its sign-off wrote the same figures
(``runs/release.rst``).

Release layouts first
---------------------

Before the first change, the SHA-256 of release 1.4's revision lane and top
DEF and GDS from its clean release build were committed
(``runs/release_1_4.sha256``). The changes to shared scripts (the spare
stage's hook in both levels' stage chains, the lane's tree-root setting, the
scan check's spare pattern, the revision's gate checks taking another copy,
one pattern rule for every release's sums) were followed by rebuilds of the
800 MHz lane, top and ECO top, the 900 MHz lane and top and the low-power
lane and top, which matched the sums of releases 1.2, 1.3 and 1.4
(``make release-1-2-sums release-1-3-sums release-1-4-sums``).

Plan and placement
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top (spine)
   * - groups (grid, fill-in)
     - 32 (18, 14)
     - 57 (18, 39)
   * - grid points dropped
     - 2 (on SRAMs)
     - 92 (lanes, SRAMs)
   * - spare cells, ties
     - 928, 96
     - 1,653, 171
   * - spare cell area
     - 104.98 um2
     - 186.99 um2
   * - farthest logic cell from a group
     - 24.32 um
     - 117.88 um (see below)
   * - logic cells beyond 25 um
     - none
     - 776: 646 at the core edge, 128 beside a macro, 2 in a channel

Every logic cell of the lane is within 25 um of a group. The top's cells
beyond it are port buffers and registers in the 2.5 um strips between the
lanes and the die edge, and the repeaters and port buffers of the south
channel between the lower lanes, where no group fits; a functional change of
the spine does not reach them.

At the lane's first layout the tree builder put the root buffer 56.8 um from
the clk pin (53.0 um in release 1.4), so the lane's clock pin took 8.44 fF
against 7.45 fF, the top's legs reached the lane pins 2.4 to 3.4 ps later,
and ``make top-clock-report`` failed its root-to-lane-pin segment at
110.9 ps against 110. The spare variant moves the root at most 40 um from the
pin (``lane_root_reach``), which gave 6.62 fF and 104.9 ps. Both levels were
rebuilt from the spare stage on.

Cost against release 1.4
------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Lane, 1.4 / spares
     - Top, 1.4 / spares
   * - setup at SS, hold at FF
     - +77.0 / +101.1 ps, +8.4 / +9.0 ps
     - +246.2 / +220.8 ps, +10.3 / +11.7 ps
   * - cell area (standard cells)
     - 3,469.3 / 3,594.4 um2
     - 3,429.2 / 3,648.4 um2
   * - placed cells
     - 23,112 / 24,339
     - 22,186 / 24,237
   * - utilization (sign-off, logic and macros)
     - 56.5 / 57.2%
     - 83.1 / 83.3%
   * - lane utilization (floorplan check, target 53 +- 5)
     - 55.1 / 55.8%
     - 
   * - wire length
     - 157,059 / 159,119 um
     - 299,221 / 301,637 um
   * - power on the workload (goals 31.5 and 156 mW)
     - 23.02 / 23.10 mW
     - 115.59 / 116.16 mW
   * - leakage at TT
     - 0.910 / 0.908 mW
     - 0.523 / 0.523 mW
   * - static IR drop
     - 0.37 / 0.63%
     - 0.93 / 0.94%

The spares add 105 um2 to the lane (3.0% of its standard-cell area) and
187 um2 to the spine (5.5%); the rest of the area change is repair. Their
leakage is within the run-to-run change of repair, and their inputs do not
switch, so power rose 0.08 mW at the lane and 0.57 mW at the engine. Setup at
the lane is better than release 1.4's and at the top worse, with every
target met; the differences come from placement and repair around the firm
groups, not from paths through spares.

Timing with the spares
----------------------

Flat timing across both levels (``make top-flat-timing``), both modes, SS and
FF, no failing endpoint: lane setup +110.9 ps, spine +256.5 ps, port
+228.3 ps at SS; worst hold +9.0 ps (lane, FF). The clock report passes at
both corners: insertion 399.2 ps, global skew 78.0 ps at SS and 42.8 ps at
FF, taps within 0.4 ps, lane pins within 1.7 ps, lane pin to flop 238.5 ps,
root to lane pin 104.9 ps; 23,281 flops counted, the 32 lanes' and 57
spine's spare flops among them. The lane port budgets hold in all four
placements, the worst 5.4 ps (``seq_data[13]`` minimum, SS). The settle loop
keeps +351.1 ps, out of the loop +279.4 ps and the slot update +151.6 ps.

The lane's sign-off timing has no functional endpoint under +117.2 ps at SS
(0 of 5,283 under the 85 ps that one spare in series costs, ``doc/eco_keep.rst``);
the worst lane paths are the scan inputs' (+101.1 ps).

Sign-off
--------

``ops_lane_spares``: SIGNOFF PASS (28 passed, ``record`` written).
``ops_top_spares``: SIGNOFF OPEN (28 passed, open: ``mutants``, 25 of 30 and
18 of 20, the ``tool:`` row of release 1.4's top, which keeps survivor 2 with
the same draw). Own checks: scan shift passes at both levels (4 chains of
1,156 to 1,157 flops in the lane, 16 of 1,441 to 1,443 at the top), with 32
and 57 + 128 spare flops outside the chains, named by the check; threshold
mix 0.9% and 0.6% SLVT; hold buffers 5.14% and 6.07%; the floorplan check, pin
table and pins, abstract equal to release 1.2's, views within 5 ps of flat
timing, the revision's SRAM gate checks and extra reads on the variant's own
copy: all pass, and every damaged input fails as it must.

.. code-block:: text

   SIGNOFF PASS ops_lane_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ops_top_spares (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS: ops_lane, 4 chains of 1156, 1156, 1156, 1157 flops, 96 bits each, 13 s
   PASS  SS H root to lane pin or spine tap         104.9 ps (at most 110)
   BUDGET PASS 179 ports of 4 lanes in 4 tables
   LEF PASS: the spare top's abstract equals release 1.2's

The floorplan check gained an item for spares at each level, run by hand on
the same layouts after the record runs (``make top-floorplan-final`` in the
variant's make):

.. code-block:: text

   PASS  lane_spares: 32 spare groups, 1024 cells, 32 flops, 0 in use; 0 in a keep-out, 0 flops on a scan chain, 0 driving a clock pin; ...
   PASS  top_spares: 57 spare groups, 1824 cells, 57 flops, 0 in use; 0 in a keep-out, 0 flops on a scan chain, 0 driving a clock pin; ...

On the ECO top the same item counts 6 spares in use. Its damaged copy, with
one spare moved into a lane, fails on ``top_spares``.

The equivalence checker proved the spare lane's stitched netlist, with its
32 spare flops and 896 spare gates, equal to its RTL with no setting for
them (``make spares-make SPARES_TARGETS=lane-equivalence``).
