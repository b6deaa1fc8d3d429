Release runs
============

Release 1.5 run
---------------

Release 1.5 puts spare cells into both levels of release 1.4's low-power
engine (the spare base, ``runs/spares.rst``) and adds keep bits to the
configuration packet as a metal-only ECO on the spare top
(``runs/eco_keep.rst``); the plan and its reviews are in
``doc/eco_keep.rst`` and ``doc/design_review.rst``. It adds three
configurations: ``signoff/ops_lane_spares.toml``,
``signoff/ops_top_spares.toml`` and ``signoff/ops_top_eco_keep.toml``.

A clone of commit d0958e6 in an empty folder beside the locked limits, with
``build/`` linked to an empty folder, ran ``make release
SIGNOFF_FLAGS=--record``. ``make signoff`` built every level of the ten
configurations from RTL to GDS, the keep ECO on the rebuilt spare top
included, and ran the sign-off command's whole run with ``--record`` at
each, with its own scripts. ``make release-runs`` then ran ``signoff run
--release`` at the three new configurations and compared the rebuilt
layouts of releases 1.2, 1.3 and 1.4 with their sum files. The whole run
took 271.2 minutes (16,272 s) at 4 layout threads and 8 sign-off threads.
The earlier configurations' ``--release`` runs were not repeated: their
sources and layouts are unchanged, which the sums and ``signoff lock``
show, and their ``make signoff`` verdicts equal their releases'.

After the run, ``make release-1-5-sums`` in the same build found the spare
lane, spare top and ECO top DEF and GDS equal to ``runs/release_1_5.sha256``,
which was taken from a clean build of 65c47b9, and ``--record`` wrote the
same figures to ``runs/signoff.csv`` as the working build's sign-off had.
The commits between 65c47b9 and d0958e6 change no layout input: they add
two blocks to the ECO's bench cases (5690e47) and the planted-fault check
of the keep logic (d0958e6), which ``make signoff-eco-keep`` runs.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS ops_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ops_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_top_eco_margin: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ops_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ops_top_low_power (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ops_top_spares (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN ops_top_eco_keep (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ops_top_spares (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SUMS PASS: the DEF and GDS that runs/release_1_4.sha256 lists equal release 1.4's
    SIGNOFF FAIL ops_top_eco_keep (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    SUMS PASS: the DEF and GDS that runs/release_1_2.sha256 lists equal release 1.2's
    SUMS PASS: the DEF and GDS that runs/release_1_3.sha256 lists equal release 1.3's

The first ten lines are ``make signoff``, the rest ``make release-runs``,
which exits 2 on the two failed release runs. ``lock`` passed in all
thirteen. The three tops that keep release 1.4's mutant draw keep its
survivor 2: 25 of 30 caught at each (18 of 20 control mutants at the ECO
top, whose bench passed all 15 items), so their ``mutants`` item is open on
the ``tool:`` rows of ``signoff/pending`` and fails at ``--release``, which
admits no open item. A separate ``--only mutants`` run of the revision top
with the sign-off's version 1.6d on the working build of 4999a9c, the same
day, also caught 25 of 30 with survivor 2 counted.

Release 1.5 is therefore not signed off. Every own script passed at each
level, and each damaged input failed as it must: scan shift (with the spare
flops named outside the chains), threshold mix, hold buffers, the lane's
relaxation classes, the clock report, flat timing, the port budgets, the
floorplan check, pins and pin table, the abstract against release 1.2's,
views against flat timing, the four-state reset, the SRAM gate checks and
extra reads on each variant's own copy, the design files, and at the ECO the
masks check and the planted faults of the keep logic::

    MASKS PASS: no held layer changed
    FAULTS PASS: 12 of 12 planted faults fail a bench run, and the unchanged source passes all 3
    SUMS PASS: the DEF and GDS that runs/release_1_5.sha256 lists equal release 1.5's

CI: one uninterrupted ``.ci/run`` on 45fccc7, in a fresh clone with an empty
HOME, passed 22 of 22 steps in 1,094 s (18.2 minutes), with the spare base's
lane through placement, its equivalence proof and the early sign-off of both
spare levels, the keep patches on the clean checkout, the planted faults of
the keep logic, and the lock, design and bench checks of the three new
configurations. The run before it, on 88daedb, passed all 22 in 1,359 s,
over the 20 minutes that CI must keep, with the 900 MHz grade's placement
last in the foreground; 45fccc7 runs it in the background. The earlier run
on 66490a5 had passed 20 steps in 959 s.

Figures of the handed-off ECO top with its spare lanes are in the README's
targets table; the cost of the spares against release 1.4 in
``runs/spares.rst``; the ECO's nets, masks and tries in
``runs/eco_keep.rst``.

Release 1.4 run
---------------

Release 1.4 is a low-power revision of release 1.2's engine at 800 MHz.
Each SRAM wrapper gates its macro's clock on the macro's access, so a macro
that is neither read nor written sees no clock edge, and the engine's power
on the sustained workload falls from 171.3 mW to 115.6 mW, a lane's from
34.89 mW to 23.02 mW (goals 156 mW and 31.5 mW). The change is a patch
(``eco/low_power/``) applied after the store margin's to a copy of the RTL,
so the released builds read the RTL unchanged. Both levels are implemented
again from synthesis to GDS with their own settings (``flow/low_power``),
constraints (``constraints/low_power``), sign-off configurations
(``signoff/ops_lane_low_power.toml``, ``signoff/ops_top_low_power.toml``)
and build folder (``build/low_power``), on release 1.2's lane outline, die
and top pins. The plan and its review are in ``doc/power_recovery.rst`` and
``doc/design_review.rst``, the runs in ``runs/low_power.rst``.

A clone of commit 364de7a in an empty folder beside the locked limits,
with ``build/`` linked to an empty folder, ran ``make release
SIGNOFF_FLAGS=--record``. ``make signoff`` built every level of the seven
configurations from RTL to GDS and ran the sign-off command's whole run with
``--record`` at each, with its own scripts. ``signoff run --release`` then
ran at all seven, and ``make release-1-2-sums`` and ``make
release-1-3-sums`` compared the released layouts with the committed sums.
The whole run took 251.4 minutes (15,084 s) at 4 layout threads and 8
sign-off threads. The revision's lane and top DEF and GDS equal those of the
working build of 364de7a (``runs/low_power.rst``).

Verdicts
~~~~~~~~

::

    SIGNOFF PASS ops_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ops_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_top_eco_margin: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ops_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ops_top_low_power (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ops_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ops_top_eco_margin: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ops_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ops_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SUMS PASS: the lane, base top and ECO top DEF and GDS equal release 1.2's
    SIGNOFF PASS ops_lane_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ops_top_low_power (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SUMS PASS: the 900 MHz lane and top DEF and GDS equal release 1.3's

The first seven lines are ``make signoff``, the rest the release runs, each
group of sums after the configurations whose layouts it covers. The release
run of the revision's top ends SIGNOFF FAIL on the open item alone, since a
release admits none, and ``make release`` exits 2 for it.
``lock`` passed in all fourteen. The revision's top read its own lane's run
in ``levels`` and counted each lane at that run's 23.02 mW in ``power``.
Its figures at sign-off: setup +246.2 ps at SS and hold +10.3 ps, lane setup
+77.0 ps and hold +8.4 ps, static drop 0.93% of the top's 2% share and
0.37% of the lane's 1%, power 115.59 mW for the engine and 23.02 mW for a
lane, both under their goals. The revision's benches alone gave the lane
99.5% of lines, 98.5% of branches, 27 of 30 mutants and 16 of 20 control
mutants, and the top 99.2%, 98.4%, 25 and 18.

The top's 25 of 30 is one under the release bar, and it is the one item
that stays open (``signoff/pending``, ``runs/low_power.rst``). Survivor 2
only adds reads of a window SRAM in idle cycles. The sign-off sets such a
mutant aside as an unused read while the enable drives only the SRAM's
pins, but not once the same enable also drives the SRAM's clock gate, so the
row's reason starts with ``tool:``. ``make low-power-extra-reads`` stands
in: both benches' workloads pass with every gated SRAM reading in every idle
cycle and its output X outside real reads.

Every own script in ``make signoff`` passed at the released configurations
as in release 1.3, and on the revision::

    RELAX PASS (lane: loop +348.4 ps, out of the loop +269.6 ps, slot update +199.2 ps)
    SCAN SHIFT PASS: ops_lane, 4 chains of 1156, 1156, 1156, 1157 flops, 96 bits each, 19 s
    VT MIX PASS: build/low_power/ops_lane/final/ops_lane.def: 336 of 23112 cells SLVT (1.5%), limit 25%
    HOLD BUFFERS PASS: build/low_power/ops_lane/final/ops_lane.def: 167.74 of 3469.30 um2 of standard cells (4.84%), limit 10%
    PASS  SS insertion, port to any flop             396.0 ps (at most 595)
    PASS  SS global skew                              74.4 ps (at most 100)
    PASS  FF global skew                              41.8 ps (at most 100)
    setup failing endpoints 0   (flat timing, func and shift, SS and FF)
    hold  failing endpoints 0   (flat timing, func and shift, SS and FF)
    SCAN SHIFT PASS: ops_top, 16 chains of 1441, 1441, 1441, 1443, 1441, 1441, 1441, 1442, 1441,
      1441, 1441, 1442, 1441, 1441, 1441, 1443 flops, 96 bits each, 97 s
    VT MIX PASS: build/low_power/ops_top/final/ops_top.def: 162 of 22186 cells SLVT (0.7%), limit 25%
    HOLD BUFFERS PASS: build/low_power/ops_top/final/ops_top.def: 213.09 of 3429.17 um2 of standard cells (6.21%), limit 10%
    BUDGET PASS 179 ports of 4 lanes in 4 tables
    VIEW COMPARE PASS: the SS view is within 5.0 ps of flat timing on 16 figures
    VIEW COMPARE PASS: the FF view is within 5.0 ps of flat timing on 16 figures
    TOP PINS PASS: the pins of build/low_power/ops_top/3_pdn.def are those of doc/integration_pins.rst
    XPROP PASS: build/low_power/checks/xprop/run.log
    LEF PASS: the low-power top's abstract equals release 1.2's
    DESIGN PASS
    GATES PASS: build/low_power/checks/gates/lane.log
    GATES PASS: build/low_power/checks/gates/top.log
    GATES PASS: build/low_power/checks/gates/extra/lane.log
    GATES PASS: build/low_power/checks/gates/extra/top.log

Each of these checks that has a damaged input also failed on it as
expected, and so did each layout sum file's damaged copy.

Release 1.4 is not signed off, because the top's mutant score stands open.
Every other check of both revision configurations passed in both steps, and
the five released configurations ended SIGNOFF PASS in both steps with their
layouts equal to releases 1.2's and 1.3's sums.

CI
~~

A first ``bash .ci/run`` on 37ab8f6, in a fresh clone beside the locked
limits with an empty ``HOME``, passed (``14 passed, 0 failed``) in 19.4
minutes while a release run shared the machine. The new steps are ``make
low-power-source`` (the revision's copy, made once up front), ``make
low-power-ci`` (the revision's lane through placement with its equivalence
proof, its top placed on the lane's views, and the early sign-off of both)
and ``make function-low-power`` (lock, design and bench of both revision
configurations, the design-file comparison and the SRAM gate check, each
with its damaged copy). They run in the background beside the released
levels' flow.

One uninterrupted ``bash .ci/run`` on commit 93fe27f, which holds this
record but for this paragraph, in a fresh clone beside the locked limits
with an empty ``HOME`` and nothing else running, passed in 802 seconds
(13.4 minutes, ``14 passed, 0 failed``).

What stays weak
~~~~~~~~~~~~~~~

* The revision top's mutant score (above).
* The revision lane keeps 7.4 ps on ``ring_in``'s minimum budget at FF.
* The power figures rest on the kit's SRAM model and the specification's
  estimates, and glitch power is left out.
* The SRAM gate checks run the workload case of each bench, not every case.
* A gated SRAM holds its output between accesses, so the sign-off's mutant
  runs miss a late use of it (the top's control survivor 110). One hand run
  of the project's gate check with that mutant applied failed on it
  (``runs/low_power.rst``).
* The lane's surviving mutants are 17, 23, 28, 94, 95, 98 and 101, and the
  top's 2, 23, 25, 26, 31, 106 and 110, with their report lines in the
  revision's sign-off runs. The bench is locked.
* The weak points of releases 1.1 to 1.3 stand.

Release 1.3 run
---------------

Release 1.3 adds a 900 MHz grade of release 1.2's engine, for buffer
channels whose controller clock is 900 MHz (1,111 ps). Its function, the
store margin included, is release 1.2's. Both levels are implemented again
from synthesis to GDS at the new period, from the same scripts, on the same
lane outline, die and top pins, so chip integration places either grade in
the same hole (``doc/integration.rst``). The grade keeps its own constraints
(``constraints/grade_900``), settings (``flow/grade_900``), sign-off
configurations (``signoff/ops_lane_900.toml``, ``signoff/ops_top_900.toml``)
and build folder (``build/grade_900``). The plan and its review are in
``doc/speed_grade.rst`` and ``doc/design_review.rst``, the runs in
``runs/grade_900.rst``.

The grade needed no RTL change and no scripted threshold swap. Synthesis
and repair at 1,111 ps and lane port budgets taken from flat timing closed
it. The 800 MHz grade's budgets (1,000 ps on ``scan_in``, 750 ps on the
outputs) left the lane too little of the shorter cycle. The top's pins are
placed from release 1.2's pin table, and the grade's abstract equals release
1.2's. Release 1.2's lane, base top and ECO top are still built byte for
byte, which ``make release`` checks against ``runs/release_1_2.sha256``.

A clone of commit 8268879 in an empty folder beside the locked limits,
with ``build/`` linked to an empty folder, ran ``make release
SIGNOFF_FLAGS=--record``. ``make signoff`` built release 1.1's lane and
top, release 1.2's ECO top and both levels of the 900 MHz grade from RTL to
GDS, and ran the sign-off command's whole run with ``--record`` at all five
configurations, each with its own scripts. ``signoff run --release`` then
ran at all five, and ``make release-1-2-sums`` compared the 800 MHz layouts
with release 1.2's sums. The whole run took 173.6 minutes (10,416 s) at 4
layout threads and 8 sign-off threads. The grade's lane and top DEFs equal
those of the working build of 8268879 (``runs/grade_900.rst``).

Verdicts
~~~~~~~~

::

    SIGNOFF PASS ops_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ops_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_top_eco_margin: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ops_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ops_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ops_top_eco_margin: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ops_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ops_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SUMS PASS: the lane, base top and ECO top DEF and GDS equal release 1.2's

The first five lines are ``make signoff``, the next five the release runs.
``lock`` passed in all ten. The grade's top read the grade lane's own run in
``levels``. Its figures at sign-off: setup +111.6 ps at SS and hold
+12.6 ps, lane setup +65.2 ps and hold +7.9 ps, static drop 1.59% of the
top's 2% share and 0.68% of the lane's 1%, power 192.2 mW for the engine and
39.15 mW for a lane. The grade's benches alone gave the lane 99.4% of lines,
98.4% of branches, 26 of 30 mutants and 16 of 20 control mutants, and the
top 99.1%, 98.4%, 26 and 19, with the same survivors as the 800 MHz lane and
ECO top.

Every own script in ``make signoff`` passed at the 800 MHz configurations
as in release 1.2, and on the grade::

    RELAX PASS (lane: loop +187.6 ps, out of the loop +187.6 ps, slot update +108.7 ps)
    SCAN SHIFT PASS: ops_lane, 4 chains of 1156, 1156, 1156, 1157 flops, 96 bits each, 17 s
    VT MIX PASS: build/grade_900/ops_lane/final/ops_lane.def: 504 of 22800 cells SLVT (2.2%), limit 25%
    HOLD BUFFERS PASS: build/grade_900/ops_lane/final/ops_lane.def: 141.86 of 3457.56 um2 of standard cells (4.10%), limit 10%
    PASS  SS insertion, port to any flop             358.6 ps (at most 595)
    PASS  SS global skew                              45.5 ps (at most 100)
    PASS  FF global skew                              30.7 ps (at most 100)
    setup failing endpoints 0   (flat timing, func and shift, SS and FF)
    hold  failing endpoints 0   (flat timing, func and shift, SS and FF)
    SCAN SHIFT PASS: ops_top, 16 chains of 1441, 1441, 1441, 1443, 1441, 1441, 1441, 1442, 1441,
      1441, 1441, 1442, 1441, 1441, 1441, 1443 flops, 96 bits each, 107 s
    VT MIX PASS: build/grade_900/ops_top/final/ops_top.def: 207 of 22103 cells SLVT (0.9%), limit 25%
    HOLD BUFFERS PASS: build/grade_900/ops_top/final/ops_top.def: 212.05 of 3427.98 um2 of standard cells (6.19%), limit 10%
    PASS  floorplan check, 0 failures
    BUDGET PASS 179 ports of 4 lanes in 4 tables
    PIN TABLE PASS: doc/integration_pins.rst equals the table of build/grade_900/ops_top/final/ops_top.def
    TOP PINS PASS: the pins of build/grade_900/ops_top/3_pdn.def are those of doc/integration_pins.rst
    XPROP PASS: build/grade_900/checks/xprop/run.log
    LEF PASS: the 900 MHz top's abstract equals release 1.2's
    DESIGN PASS

Each of these checks that has a damaged input also failed on it as
expected: the relaxation report, the floorplan, port budget, pin table, pin
placement, abstract, view and design-file checks, and the layout sums. The
own IR scripts no longer take part in ``make signoff``, and the sign-off's
``ir`` check gives the figures above.

Every step ended SIGNOFF PASS, the release runs included, and every own
script passed, so release 1.3 is signed off. Nothing stands in
``signoff/pending``.

CI
~~

One uninterrupted ``bash .ci/run`` on commit c28ee9b, in a fresh clone
beside the locked limits with an empty ``HOME`` and nothing else running,
passed in 960 seconds (16 minutes, ``11 passed, 0 failed``). The new steps
are ``make grade-900-ci`` (the grade's lane through placement with its
equivalence proof, its top placed on the lane's views, and the early
sign-off of both) and ``make function-grade-900`` (lock, design and bench of
both grade configurations, and the design-file comparison with its damaged
copy). A first run on 1b39c8a failed ``function-grade-900``: it and
``function-eco`` rewrote the ECO copy's stamp side by side, and one found
the other's temporary file gone. c28ee9b gives each make its own temporary
file and makes the copy once before the background runs. c28ee9b differs
from the release commit 8268879 in records, documents, the pictures rule,
CI and that temporary file's name, none of which the layouts read.

What stays weak
~~~~~~~~~~~~~~~

* The review of the grade's plan worked its cases while the first grade
  layouts ran, not before them (``runs/grade_900.rst``).
* The grade's lane port budgets leave as little as 10.3 ps on a minimum
  (``seq_credit`` at FF) in this run's ``make check-port-budgets``.
* The two levels' static IR drops add to 2.27% of the 3% rail budget at
  900 MHz, against 1.84% at 800 MHz (``doc/integration.rst``).
* The bench is locked for this release, and the grade's surviving mutants
  are those of the same RTL at 800 MHz: lane 8, 17, 23, 28, 94, 95, 98 and
  101, top 23, 25, 26, 31 and 106. Their reasons are in
  ``runs/function_mutants.rst`` and ``runs/eco_margin.rst``.
* The weak points of releases 1.1 and 1.2 stand.

Release 1.2 run
---------------

Release 1.2 adds the store margin ``M``, configuration bits ``[18:16]``. A
block is stored when its compressed size reaches ``4,096 - 512 M`` bytes, so
``M`` = 0 keeps release 1.1's rule (``doc/interface.rst``). The margin was
put into release 1.1's routed top as a functional ECO, and the lanes are
unchanged. Release 1.1's RTL, testbench, model, constraints and flow scripts
are unchanged too, and ``make`` still builds its databases. The ECO's RTL,
model and test changes are patches in ``eco/margin/``, which make applies to
a copy under ``build/``. ``make eco-margin`` synthesizes the copy and runs
the ECO stage (``flow/ops_top/eco_margin.tcl``) on release 1.1's routed top,
which must be built first, and ``make signoff`` then signs off the ECO top
with ``signoff/ops_top_eco_margin.toml``. The design of the change and its
review are in ``doc/eco_margin.rst`` and ``doc/design_review.rst``, the
stage's record in ``runs/eco_margin.rst``.

A clone of commit 8ea31dd in an empty folder beside the locked limits,
with ``build/`` linked to an empty folder, ran ``make release
SIGNOFF_FLAGS=--record``. ``make signoff`` built the lane and release 1.1's
top from RTL to GDS, then the store margin ECO on that routed top, and ran
the sign-off command's whole run with ``--record`` at the lane, the base top
and the ECO top, each with its own scripts. ``signoff run --release`` then
ran at all three configurations. The whole run took 102.3 minutes at 4
layout threads and 8 sign-off threads. The lane's and the base top's DEFs
equal those of release 1.1's working build byte for byte, so ``make`` still
builds release 1.1's databases, and the ECO top's DEF equals that of the
working build of edd24dc (``runs/eco_margin.rst``).

A first clean run of 74f287f stopped when make reached the ECO's synthesis:
it had read the empty folder of the patched copy once and found no rule for
the copied RTL. Both base levels had passed ``make signoff`` by then.
8ea31dd tells make that the copied files come with the copy, and the run
above passed.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS ops_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ops_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_top_eco_margin: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ops_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ops_top_eco_margin: 31 passed; not applicable: antenna, rebuilt, faults

The first three lines are ``make signoff``, the last three the release
runs. ``lock`` passed in all six. The ECO's configuration includes the same
locked limits as the base top, and its ``levels`` check read the lane's
unchanged sign-off. Its ``frozen`` check against release 1.1's routed top,
and its own goals::

    PASS  frozen: ports, pins, pin_order, outline 0 changes; placement, clock_tree 0 changes
          beyond frozen.except (13 removed cells, 21 new sinks); listed: 0 names that match no change
    goals: cells_moved 0 (at most 0), cells_added 204 (at most 300),
           bench_margin_block_cycles 4350 (at most 5000), bench_block_cycles 4189 (at most 5000)

The ECO's bench alone gave 99.1% of lines, 98.4% of branches, 26 of 30
mutants and 19 of 20 control mutants. Setup at SS is +199.1 ps and hold at
FF +12.0 ps, with the lanes by their views, and the static drop 1.41% (VSS)
and 1.26% (VDD) of the top's 2% share.

Every own script in ``make signoff`` passed at the lane and the base top as
in release 1.1, and on the ECO top::

    eco_margin: 16 chains of 1441 to 1442 flops
    PASS  SS global skew                              60.4 ps (at most 100)
    PASS  SS insertion, port to any flop             384.2 ps (at most 595)
    PASS  FF global skew                              40.6 ps (at most 100)
    setup failing endpoints 0   (flat timing, func and shift, SS and FF)
    hold  failing endpoints 0   (flat timing, func and shift, SS and FF)
    Percentage drop  : 0.53 % (VDD), 0.67 % (VSS)   (make eco-margin-ir)
    SCAN SHIFT PASS: ops_top, 16 chains of 1442, 1441, 1441, 1441, 1441, 1441, 1441, 1441, 1441,
      1442, 1442, 1441, 1442, 1442, 1442, 1441 flops, 96 bits each, 98 s
    XPROP PASS: build/eco_margin/checks/xprop/run.log
    VT MIX PASS: build/eco_margin/final/ops_top.def: 184 of 22752 cells SLVT (0.8%), limit 25%
    HOLD BUFFERS PASS: build/eco_margin/final/ops_top.def: 236.62 of 3488.18 um2 of standard cells (6.78%), limit 10%
    PASS  floorplan check, 0 failures
    BUDGET PASS 179 ports of 4 lanes in 4 tables
    PIN TABLE PASS: doc/integration_pins.rst equals the table of build/eco_margin/final/ops_top.def
    ABSTRACT PASS: 559 signal pins reached, supplies VDD VSS on M9, obstructions M1 to M9
    VIEW ARCS PASS: every one of the SS view's 278 inputs and 281 outputs has its arcs   (TT and FF alike)
    VIEW COMPARE PASS: the SS view is within 5.0 ps of flat timing on 16 figures   (FF alike)
    LEF PASS: the ECO top's abstract equals release 1.1's

The chain balance and abstract checks also failed as expected on their
damaged inputs. ``make eco-margin-ir`` and the sign-off's ``ir`` read the
same grid differently (0.67% against 1.41% at VSS), as they did for release
1.1 (``doc/integration.rst``). The own IR target is the sign-off's.

Every step ended SIGNOFF PASS at all three configurations, the release runs
included, and every own script passed, on the ECO top too, so release 1.2 is
signed off. On the ECO top these cover equivalence with the patched RTL,
timing in both modes at SS, TT and FF, flat timing across both levels, the
H-tree targets, port budgets in all four placements, IR drop, DRC on the
deck's windows, LVS, scan shift through every chain with the new flops, the
four-state reset check, threshold mix, hold buffers and the floorplan
targets. The ECO rerouted 363 nets (``runs/eco_margin.rst``). Nothing stands
in ``signoff/pending``.

CI
~~

One uninterrupted ``bash .ci/run`` on commit f06b5ac, in a fresh clone
with an empty ``HOME`` and nothing else running, passed in 626 seconds
(10 minutes 26 seconds, ``8 passed, 0 failed``). The new steps are the
patched model's self-tests and ``make function-eco``, which applies the
ECO's patches to the clean checkout and runs the ECO configuration's lock,
design, bench, coverage and mutant checks. The clone had no lock folder
beside it, so ``lock`` was N/A there. It passed in the release run above.
f06b5ac differs from 8ea31dd
only in ``runs/signoff.csv``, and the commits after it only in records and
documents.

What stays weak
~~~~~~~~~~~~~~~

* The new flops' scan links reach spine segments up to 135 um away, which
  43 repair buffers serve (``runs/eco_margin.rst``).
* The thresholds of ``M`` = 7 cannot be tested, because no block compresses
  below 519 bytes (``runs/eco_margin.rst``).
* The weak points of release 1.1 stand as they were.

Release 1.1 run
---------------

Two changes since release 1.0 made release 1.1:

* The lane is signed off on its own testbench (``tests/lane_bench/lane_tb.sv``),
  which checks the lane at its ports against the reference model, measures
  the lane's block time and gives the activity for its power. The top-level
  testbench stays the lane's extra bench, which ordinary runs count and a
  release does not (``runs/function_mutants.rst``).
* The shift mode times ``scan_en`` at 100 MHz into every scan flop and clock
  gate, at both levels and in flat timing. The layout no longer times its
  tree at 800 MHz, which had put about a thousand SLVT buffers into each
  lane, and the spine feeds the lanes from a branch of their own
  (``runs/scan_enable.rst``). The new placement moved the west and east data
  pins, so the pin table of ``doc/integration.rst`` differs from release 1.0.

A clone of commit 8391707 in an empty folder beside the locked limits,
with ``build/`` linked to an empty folder, ran ``make release
SIGNOFF_FLAGS=--record``: ``make signoff`` (both levels from RTL to GDS, the
sign-off command's whole run at each level with ``--record``, and every own
script), then ``signoff run --release`` at both levels. The whole run took
61.6 minutes at 4 layout threads and 8 sign-off threads, about 31 of them in
``make signoff``. Its lane and top DEFs and the lane's GDS hash alike with
those of the working build of 093a7d9, whose figures the integration notes
and ``runs/scan_enable.rst`` give.

A first clean run of 093a7d9 stopped in ``make signoff`` at
``pin-table-check``. The new placement had moved the west and east data
pins, and the committed pin table still held release 1.0's. Every other
check of that run passed. 8391707 adds the table written from the new DEF,
and the run above passed it.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS ops_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ops_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ops_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ops_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two lines are ``make signoff``, the last two the release runs.
``lock`` passed in all four. ``record`` was N/A in the first two because
they wrote ``runs/signoff.csv`` (committed with this record), and passed in
the release runs, which compared their figures with it. At the lane, the
release counts the lane bench alone::

    PASS  coverage     3 of 3 items passed, 203 s
            note: lines: 99.4% by the design's own bench alone, which is what binds at a release
            note: branches: 98.4% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 475 s

with 26 of 30 mutants and 16 of 20 control mutants caught, and
``bench_max_lane_cycles`` = 17,739. The top's release run gave 26 of 30 and
18 of 20, and its ``levels`` check read the lane's release verdict::

    PASS  levels       1 of 1 items passed, 0 s

Every own script in ``make signoff`` passed::

    SCAN SHIFT PASS: ops_lane, 4 chains of 1156, 1156, 1156, 1157 flops, 96 bits each, 12 s
    VT MIX PASS: build/ops_lane/final/ops_lane.def: 280 of 22933 cells SLVT (1.2%), limit 25%
    HOLD BUFFERS PASS: build/ops_lane/final/ops_lane.def: 179.20 of 3474.41 um2 of standard cells (5.16%), limit 10%
    PASS  SS global skew                              60.4 ps (at most 100)
    PASS  SS insertion, port to any flop             384.2 ps (at most 595)
    PASS  FF global skew                              40.6 ps (at most 100)
    setup failing endpoints 0   (flat timing, func and shift, SS and FF)
    hold  failing endpoints 0   (flat timing, func and shift, SS and FF)
    Percentage drop  : 0.53 % (VDD), 0.67 % (VSS)   (top grid, lanes loaded with 34.89 mW each)
    SCAN SHIFT PASS: ops_top, 16 chains of 1439 to 1441 flops, 96 bits each, 97 s
    VT MIX PASS: build/ops_top/final/ops_top.def: 184 of 22561 cells SLVT (0.8%), limit 25%
    HOLD BUFFERS PASS: build/ops_top/final/ops_top.def: 234.32 of 3464.66 um2 of standard cells (6.76%), limit 10%
    PASS  floorplan check, 0 failures   (finished lane and top)
    BUDGET PASS 179 ports of 4 lanes in 4 tables
    PIN TABLE PASS: doc/integration_pins.rst equals the table of build/ops_top/final/ops_top.def
    ABSTRACT PASS: 559 signal pins reached, supplies VDD VSS on M9, obstructions M1 to M9
    VIEW ARCS PASS: every one of the SS view's 278 inputs and 281 outputs has its arcs   (TT and FF alike)
    VIEW COMPARE PASS: the SS view is within 5.0 ps of flat timing on 16 figures   (FF alike)
    XPROP PASS: build/checks/xprop/run.log

Each damaged input of the floorplan, budget, pin table and view checks
failed as expected, with its own message. Flat timing in shift mode now
also times ``scan_en``: +4,107.9 ps of setup at SS and +64.1 ps of hold at
FF (``runs/scan_enable.rst``).

Every step ended SIGNOFF PASS at ``ops_lane`` and at ``ops_top``, the
release runs included, and every own script passed, so release 1.1 is
signed off. Closed at both levels: function, coverage and mutants at the
release bars, equivalence, timing in both modes at SS, TT and FF, flat
timing across both levels, the H-tree targets, port budgets in all four
placements, IR drop, DRC on the deck's windows, LVS, floorplan targets on
the finished layouts, scan shift, threshold mix and hold buffers. Nothing
stands in ``signoff/pending``.

Figures
~~~~~~~

======================  ==============  ==============  ===================================
Figure                  ``ops_lane``    ``ops_top``     Source
======================  ==============  ==============  ===================================
stage reached           GDS, release    GDS, release
setup WNS, SS           +112.4 ps       +232.9 ps       sign-off ``slack``
setup TNS               0               0               sign-off ``slack``
hold, worst corner      +8.1 ps (FF)    +11.5 ps (FF)   sign-off ``slack``
flat setup, hold in ps  +107.8 / +10.9  +257.9 / +12.0  flat timing, lane and spine classes
global route overflow   1 track, 1      13 gcells over  flow reports, repaired
                        gcell edge      by 1
detailed route DRC      0               0               router; sign-off ``drc`` 0 markers
die area                17,766.6 um2    104,808 um2     sign-off ``size``, goals met
standard-cell area      3,474.4 um2     3,464.7 um2     sign-off
cells                   19,449 logic    92,622 in all   sign-off ``size``, ``levels``
power, workload         34.89 mW        171.2 mW        sign-off ``power``, estimate
static IR drop          0.43%           1.41%           sign-off ``ir``
coverage, lines         99.4%           99.1%           release ``coverage``
coverage, branches      98.4%           98.4%           release ``coverage``
mutants, all / control  86.7% / 80.0%   86.7% / 90.0%   release ``mutants``
======================  ==============  ==============  ===================================

The lane's power now takes its activity from the lane bench's workload run,
20 blocks back to back, where release 1.0 took the top-level testbench's.

CI
~~

One uninterrupted ``bash .ci/run`` on commit f23d075, in a fresh clone
beside the locked limits with an empty ``HOME`` and nothing else running,
passed in 12 minutes 34 seconds (``6 passed, 0 failed``). The lane's
function step now runs the lane bench's ten runs and the top-level
testbench's twelve. f23d075 differs from 8391707 only in records and the
README.

What stays weak
~~~~~~~~~~~~~~~

* Figures that rest on the SRAMs' typical-only views (timing through the
  macros, power) are estimates.
* The DRC deck checks a sample of windows (39 of the lane's 195 windows, 218
  of the top's 1,088).
* Both ``scan_en`` trees are chains that repair built, and an at-speed
  capture is not timed (``runs/scan_enable.rst``).
* The lane bench's catch of lane mutant 2 rests on four chosen blocks
  (``runs/function_mutants.rst``).

Release 1.0 run
---------------

A clone of commit ae13830 in an empty folder,
with ``build/`` linked to an empty folder, ran ``make release SIGNOFF_FLAGS=--record``. That is ``make
signoff`` (both levels from RTL to GDS, the sign-off command's whole run at
each level with ``--record``, and every own script), followed by ``signoff
run --release`` at both levels. The clone had no lock folder beside it, so
the sign-off's ``lock`` check was N/A there. ``signoff lock`` passed in the
working checkout on the same limits files.

``make signoff`` took 52.6 minutes at 4 layout threads and 8 sign-off
threads, 33 of them in the top's sign-off. Its layouts are byte for byte the
ones of the working build (the lane's DEF and GDS hash alike).

Verdicts
~~~~~~~~

::

    SIGNOFF PASS ops_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ops_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` was N/A because the run wrote the figures to ``runs/signoff.csv``
(committed with this record). Every own script in ``make signoff`` passed:

::

    SCAN SHIFT PASS: ops_lane, 4 chains of 1156, 1156, 1156, 1157 flops, 96 bits each, 26 s
    VT MIX PASS: build/ops_lane/final/ops_lane.def: 1226 of 23838 cells SLVT (5.1%), limit 25%
    HOLD BUFFERS PASS: build/ops_lane/final/ops_lane.def: 163.54 of 3529.28 um2 of standard cells (4.63%), limit 10%
    PASS  SS global skew                              52.0 ps (at most 100)
    PASS  SS insertion, port to any flop             367.8 ps (at most 595)
    PASS  FF tap spread on the bar                     0.9 ps (at most 15)
    PASS  FF global skew                              44.2 ps (at most 100)
    setup failing endpoints 0   (flat timing, func and shift, SS and FF)
    hold  failing endpoints 0   (flat timing, func and shift, SS and FF)
    Percentage drop  : 0.42 % (VDD), 0.61 % (VSS)   (top grid, lanes loaded with 34.56 mW each)
    SCAN SHIFT PASS: ops_top, 16 chains of 1439 to 1441 flops, 96 bits each, 177 s
    VT MIX PASS: build/ops_top/final/ops_top.def: 187 of 22722 cells SLVT (0.8%), limit 25%
    HOLD BUFFERS PASS: build/ops_top/final/ops_top.def: 252.47 of 3484.98 um2 of standard cells (7.24%), limit 10%
    PASS  floorplan check, 0 failures   (finished lane and top)
    BUDGET PASS 179 ports of 4 lanes in 4 tables
    PIN TABLE PASS: doc/integration_pins.rst equals the table of build/ops_top/final/ops_top.def
    ABSTRACT PASS: 559 signal pins reached, supplies VDD VSS on M9, obstructions M1 to M9
    VIEW ARCS PASS: every one of the SS view's 278 inputs and 281 outputs has its arcs   (TT and FF alike)
    VIEW COMPARE PASS: the SS view is within 5.0 ps of flat timing on 16 figures   (FF alike)
    XPROP PASS: build/checks/xprop/run.log

Each damaged input of the floorplan, budget, pin table and view checks
failed as expected, with its own message.

The drop of 0.42% and 0.61% is the grid script's own analysis, with every
M9 strap end as a source. The sign-off's ``ir`` check, with the bump sites
as sources, gave 1.40% at the top and 0.43% in the lane.

Figures
~~~~~~~

======================  ==============  ==============  ===================================
Figure                  ``ops_lane``    ``ops_top``     Source
======================  ==============  ==============  ===================================
stage reached           GDS, sign-off   GDS, sign-off
setup WNS, SS           +27.8 ps        +126.0 ps       sign-off ``slack``
setup TNS               0               0               sign-off ``slack``
hold, worst corner      +8.7 ps (FF)    +11.7 ps (FF)   sign-off ``slack``
flat setup, hold in ps  +18.2 / +9.3    +126.0 / +12.6  flat timing, lane and spine classes
global route overflow   1 track, 1      87 gcells over  flow reports, repaired
                        gcell edge      by 1 or 2
detailed route DRC      0               0               router; sign-off ``drc`` 0 markers
die area                17,766.6 um2    104,808 um2     sign-off ``size``, goals met
standard-cell area      3,529.3 um2     3,485.0 um2     sign-off
cells                   19,449 logic    92,608 in all   sign-off ``size``, ``levels``
power, workload         34.56 mW        169.9 mW        sign-off ``power``, estimate
static IR drop          0.43%           1.40%           sign-off ``ir``
coverage, lines         99.4%           99.1%           sign-off ``coverage``
coverage, branches      98.4%           98.4%           sign-off ``coverage``
mutants, all / control  86.7% / 80.0%   86.7% / 90.0%   sign-off ``mutants``
======================  ==============  ==============  ===================================

The top's global route left 87 gcells one or two tracks over capacity, and
detailed routing resolved them with no violation. The lane's figures count
its extra bench, which a release does not.

Release bars
~~~~~~~~~~~~

``signoff run --release`` judges every check, with the bars of a release,
and does not count an ``[[extra_bench]]``. At the lane that leaves the
top-level testbench alone for coverage and mutants::

    FAIL  mutants      1 of 2 items passed, 892 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ops_lane (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Coverage passed at the lane without its bench (98.7% of lines and 97.7% of
branches in ``function_mutants.rst``). The five survivors of the main draw
are 8, 17, 23, 26 and 28. Four of them change no output that any input
reaches, and 26 shows only at the lane's own ``seq_data`` pins while
``seq_valid`` is low, which no port of the top shows
(``function_mutants.rst``). The item stands in ``signoff/pending`` under a
key of the project's own (``release:ops_lane:mutants:all``). A row under the
check's own key would fail every ordinary run, in which the lane bench
counts and the bar is met, so the release verdict stays FAIL and not OPEN.

At the top every check of its own passed at the release bars, mutants
included (26 of 30 and 18 of 20 from the top-level testbench). Its
``levels`` check reads the lane's newest report, which is the lane's
release run, and fails with it::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ops_lane: build/signoff/lane_release/report.json says FAIL
    SIGNOFF FAIL ops_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0 is therefore not signed off, on the one lane item above. The
whole ``make release`` took 106 minutes.

CI
~~

One uninterrupted ``bash .ci/run`` on commit bad175d, in a fresh clone with
no lock folder and an empty ``HOME``, passed in 21 minutes 23 seconds
(``6 passed, 0 failed``), while the top's release run took 8 of the 15
cores beside it. An earlier run beside the top's ``make signoff`` took
17 minutes 35 seconds and failed in ``lane-ci``: the equivalence copy could
not remove the scan buffers that the stitch now keeps, which 2b85ed8 mends.
