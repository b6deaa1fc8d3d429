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

We first timed the layouts of 60263a3 with the new shift constraints. No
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
its report files were not kept.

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
is slower and uses no fast cells, and it reaches the lane pins later than
the lane's budget for ``scan_en`` allowed (up to 1,643.5 ps in ``func`` and
5,043.5 ps in ``shift`` at SS, against 940 and 4,500). The new lane layout
also moved two minimums by a few ps past their budgets (``fill_credit``
output minimum -22.4 ps at SS, ``scan_in`` input minimum 47.5 ps at FF). We
rebudgeted these ports from the flat figures, with room for the next
layout, as the other lane budgets were (``runs/final_floorplan.rst``):

=========================  ===========  ===========
Lane budget, ps            Before       After
=========================  ===========  ===========
``scan_en`` func max       940          1,800
``scan_en`` shift max      4,500        5,200
``scan_in`` min            50           30
``fill_credit`` min        -20          -40
=========================  ===========  ===========

The functional maximum of ``scan_en`` times nothing at either level, since
that mode holds it by case analysis. It is kept as the spine's delay so that
the lane's budgets stay one set read from flat timing.

After
-----

The figures come from the layouts of 6b983c5, rebuilt from a clean build
folder. Its tree:

=====  ========  =====  =====  ====  ====  ====
Level  Buffers   Sinks  Depth  SLVT  LVT   RVT
=====  ========  =====  =====  ====  ====  ====
lane   306       4,630  15     0     1     305
top    363       4,550  21     29    12    322
=====  ========  =====  =====  ====  ====  ====

The lane's tree now counts inverters too, since repair built it with them.
Flat timing in shift mode (``make top-flat-timing``):

=====  ======  =========  ==================================================
Check  Corner  Slack      Endpoint
=====  ======  =========  ==================================================
setup  SS      +3,568.9   ``u_lane3/u_match.ahead[0][34]`` (SE)
setup  FF      +4,788.5   ``u_lane3/u_match.ahead[0][34]`` (SE)
hold   SS      +169.6     ``lane_rst_n[2]`` (SE)
hold   FF      +80.8      ``lane_rst_n[2]`` (SE)
=====  ======  =========  ==================================================

From ``scan_enable_shift_SS.rpt``, worst paths by level::

    setup u_lane3  flops    3568.9  u_lane3/u_match.ahead[0][34]$_DFFE_PP_/SE
    setup u_lane3  gates    4403.3  u_lane3/u_trace.u_gate.u_icg/SE
    setup top      flops    4301.9  u_egress.out_data[26]$_DFFE_PP_/SE
    setup top      gates    4300.4  u_egress.u_clock_gate.u_icg/SE
    hold  u_lane2  flops     342.9  u_lane2/u_hash.r1_bucket[0]$_DFF_P_/SE
    hold  top      flops     169.6  lane_rst_n[2]$_DFF_P_/SE

The sign-off's own timing (``--only
slack,electrical,clocks,sdc,constrained,exceptions``) passed at both levels.
In shift mode the lane's worst ``scan_en`` setup is +3.388 ns (SS) and
+4.082 ns (FF) to ``u_match.ahead[0][34]`` (SE), and its worst hold +119.1 ps
(SS) and +62.7 ps (FF) to ``u_hash.r1_bucket[0]`` (SE). The top, timed with
the lanes' views, gives +3.577 ns (SS) and +4.795 ns (FF) of setup at
``u_lane3/scan_en`` and +78.7 ps of hold at FF. ``make check-port-budgets``
passed (``BUDGET PASS 179 ports of 4 lanes in 4 tables``).

Freed of the scan enable, the lane closed with more room:

===============================  ==========  ==========
Lane figure                      60263a3     6b983c5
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

* The spine's tree is still a chain that repair built, 21 stages deep with
  29 SLVT buffers, and it grew by 109 buffers. Its path from the port to the
  lanes takes about 1 ns, which is why the lane's ``scan_en`` budgets grew.
  A tree with a trunk to the four lanes would be shorter. It was not tried.
* Capture is timed only as functional mode, with ``scan_en`` at 0, so an
  at-speed capture that changes ``scan_en`` between 800 MHz pulses is not
  timed.
* The before figures rest on reports that were not kept.
