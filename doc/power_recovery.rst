Low-power revision
==================

Release 1.4 is the 800 MHz engine of release 1.2, store margin included, with
less power. The chip carries eight engines and gives compression 1.25 W, so an
engine may draw at most 156 mW and a lane at most 31.5 mW, against 171.3 mW
and 34.89 mW in release 1.2. Both goals are the sign-off's ``power_mw`` on the
sustained workload at the typical corner, with the specification's SRAM
estimates added, so they are estimates that rest on the kit's SRAM model.
Outline, die, top pins, function and every other target stay as in release
1.2.

Where the power goes
--------------------

The sign-off's ``power`` check ran alone on release 1.2's lane and ECO top
(``signoff run ... --only power``, layouts equal to those of fce51bf by their
SHA-256 sums) and split each run with ``scripts/power_split.py``. The top
counts each lane at its own run's figure.

=======================================  =============  ============
Item (mW)                                Lane           Engine
=======================================  =============  ============
SRAM estimates (specification)           12.50          70.00
SRAM clock pins (Liberty)                15.09          68.98
SRAM leakage and data pins               0.96           4.38
Registers                                3.62           15.87
Clock tree buffers and gates             1.55           7.24
Other logic, hold buffers included       1.16           4.78
Total                                    34.89          171.26
=======================================  =============  ============

The engine column is four lanes plus the top's own cells: 8.61 mW on the
four staging SRAMs' clock pins, 1.40 mW of spine registers, 1.02 mW of spine
clock tree and 0.16 mW of other spine logic.

Each macro's Liberty charges 1.345 pJ on every edge of its clock pin, with or
without an access, so each of the 32 SRAMs costs about 2.15 mW of clock pin
power whether it is used or not. That is 69 mW of an engine, against 28 mW for
all its logic. The estimates and the SRAM leakage are fixed. What the design
controls is about 97 mW an engine, and the goals ask for 15.3 mW of it at the
engine and 3.4 mW at each lane.

The workload's activity gives each macro's share of cycles with an access
(``ce`` high):

==================  ======  ============  ========================
SRAM                Access  Clock pins    After gating
==================  ======  ============  ========================
``u_window_even``   24.9%   2.157 mW      0.537 mW
``u_window_odd``    24.9%   2.157 mW      0.537 mW
``u_head``          60.6%   2.160 mW      1.309 mW
``u_chain0``        15.7%   2.155 mW      0.338 mW
``u_chain1``        15.3%   2.155 mW      0.330 mW
``u_node0``         8.8%    2.155 mW      0.190 mW
``u_node1``         9.1%    2.155 mW      0.196 mW
lane, 7 SRAMs                15.09 mW      3.44 mW
``u_ingress_ram0``  7.7%    2.152 mW      0.166 mW
``u_ingress_ram1``  7.9%    2.152 mW      0.169 mW
``u_egress_ram0``   1.7%    2.152 mW      0.037 mW
``u_egress_ram1``   2.0%    2.152 mW      0.043 mW
staging, 4 SRAMs             8.61 mW       0.41 mW
==================  ======  ============  ========================

Candidates
----------

SRAM clock gates
  Each SRAM wrapper gates its macro's clock with its access enable through
  the ``clock_gate`` wrapper, so a macro sees an edge only in a cycle with an
  access. This saves 11.65 mW a lane and 8.20 mW at the staging SRAMs, so
  54.8 mW an engine, which alone meets both goals: about 23.2 mW a lane and
  116 mW an engine. This is the change that the revision makes.

Register clock gating in synthesis
  The lane's registers draw 3.62 mW, of which the clock pins are most. The
  five unit gates already stop the idle units. Banks gated by their load
  enables could save perhaps a third of it, 1.2 mW a lane, but each gate adds a
  level of 56 to 93 ps at SS to a tree with 78 ps left under its 300 ps limit,
  and gates whose enables come from the settle loop or the slot compare would
  need the loop report to end at their enable pins too. The SRAM gates meet
  both goals without it, so it is left for a later revision.

Clock tree
  The lane's tree draws 1.53 mW and the spine's 1.02 mW. Fewer, larger leaf
  clusters could save some tenths of a milliwatt at the price of skew. Not
  needed, and not tried.

Hold buffers
  They draw 0.05 mW in a lane and 0.02 mW at the top, since most sit on scan
  links that switch only in shift. Their area matters, their power does not.

Power recovery in repair and thresholds
  Logic leakage at the typical corner is under 0.01 mW a lane, because the
  sign-off reads leakage at TT. Downsizing on paths with setup margin would
  save part of 1.16 mW of other logic at most. Not needed, and not tried.

Placement of the busiest nets
  Signal switching is 2.17 mW a lane, most of it in the hash and relax units'
  registers' fan-out. Not needed, and not tried.

The SRAM clock gates
--------------------

Each wrapper (``sram_256x64``, ``sram_256x128``, ``sram_256x256``) gets a
``test_enable`` input and a ``clock_gate`` instance whose enable is the
wrapper's ``ce``. The gate's latch is open while the clock is low, so ``ce``,
which a register drives, is captured before the rising edge. The macro
therefore sees an edge in exactly the cycles with ``ce`` high, and performs
the same reads and writes in the same cycles as on the free clock.

What changes is the macro's output after a cycle without an access. On the
free clock the model drives X in every cycle but the one after a read, since
the output is valid only then. Gated, the output holds what it held: the
last read word, or X after a write until the next read. The design uses
``rdata`` only in the cycle after a read, so neither value reaches a register
or port that matters. The locked bench runs on the patched RTL to show this,
and the sign-off's ``equiv`` and ``rtl`` checks prove the revision's netlists
equal to the patched RTL with the gates as enables.

Each wrapper also counts the edges of ``clk`` with ``ce`` or ``test_enable``
high and the edges of the macro clock, and asserts after every falling edge
that the two counts are equal (edges with an unknown enable are not counted).
``make low-power-gate-check`` runs that assertion on the lane bench's workload
and on the top bench's workload, which reach all 32 SRAMs. Because a held
output would hide a late use of ``rdata`` that release 1.2's X exposed, these
runs read copies of the wrappers (``scripts/read_window.py``) whose output is
X in every cycle but the one after a read, as before. One damaged copy lets a
gate pass every edge and must fail the assertion, and one shows the output a
cycle late and must fail the bench.

The gate's test input is ``scan_en``, as on the five unit gates. In shift the
macros are then clocked every cycle exactly as in release 1.2, so shift mode's
constraints, timing and scan checks stand unchanged, and the capture cycle
(``scan_en`` low) sees the functional gate. Shift runs at 100 MHz, where the
32 open macro clocks cost about 8.6 mW, which is of no concern on a tester.

The patch is ``eco/low_power/10-sram-clock-gates.patch``. It applies after the
store margin's patches to the copy in ``build/low_power/src``, so that the
released builds read the RTL unchanged.

Timing of the gate
^^^^^^^^^^^^^^^^^^

In the lane each gate takes the place of the SRAM's own clock buffer beside
its clock pin (``flow/ops_lane/cts.tcl``), fed from the input of the nearest
leaf buffer. At the top each staging SRAM's gate is placed beside its clock
pin and hangs on its quarter's tap, as the spine's unit gates do, and the
tap's padding brings the macro's clock to the registers' mean as it did for
the free branch that held the SRAM before (``flow/ops_top/clock_tree.tcl``).

The wrapper's ``ICGx1_ASAP7_75t_R`` is too weak for a macro clock pin
(25 fF). With 4 fF of wire and a 25 ps input slew the kit's Liberty gives:

==========================  ===============  ===============
Driver of the macro pin     SS delay, slew   FF delay, slew
==========================  ===============  ===============
BUFx4 (release 1.2)         67.7, 91.4 ps    36.5, 43.7 ps
ICGx1, RVT                  205.9, 413.0 ps  87.4, 172.8 ps
ICGx1 and a BUFx4, LVT      113.5, 91.9 ps   55.9, 43.8 ps
ICGx4, LVT                  60.6, 89.0 ps    31.6, 41.9 ps
==========================  ===============  ===============

The ICGx1's slew is over the macro's 227 ps limit, and it would clock every
macro 138 ps later at SS than release 1.2 did, which every SRAM input's hold
would pay for. The layout scripts therefore swap each SRAM's gate to
``ICGx4_ASAP7_75t_L``, which drives the pin within 7 ps of the buffer. The
costs that remain:

* Enable setup. The gate's ``ENA`` needs 49.8 ps of setup at SS and its
  clock arrives one gate delay (61 ps at SS) before the macro's, against the
  macro's own 55 ps setup on ``ce`` with its 10% derate. ``ce`` therefore
  settles about 56 ps earlier than before. The lane's SRAM input paths had
  +162.0 ps in release 1.2, so about +106 ps is expected, and the enable
  paths are read as a class of their own.
* Hold into the macros. The macros are clocked about as in release 1.2, so
  the hold buffers on their inputs stay near the lane's 5.16%.
* Skew and insertion. The macro pins are not registers, so the lane's 300 ps
  from pin to flop and the skew among flops do not change. The lane's tree
  is read at its first build all the same.

Later revisions
---------------

Savings that only an RTL change could give, estimated from the split:

* the head SRAM is accessed in 60.6% of cycles. Reading it once for both
  hash positions of a pair would save up to 0.6 mW a lane.
* the hash unit's registers draw 1.25 mW, and most hold values that change
  only when a byte arrives. An enable of their own would save about 0.6 mW a
  lane.
* register clock gating by bank, as above, about 1.2 mW a lane.

How the goals are measured
--------------------------

The goals stand as ``[[goal]]`` entries on ``power_mw`` in
``signoff/ops_lane_low_power.toml`` (31.5 mW) and
``signoff/ops_top_low_power.toml`` (156 mW). The top counts each lane at the
figure of the revision's own lane run. Workload, corner, SRAM estimates and
check are release 1.2's.
