Reset entry, flat check and ring split (release 1.6)
====================================================

Release 1.6 is release 1.5's spare engine with the keep bits in its RTL,
laid out in full again with three faults mended: the ports and lane links
took transfers after reset had begun, the flat timing check could not fail
on failing endpoints and never judged the clock gates' enables, and the ring
budgets promised the same part of a hop's cycle to both lanes. The figures
below come from the working build of ec02dfa, whose layouts the release runs
of ec02dfa and b19f463 rebuilt byte for byte (``release.rst``).

Reset entry
-----------

Only the synchronizer saw ``rst_n`` at once. The units reset from copies two
registers behind it, so ``in_ready`` and ``out_valid`` stayed 1 for three
edges after the fall, and at the third edge the ingress, already in reset,
took a data beat. The lanes registered their reset at the pin, one edge
later still. The bench's reset run now starts with five entry resets, at
10%, 30%, 50%, 70% and 95% of the period, each with a data beat offered and
an egress beat leaving. On the RTL of release 1.5 it fails at the first::

    reset 10% into the period: a port is active after rst_n fell
      edge 2 at cycle 15608: in_ready 1 out_valid 1
      edge 3 at cycle 15609: in_ready 1 out_valid 1

Without the bench's stop, every phase missed, and the lane links stayed up
to the fourth edge (``seq_valid`` at 10%, ``seq_credit`` at the third edge at
30% to 70%). ``eco/release_1_6/10-rtl.patch`` clears the spine's handshake
registers on the synchronizer's output, drops each lane's reset at the first
edge, and clears the lanes' link registers on their reset pin. The reset
run then passes in the simulator and in Verilator, with every other run of
both benches. A new check in ``ops_top`` asserts that the spine's links are
quiet from the second edge and the lanes' from the third. On a copy whose
lanes lacked the pin clear it fired three times in the reset run
(``ops_top: a lane presents a link beat or credit in reset``).

The review of the change (``doc/design_review.rst``, E1 to E3) found that
the fall beyond the synchronizer is untimed, so a fall within a few tens of
ps of an edge can reach one register an edge later than another. No
gate-level run with delays covers that window.

Layout
------

The first lane run stopped at global placement: the lane's reset pin now
also reaches the link registers' clear, and the search for the register
behind each port followed buffers only onto nets with a single load::

    Error: global_place.tcl, 34 port rst_n has no register behind it

Past a fanout the search now takes the registers on the net itself. The
first top run stopped at the spare stage::

    Error: insert.tcl, 396 group spare_g36 cannot be placed in row 125.280 um near 173.315 um

A fill-in place clear of every keep-out met a row cut short above lane 3. A
group's place must now also fit its rows. The second runs reached GDS:

=================================  =============  =============
Figure (flow, extracted)           lane           top
=================================  =============  =============
setup at SS                        +84.9 ps       +180.2 ps
hold at FF                         +7.0 ps        +9.9 ps
spare groups                       30             61
logic cells beyond 25 um           0              703
farthest logic cell from a group   23.64 um       129.43 um
=================================  =============  =============

The lane's sign-off gives +101.4 ps setup and +5.0 ps hold, the latter from
``ring_in[14]`` into its port register at FF.

Clock report
------------

The first clean release run of ec02dfa passed every sign-off item but the
top's mutants and every own script but the clock report::

    FAIL  SS H root to lane pin or spine tap         132.2 ps (at most 110)
    PASS  SS lane pin to lane flop                   208.4 ps (at most 300)
    PASS  SS insertion, port to any flop             396.6 ps (at most 595)

The lane's own tree came out 208.4 ps, against 238.5 ps in release 1.5, so
the lanes became the earliest branch (249.7 ps from the bar against the
merger's gate at 265.9 ps), and their legs took one pad of 28 ps toward it,
as the plan asks of every branch. Two tries kept the segment instead:

==============================  ==========================  ==========================================
Try                             Clock report                Other own checks
==============================  ==========================  ==========================================
legs without a pad              PASS, lane pins 104.7 ps    66 lane output minimums outside their
                                                            budgets, by up to 8.5 ps (``seq_bytes``)
the same, ``seq_data`` and      PASS                        ring_out and seq_valid minimums outside
``seq_bytes`` minimums -80 and                              by 2.7 and 10.7 ps after the lane moved
-70 ps
every output minimum 20 ps      PASS                        budgets PASS, but the rebuilt lane's slot
under flat timing                                           update class 54.7 ps (at least 100)
==============================  ==========================  ==========================================

Without the pad the lanes lead the spine by 18 ps, so the lanes' outputs
must hold longer, and every change of the lane's budgets moves its timing
driven layout. None of the tries is kept. The plan's two segments, 110 ps
from the H root to a lane pin and 300 ps from the pin to a lane flop, now
form one budget of 410 ps from the root to a lane flop, and the taps on the
bar keep their 110 ps (``doc/plan.rst``, design review E4). On the layouts of
ec02dfa, rebuilt byte for byte::

    PASS  SS H root to tap                            49.2 ps (at most 110)
    PASS  SS lane pin to lane flop                   208.4 ps (at most 300)
    PASS  SS H root to lane flop                     340.6 ps (at most 410)

``make top-clock-report-bad`` sets each leg buffer's delay to 200 ps and
fails the new item (``clock targets missed: ... SS H root to lane flop``). A
review of the change found that its first damaged run, which derated the
legs threefold, would have passed on legs without a pad, and that the two
pairs of legs were padded apart. Both pairs now take the same pads, and the
top is rebuilt byte for byte (design review E5 to E7).

Flat timing check
-----------------

``make top-flat-timing`` compared the third field of each line with 0, which
on ``setup failing endpoints 12`` is a word, and built every class but the
ports from ``all_registers``, which leaves out integrated clock gates. The
check now reads every report through ``scripts/flat_check.py`` and times a
``clock_gate`` class into each gate's enable. Both damaged inputs fail::

    FLAT TIMING FAIL: .../flat/bad/flat_func_SS.rpt: setup failing endpoints 12
    FLAT TIMING FAIL: .../flat/gate_fixture/flat_func_SS.rpt: setup clock_gate        -74.5  launch/QN -> gate/ENA

On release 1.6 every report passes with 57 enables:

=============================  ============  ============
Class (func, ps)               setup at SS   hold at FF
=============================  ============  ============
lane                           +99.5         +7.1
ring hop                       +813.7        +47.5
lane to spine                  +666.1        +39.9
spine to lane                  +735.9        +30.8
spine                          +227.2        +11.1
ports                          +238.1        +8.0
clock gates (57 enables)       +164.2        +101.6
failing endpoints              0             0
=============================  ============  ============

The ``shift`` mode's reports pass as well. On release 1.5's spare top, timed
with the mended check before this layout, the gate class gave +233.1 ps
setup at SS and +94.2 ps hold at FF, also with 57 enables.

Ring budgets
------------

``make check-port-budgets`` holds every lane port's flat figures to the new
set. The ring's:

============  ======  ==========  ===========  ==========  ===========
Port          Dir     Flat max    Budget max   Flat min    Budget min
============  ======  ==========  ===========  ==========  ===========
``ring_in``   in      292.9       700          35.6        20
``ring_out``  out     212.8       815          -6.4        -10
============  ======  ==========  ===========  ==========  ===========

``BUDGET PASS 179 ports of 4 lanes in 4 tables``. The tightest minimum is
``ring_out``'s, 3.6 ps inside at SS, and ``rst_n``'s at FF, 7.0 ps.

Mutants
-------

The top's draw is release 1.4's, and signoff 1.6d still counts survivor 2,
so the top catches 25 of 30. The ``tool:`` row in ``signoff/pending`` moves
to ``ops_top_release_1_6``, and ``make low-power-extra-reads`` on this
release's copy stands in.
