900 MHz grade
=============

Release 1.3 adds a 900 MHz grade of release 1.2's engine, implemented again
from synthesis to GDS at both levels on the same lane outline, die and top
pins (``doc/speed_grade.rst``). This record gives the runs that decided the
grade's constraints and what was measured on its layouts. Unless a line
names another run, the figures come from the working build of commit
8268879, whose lane and top DEFs the clean release run rebuilt
(``runs/release.rst``).

Release 1.2's layouts first
---------------------------

Before any change, a clean build of fce51bf gave DEF and GDS files whose
SHA-256 equal those of a clean release build on another machine
(``runs/release_1_2.sha256``). The flow repeats across machines. The
changes that let the grade keep its own constraints, settings and build
folder were then checked the same way, and the 800 MHz lane, base top and
ECO top still build byte for byte. ``make release`` now checks the sums
(``make release-1-2-sums``).

Release 1.2's layouts timed at 1,111 ps give the classes of
``doc/speed_grade.rst``: the lane misses on ``scan_in`` (-26.6 ps under a
1,000 ps input budget), on outputs under 750 ps budgets (-10.2 ps) and on
the hash and trace paths (-17.2 ps alone, -31.2 ps flat). The spine
(+43.0 ps), the ports (+130.7 ps) and every path between levels pass.

Runs
----

The grade's flow is the 800 MHz flow with the grade's constraints folder
and settings (``flow/grade_900/``), in a make of its own
(``make grade-900``). Synthesis and every repair run at 1,111 ps. Each run
below took about a minute for the lane and a minute for the top.

======  ===========================================  ====================================  ====================================
Run     Change                                       Lane, setup SS / hold FF, ps          Result
======  ===========================================  ====================================  ====================================
1       grade period, 800 MHz lane budgets           -35.1 at global route                 stopped before detailed routing
2       ``scan_in`` 900 ps, outputs 400 ps           +51.4 / +8.5 (sign-off)               top flat: no failing endpoint
3       every budget at flat figure + 10 ps          +61.9 / +5.3 (flow)                   16 port figures outside budgets
4       maximums + 45 ps, minimums - 10 ps           +65.2 / +7.9 (sign-off)               every check passes but ``record``
======  ===========================================  ====================================  ====================================

Run 1 stopped at the lane's routing gate (2% of the period, 22.2 ps). The
four worst paths ran from ``scan_in[0]`` to ``scan_in[3]`` into the first
flop of each chain (-35.1 to -3.8 ps), under the 1,000 ps input budget that
the 800 MHz grade had from flat timing, with the chain's first flop clocked
36 ps ahead of the mean. The outputs behind hold buffers came next
(``seq_data[38]`` +2.8 ps).

Run 2 budgeted those ports from release 1.2's flat timing with at least
50 ps to spare. The lane closed at +43.7 ps in the flow's report and
+51.4 ps at sign-off, and the first grade top met every class in flat
timing. Its whole sign-off passed every check at both levels but
``record``, which needs a recorded run, and the top's ``levels``, which
reads the lane's verdict.

Run 3 set every budget to the worst flat figure of release 1.2 and run 2
plus 10 ps. The top's second layout moved its figures by up to 40 ps
(``ring_out[13]`` 248.8 ps against a 220 ps budget, ``fill_valid`` 290.0 ps
against 280 ps), and ``make check-port-budgets`` failed on 16 figures. Run 4
leaves at least 45 ps on the maximums and 10 ps on the minimums over every
figure seen, and keeps ``rst_n`` at the configuration's default of 310 ps,
which the sign-off's ``sdc`` check asks of every input.

Paths by class
--------------

Flat timing of both levels in functional mode, worst slack in ps, before
(release 1.2 at 1,111 ps) and after (run 4). Shift mode passes in every
class at SS and FF, its closest figure being ``rst_n`` at +420.2 ps under
the 511 ps bound.

==================  ==================  ==================  ==============================================
Class               1.2 at 1,111 ps     Grade, run 4        Worst path of the grade
==================  ==================  ==================  ==============================================
lane, setup SS      -31.2               +61.9               ``u_trace.current[0]`` to the node SRAM address
spine, setup SS     +43.0               +132.9              ``u_ingress.queue_count[0]`` to staging SRAM data
ports, setup SS     +130.7              +138.2              ``u_merge.seq_data_q[190]`` to ``scan_out[12]``
lane to spine       +546.9              +536.4              ``u_lane2`` ``ring_out[12]`` to the merge
spine to lane       +634.8              +691.4              dispatch fill data to ``u_lane0``
lane, hold FF       +10.9               +8.1                ``u_hash.m2_high[0]`` to a scan input
ports, hold FF      +23.4               +18.7               ``in_valid`` to ``u_ingress.take_q``
failing endpoints   24                  0
==================  ==================  ==================  ==============================================

The spine's ``lane_over`` path, the plan's risk at the top, is not among
the worst paths of the grade's top, which was synthesized at 1,111 ps. The
relaxation classes of the finished lane (``make lane-relax-report``) are the
settle loop +187.6 ps, the paths out of the loop registers +187.6 ps and the
slot update +108.7 ps, each above the 100 ps floor (design review H1, H2).

The lane's sign-off gives +65.2 ps of setup at SS and +7.9 ps of hold, the
top's +111.6 ps and +12.6 ps with ``rst_n`` under its 511 ps bound. Every
lane port is inside its budget in all four placements (``BUDGET PASS 179
ports``), and the lane's pins did not move: its abstract equals the 800 MHz
lane's.

Clock tree
----------

The H-tree and the lane trees come from the same scripts. At SS the taps
arrive within 0.4 ps, the lane clock pins within 1.1 ps, insertion is
358.6 ps and global skew 45.5 ps (30.7 ps at FF), against release 1.2's 0.8,
1.2, 384.2 and 60.4 ps.

Thresholds, hold buffers and power
----------------------------------

The grade's synthesis and repair chose the thresholds. No cell was swapped
by hand.

=================  ===========================  ===========================
Figure             800 MHz (release 1.2)        900 MHz (run 4)
=================  ===========================  ===========================
lane cells         22,933                       22,800
lane L / R / SL    568 / 22,085 / 280 (1.2%)    890 / 21,406 / 504 (2.2%)
top cells          22,752                       22,103
top L / R / SL     1,098 / 21,470 / 184 (0.8%)  1,232 / 20,664 / 207 (0.9%)
lane hold buffers  2,111, 5.16% of area         1,692, 4.10% of area
top hold buffers   2,755, 6.78% of area         2,553, 6.19% of area
=================  ===========================  ===========================

The lane's 224 extra SLVT cells leak about 3 uW at TT. Power on the
sustained workload is the sign-off's: the lane draws 39.15 mW at 900 MHz
(run 2) against 34.89 mW at 800 MHz, close to the 12.5% of a dynamic load.
The release run's figures at both levels, with the IR drop, are in
``runs/release.rst``.

What was not done
-----------------

* The fresh review of the plan (H1 to H3) worked its cases on release 1.2's
  layouts while runs 1 and 2 were made, not before the first grade layout.
  Its findings were applied to run 4.
* No scripted threshold swap, sizing or placement grouping was needed, so
  the plan's steps for them were not tried.
* The grade's lane pins stay where the floorplan script puts them. Flat
  timing gave no reason to move one.
* The DRC deck checks a sample of windows at both levels, as at 800 MHz.
