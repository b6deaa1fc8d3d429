Low-power revision
==================

Release 1.4 gates each SRAM's clock on its access (``doc/power_recovery.rst``)
and implements the lane and the store-margin top again at 800 MHz on release
1.2's outline and pins. This record gives the runs that decided the revision
and what was measured on its layouts. Figures of the final layout come from
the working build of 364de7a, whose layouts the clean release run rebuilt
(``runs/release.rst``), unless a line names another run. Power is the
sign-off's ``power`` check on the sustained workload at the typical corner
with the specification's SRAM estimates, so every power figure here is an
estimate on the kit's SRAM model.

Release layouts first
---------------------

Before the first change, the SHA-256 of release 1.3's grade lane and top DEF
and GDS from its clean release build were committed
(``runs/release_1_3.sha256``), next to release 1.2's. Each change to a
shared layout script (the lane's clock tree and routing steps, the top's
clock tree, the lane's setup) was followed by a rebuild of the 800 MHz lane
or top, which still matched release 1.2's sums. The release run compares
both sets (``make release-1-2-sums``, ``make release-1-3-sums``).

Runs
----

The revision's flow is the 800 MHz flow on the patched copy, with its own
settings, constraints and build folder (``make low-power``). Each run took
about 80 s for the lane and 90 s for the top.

======  ==============================================  =============================  ===========================================
Run     Change                                          Lane: setup SS, hold FF, mW    Result
======  ==============================================  =============================  ===========================================
1       SRAM clock gates, ICGx4 at each macro pin       +67.3, +10.2, 23.03            loop out of the settle loop +64.4 ps
2       loop paths repaired to 120 ps                   +104.7, +9.6, 23.05            three lane port figures outside budgets
3       ``ring_in``, ``seq_bytes``, ``seq_credit``      +77.0, +8.4, 23.02             every check passes but the top's mutants
        budgets from flat timing
======  ==============================================  =============================  ===========================================

Run 1 put each SRAM's gate where the SRAM's clock buffer stood, as the
review asked (``doc/design_review.rst``, L1). The lane met timing at
sign-off, and its power fell from 34.89 mW to 23.03 mW, within 0.2 mW of the
plan. ``make lane-relax-report`` failed on the paths out of the settle loop:

.. code-block:: text

   loop            214.7 ps     0 endpoints under 100 ps  u_relax.slot_cost[1][0] -> u_relax.literal[8]
   loop_out         64.4 ps     2 endpoints under 100 ps  u_relax.slot_cost[1][0] -> u_relax.price_cost3[13]
   slot_update     162.4 ps     0 endpoints under 100 ps  u_relax.price_cost4[1] -> u_relax.slot_offset[29][2]

The gates changed no path of the loop, but synthesis of the patched RTL
left the loop as its latest path (release 1.2's synthesis had the hash
unit's adder there), and repair stops at zero slack. Run 2 repairs the
loop's paths once more in the tree and routing steps under the period less
120 ps (``relax_repair_margin``), which lifted both loop classes to
+352.4 ps. Its whole sign-off passed at both levels but for ``record``, the
top's mutants and the top's ``levels``, which reads the lane's verdict.
Flat timing put three lane port figures outside release 1.2's budgets at SS:

.. code-block:: text

   BUDGET FAIL func SS u_lane2 ring_in[5]: input max 314.5 ps outside its budget 310 ps
   BUDGET FAIL func SS u_lane2 ring_in[6]: input max 310.8 ps outside its budget 310 ps
   BUDGET FAIL func SS u_lane2 seq_bytes[0]: output max 132.0 ps outside its budget 120 ps

Run 3 budgets ``ring_in``, ``seq_bytes`` and ``seq_credit`` (269.1 ps
against 310 ps) at 45 ps over those figures, in ``constraints/low_power``,
and keeps every other budget. Every port figure of the four lanes is then
inside its budget (``BUDGET PASS 179 ports of 4 lanes in 4 tables``); the
tightest margin is ``ring_in``'s minimum, 7.4 ps at FF.

Power
-----

Release 1.2 against the revision, split by ``scripts/power_split.py`` (lane:
release 1.2's lane and the lane of run 3; engine: the ECO top of release 1.2
and the revision's top of the release run).

=======================================  ==========  ==========  ==========  ==========
Item (mW)                                Lane 1.2    Lane 1.4    Engine 1.2  Engine 1.4
=======================================  ==========  ==========  ==========  ==========
SRAM estimates (specification)           12.50       12.50       70.00       70.00
SRAM clock pins (Liberty)                15.09       3.46        68.98       14.25
SRAM leakage and data pins               0.96        0.92        4.38        4.22
Registers                                3.62        3.58        15.87       15.71
Clock tree buffers and gates             1.55        1.47        7.24        6.91
Other logic, hold buffers included       1.16        1.09        4.78        4.49
Total (``power_mw``)                     34.89       23.02       171.26      115.59
Goal                                                 31.5                    156
=======================================  ==========  ==========  ==========  ==========

The engine draws 115.59 mW, 55.67 mW less than release 1.2's and 40.4 mW
under its goal, and a lane 23.02 mW, 8.5 mW under its goal. The SRAM clock
pins give 54.73 mW of the engine's saving and 11.63 mW of a lane's
11.87 mW. The gates'
own cells draw 0.05 mW a lane, about what the seven BUFx4 that they replace
drew. By class the lane's internal power fell from 19.31 mW to 7.61 mW, and
switching (2.00 mW), leakage (0.91 mW) and the logic's sequential
(3.58 mW) and combinational (1.09 mW) power stayed within 0.2 mW of release
1.2's. By unit the hash (1.23 mW), relax (1.16 mW) and match (0.84 mW) units
lead as before.

No clock gate was inferred and no register is gated: the lane keeps its
five unit gates and the top its five, and the only new cells are the 32
SRAM gates (``ICGx4_ASAP7_75t_L``, seven a lane and four at the top). The
lane's tree has 135 buffers (1.42 mW), against 153 buffers and seven SRAM
clock buffers (1.53 mW) in release 1.2.

Clock, hold and thresholds
--------------------------

``make low-power-gate-timing`` reads the gates on the finished lane. The
enables keep +245.9 ps of setup at SS and +97.1 ps of hold at FF, and the
macros are clocked 28 to 60 ps after the registers' mean at SS, where
release 1.2's were 40 to 50 ps behind (``runs/lane_sram_clock.rst``):

.. code-block:: text

   enable setup SS    245.9 ps  u_trace.current[0]/QN -> u_node1.u_clock_gate.u_icg/ENA
   enable hold FF     97.1 ps  u_hash.ix_insert/QN -> u_head.u_clock_gate.u_icg/ENA
   macro clock SS u_chain0.u_macro/clk      237.5 ps, register mean  187.2 ps
   macro clock SS u_chain1.u_macro/clk      237.9 ps, register mean  187.2 ps
   macro clock SS u_head.u_macro/clk        243.7 ps, register mean  187.2 ps
   macro clock SS u_node0.u_macro/clk       246.7 ps, register mean  187.2 ps
   macro clock SS u_node1.u_macro/clk       247.1 ps, register mean  187.2 ps
   macro clock SS u_window_even.u_macro/clk  215.2 ps, register mean  187.2 ps
   macro clock SS u_window_odd.u_macro/clk  215.3 ps, register mean  187.2 ps
   macro clock FF u_chain0.u_macro/clk      129.5 ps, register mean  109.2 ps
   macro clock FF u_chain1.u_macro/clk      129.9 ps, register mean  109.2 ps
   macro clock FF u_head.u_macro/clk        135.6 ps, register mean  109.2 ps
   macro clock FF u_node0.u_macro/clk       138.8 ps, register mean  109.2 ps
   macro clock FF u_node1.u_macro/clk       139.1 ps, register mean  109.2 ps
   macro clock FF u_window_even.u_macro/clk  121.9 ps, register mean  109.2 ps
   macro clock FF u_window_odd.u_macro/clk  122.0 ps, register mean  109.2 ps

``make top-clock-report`` on the final top (SS): taps within 0.4 ps, lane
clock pins within 2.8 ps, global skew 74.4 ps (release 1.2: 60.4 ps),
lane pin to flop 232.7 ps (221.7 ps), insertion 396.0 ps (384.2 ps). At FF
the skew is 41.8 ps. The spine's flops are clocked 21.9 ps after the lanes'
on average at SS (355.3 ps against 333.4 ps), and 3.2 ps at FF.

=======================  ===================  ===================
Figure                   Release 1.2          Revision
=======================  ===================  ===================
hold buffers, lane       5.16% of cell area   4.84%
hold buffers, top        6.78%                6.21%
SLVT share, lane         1.2% of cells        1.5%
SLVT share, top          0.8%                 0.7%
=======================  ===================  ===================

Flat timing across both levels (``make top-flat-timing``, func mode):

=================  =========  =========  ==================================================
Class              Setup SS   Hold SS    Worst setup path
=================  =========  =========  ==================================================
lane               +65.4      +20.6      ``u_trace.current[0]`` to ``u_node1`` address
ring hop           +836.4     +119.5     ``u_lane1`` ring out to ``u_lane2``
lane to spine      +646.9     +85.8      ``u_lane2`` ring out to ``u_egress.size[10]``
spine to lane      +808.0     +124.1     ``u_dispatch.fill_data[15]`` to ``u_lane0``
spine              +222.6     +43.4      ``u_merge.word_ready[2]`` to ``u_merge.owed[10]``
port               +215.8     +35.1      ``u_ingress.data_q[197]`` to ``scan_out[1]``
=================  =========  =========  ==================================================

No endpoint fails in either mode at SS or FF. The worst lane path runs
from the trace unit into a node SRAM's address, as the lane's own sign-off
also reports. The settle loop keeps
+348.4 ps, the paths out of it +269.6 ps and the slot update +199.2 ps.

Mutants
-------

The top's own bench caught 25 of the 30 mutants of the revision's draw, one
under the release bar of 26 (the draw follows the patched RTL, so it is not
release 1.2's). Survivor 2 holds ``lit_pending`` at 1 in the cone of
``u_lane3.u_window_odd``'s enable, so that window SRAM also reads in idle
cycles. No read that the design does not ask for is used, which ``make
low-power-extra-reads`` shows on both benches' workloads with every gated
SRAM reading in every idle cycle and its output X outside real reads. The
sign-off sets such mutants aside as unused reads while an enable drives only
the SRAM, but not once the same enable drives the SRAM's clock gate, so the
item stands in ``signoff/pending`` as a limit of the check. Survivors 23,
25, 26 and 31 are release 1.2's. The top's control draw caught 18 of 20,
and the lane's own bench 27 of 30 and 16 of 20.

Control survivor 110 (``top_merge.sv:347``, ``copy_inflight`` stuck at 1 as
the condition of ``copy_write_data <= ingress_rdata[copy_slot[0]]``) shows
the weakness that L4 of the review named. It loads the staging SRAM's output
in every cycle, not only in the cycle after the copy's read. A gated macro
holds its last word, so the reload changes nothing in the sign-off's mutant
runs, where release 1.2's free-running macro gave X there. Run once by hand
on the top bench's workload with this mutant in a copy of ``top_merge.sv``,
the window copies of ``make low-power-gate-check`` end in ``ERROR at cycle
45534: egress beat 101 of block 9 holds unknown bits``, while the plain
gated wrappers pass. The project's check therefore catches it, but the
sign-off's mutant count does not include that check.

What was not run
----------------

* Register clock gating, clock tree changes, power recovery in repair and
  placement by activity were judged from the split and not tried
  (``doc/power_recovery.rst``).
* The power figures rest on the kit's SRAM model and the specification's
  estimates. Glitch power is left out by the check.
* The gate check and the extra-read check run the workload case of each
  bench, not every case.
