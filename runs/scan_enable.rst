Scan enable timed in shift mode
===============================

``scan_en`` reaches every scan flop's enable and every clock gate's test pin,
4,630 pins in each lane and 4,546 in the spine. Both modes used to hold it
by case analysis, so its change between the last shift pulse and the capture
pulse was timed in no mode. The shift constraints of both levels now leave it
free and time it as an input at the shift clock (10 ns), with the top's
4,000 ps input delay and the lane's own budget. The functional mode keeps its
case analysis, since ``scan_en`` stays at 0 there. The hand-off shift
constraints follow, because ``flow/common/hand_off_sdc.tcl`` writes them from
the mode's file. ``make top-flat-timing`` now reports, in shift mode, the
worst ``scan_en`` path into each level's scan flops and into its clock gates
(``scan_enable_shift_SS.rpt``, ``scan_enable_shift_FF.rpt``), and adds the
worst of them to ``flat_shift_*.rpt``, whose failing-endpoint check covers
them.

Before
------

The layouts of 60263a3 were first timed with the new shift constraints. No
``scan_en`` path failed, but the tree was far faster than the shift clock
needs. The layout had taken the case analysis off so that hold repair sees
the scan paths, and the functional constraints then timed ``scan_en`` at
800 MHz with a 940 ps input delay at the lane and 600 ps at the top. Setup
repair met that with fast buffers. Walking the tree from the port through
its buffers on the final databases gave:

=====  ========  =====  =====  ====  ====  ====
Level  Buffers   Sinks  Depth  SLVT  LVT   RVT
=====  ========  =====  =====  ====  ====  ====
lane   1,254     4,630  9      975   9     270
top    254       4,550  13     18    30    206
=====  ========  =====  =====  ====  ====  ====

The lane's tree held 975 of the lane's 1,226 SLVT cells. Flat timing of that
layout in shift mode gave, as worst ``scan_en`` paths (ps):

=====  ======  =========  ==================================================
Check  Corner  Slack      Endpoint
=====  ======  =========  ==================================================
setup  SS      +5,446.2   ``u_egress.u_clock_gate.u_icg/SE``
setup  FF      +5,651.7   ``u_egress.u_clock_gate.u_icg/SE``
hold   SS      +87.8      ``u_egress.skid_last`` (SE)
hold   FF      +57.1      ``u_merge.seq_data_q[10]`` (SE)
=====  ======  =========  ==================================================

The lane's own shift timing on that layout gave +5.209 ns (SS) and
+5.314 ns (FF) of setup to ``u_emit.lit_addr[2]`` (SE), with the lane's
4,500 ps budget. These figures were read in a working tree on 60263a3, and
its report files were not kept. The tree figures come from the same walk
as ``make scan-enable-tree`` (``scripts/scan_enable_tree.tcl``).

Fix
---

``scan_en`` switches only at the shift clock, so its setup paths at the
functional clock asked for speed that no mode needs. The layout now drops
them with a false path on setup from the port (``flow_free_scan_enable`` in
``flow/common/checks.tcl``), at every step where it reads the functional
constraints, and keeps the hold paths for repair. The timing views keep
both, so the top still sees the lane's arcs. The reason is written beside
the command. The shift mode of the sign-off times the same paths at both
levels and in flat timing, with no exception, so every path that the layout
drops is checked there.

Without the setup paths the tree is built by repair for slew and load. It
uses no fast cells, but in the first run on these changes it was a chain,
and the lanes hung on it in series with the spine's flops. ``scan_en``
reached the lane pins up to 1,643.5 ps after the mean clock in ``func`` and
5,043.5 ps in ``shift`` at SS, against the lane budgets of 940 and 4,500 ps,
and the spine's tree had grown to 363 buffers, 21 deep. The top's global
placement step now splits the net behind the port buffer
(``flow/ops_top/global_place.tcl``). Two kept buffers beside the port buffer
drive the four lane pins and the spine's 4,546 pins on separate nets, so
repair builds the spine's tree apart and the lanes' branch stays short.

The new lane layout also moved two minimums by a few ps past their budgets
(``fill_credit`` output minimum -22.4 ps at SS, ``scan_in`` input minimum
47.5 ps at FF), and the spine's path to the lanes stayed longer than the
functional budget of ``scan_en``. These were rebudgeted from the flat figures,
with room for the next layout, as the other lane budgets were
(``runs/final_floorplan.rst``). The shift budget of ``scan_en`` stays at
4,500 ps.

=========================  ===========  ===========
Lane budget, ps            Before       After
=========================  ===========  ===========
``scan_en`` func max       940          1,150
``scan_en`` shift max      4,500        4,500
``scan_in`` min            50           30
``fill_credit`` min        -20          -40
=========================  ===========  ===========

The functional maximum of ``scan_en`` times nothing at either level, since
that mode holds it by case analysis. It is kept as the spine's delay so that
the lane's budgets stay one set read from flat timing. The lane's layout
does not read it either, because its setup paths are dropped. Rebuilt with
940 and with 1,150 ps, the lane's DEF and timing views came out the same.

After
-----

The figures come from the layouts of 5d152a6, rebuilt
from a clean build folder. The tree (``make scan-enable-tree``):

=====  ========  =====  =====  ====  ====  ====
Level  Buffers   Sinks  Depth  SLVT  LVT   RVT
=====  ========  =====  =====  ====  ====  ====
lane   306       4,630  15     0     1     305
top    331       4,550  17     23    12    296
=====  ========  =====  =====  ====  ====  ====

The lane's tree now counts inverters too, since repair built it with them.
Flat timing in shift mode (``make top-flat-timing``):

=====  ======  =========  ==================================================
Check  Corner  Slack      Endpoint
=====  ======  =========  ==================================================
setup  SS      +4,107.9   ``u_lane0/u_match.ahead[0][34]`` (SE)
setup  FF      +5,049.8   ``u_lane0/u_match.ahead[0][34]`` (SE)
hold   SS      +142.0     ``u_dispatch.hold_data[56]`` (SE)
hold   FF      +64.1      ``u_dispatch.hold_data[56]`` (SE)
=====  ======  =========  ==================================================

From ``scan_enable_shift_SS.rpt``, worst paths by level::

    setup u_lane0  flops    4107.9  u_lane0/u_match.ahead[0][34]$_DFFE_PP_/SE
    setup u_lane0  gates    4942.2  u_lane0/u_trace.u_gate.u_icg/SE
    setup top      flops    4537.2  u_egress.out_data[141]$_DFFE_PP_/SE
    setup top      gates    4504.4  u_egress.u_clock_gate.u_icg/SE
    hold  u_lane3  flops     327.2  u_lane3/u_hash.r1_bucket[0]$_DFF_P_/SE
    hold  top      flops     142.0  u_dispatch.hold_data[56]$_DFFE_PP_/SE

The path to the lanes now runs through seven buffers in the spine
(486 ps from the port to ``u_lane0/input83`` at SS) and fifteen in the lane.
The sign-off's own timing (``--only
slack,electrical,clocks,sdc,constrained,exceptions``) passed at both levels.
In shift mode the lane's worst ``scan_en`` setup is +4.088 ns (SS) and
+4.782 ns (FF) to ``u_match.ahead[0][34]`` (SE), and its worst hold
+119.1 ps (SS) and +62.7 ps (FF) to ``u_hash.r1_bucket[0]`` (SE). The top,
timed with the lanes' views, gives +4.098 ns (SS) and +5.048 ns (FF) of
setup at ``u_lane0/scan_en`` and +64.0 ps of hold at FF.
``make check-port-budgets`` passed (``BUDGET PASS 179 ports of 4 lanes in 4
tables``), with ``scan_en`` 43.2 ps inside its shift budget at SS.

Freed of the scan enable, the lane closed with more room:

===============================  ==========  ==========
Lane figure                      60263a3     after
===============================  ==========  ==========
cells                            23,838      22,933
SLVT cells                       1,226       280
standard cell area, um2          3,529.28    3,474.41
sign-off setup slack, ps         +27.8       +112.4
sign-off hold slack, ps          +8.7        +8.1
flat setup, inside a lane, ps    +18.2       +107.8
===============================  ==========  ==========

Open
----

* Both trees are built by repair for slew and load, and each is a chain of
  long branches (15 deep in the lane, 17 in the spine). The lane's takes
  about 1.3 ns from its pin. That is far inside the shift period, but a
  balanced tree would be shorter. The spine's still holds 23 SLVT buffers.
* Capture is timed only as functional mode, with ``scan_en`` at 0, so an
  at-speed capture that changes ``scan_en`` between 800 MHz pulses is not
  timed.
* The before figures rest on reports that were not kept.
