Floorplan and lane port budgets on the finished layouts
=======================================================

Until now the floorplan check held only the placed top and lane to the plan,
and the lane's port budgets were compared with flat timing by hand
(``lane_budgets.rst``). Both now run in ``make signoff`` on the finished
layouts, and each fails on damaged copies of its inputs. The figures below
come from the finished lane and top of commit ae13830 and their flat timing
tables, after the rebudget below. The first figures, with the working tree
after fded4dc, are kept where they explain a change.

The targets are:

* ``top-floorplan-final`` runs ``scripts/check_floorplan.py --final`` on the
  finished top and lane DEFs.
* ``check-port-budgets`` runs ``scripts/check_port_budgets.py`` on the four
  flat port tables (``func`` and ``shift`` at SS and FF) against the
  ``[[timing.port]]`` entries of the lane's sign-off configuration.
* ``top-floorplan-final-bad`` and ``check-port-budgets-bad`` damage copies
  and must see each one fail on the item that it names.

All four run in ``signoff-top`` after the sign-off command. CI does not reach
the routed layouts or flat timing, so none of them runs in CI. The placed
check (``top-floorplan-check``) stays in ``top-ci``.

Floorplan
---------

A finished lane contains the clock tree, the repair buffers, decap and fill
cells and the taps. Every instance that has a signal pin counts as logic,
and the SRAMs. Fill, decap, tap and endcap cells have only supply pins and
stay out. The placed lane is now counted by the same rule, so that the two
figures differ only by the clock tree and repair. The old rule counted
decap cells and taps. It gave 54.4% placed and 91.3% finished.

==============================  ============  ============  =============
Item                            Placed        Finished      Target
==============================  ============  ============  =============
lane utilization                53.9%         55.4%         53% +- 5
lane fill, decap and taps       0.5%          37.2%
channels between lanes          9.984 um      9.984 um      at most 12 um
lane signal pins on port edge   180 of 180    180 of 180    all
lane clk from edge midpoint     0 um          0 um          one M5 pitch
lane SRAMs as planned           7 of 7        7 of 7        7
lanes and staging SRAMs         as planned    as planned
top pin sides                   pass          pass
==============================  ============  ============  =============

The finished lane's M6 was read shape by shape, with the M6 enclosure of
every via. A shape blocks a track when it comes nearer to a wire on that
track than the layer's spacing table allows.

* No lane signal shape (7,954 in all) stands on or beside any of the 631
  tracks at y = 0.192 n um. The router's own M6 tracks start at 0.064 and
  0.128 um with a 0.192 um step, so none of them meets a reserved track.
* The abstract shows 584 free M6 tracks, and no lane signal shape reaches any
  of them. 14 of those gaps lie 0.032 um from a VSS strap. That is less
  than the 0.072 um that a 0.288 um strap needs, so the top can't use them.
  570 tracks remain usable, against at least 504 that the check asks for.
* Six reserved tracks lie one track from the lane's clock (``clk`` and
  ``clknet_0_clk``), whose rule asks for 0.064 um of spacing. A top wire there
  would stand 0.032 um off, which the layer allows. This is reported, not
  failed.

Port budgets
------------

The lane's sign-off counts every budget from the mean clock arrival at the
lane's registers, midway between early and late arrival, with SRAMs and clock
gates left out. The flat script counts from the same mean. To confirm that,
one flat session ran (``func``, FF) that took the mean both ways:

==========  ==========  ===================  =========================
Lane        Registers   Flat script          Sign-off's own procedure
==========  ==========  ===================  =========================
u_lane0     4,632       193.218 ps           193.218 ps
u_lane3     4,632       196.586 ps           196.586 ps
==========  ==========  ===================  =========================

Inputs count the arrival less the mean, and outputs count the period, the
mean and the lane's own uncertainty less the required time, as the lane's
constraints do. The flat script was therefore left as it was. One difference
remains. The flat figures are read at the leaf pins inside the lane, the
loads of an input and the driver of an output, and not at the lane's edge.
That adds the lane's own wire from the pin, so a maximum is pessimistic and a
minimum optimistic by that wire. The lane's sign-off also adds its BUFx4
driving cell after an input's budget, which the flat minimum does not see.

The first run of ``check-port-budgets``, on the layouts of fded4dc, failed
on 48 figures. The top's ``scan_in`` ports take the shift mode's 4,000 ps
input delay and reach the lanes through the spine, so the lanes saw up to
4,307.8 ps against their 4,000 ps. ``scan_en`` had no figure at all,
because both modes hold it by case analysis at both levels. The
flat script was changed to read ``scan_en`` with its case analysis taken off, last in the
session, so that no other figure sees the change. It then arrived at 817 ps
against its 750 ps in ``func`` at SS.

The lane was rebudgeted from these figures, so that each budget holds the
top's own budget and the spine's delay with room for the next layout:

==========================  ===============  ===============
Lane budget, ps             Before           After
==========================  ===============  ===============
``scan_en`` func            50 / 750         30 / 940
``scan_in`` func            50 / 910         50 / 1,000
scan ports, shift max       4,000            4,500
``fill_valid`` min          50               30
``fill_data`` min           30               10
``seq_credit`` func max     270              310
``scan_out`` min            -50              -70
``seq_last`` min            -50              -70
==========================  ===============  ===============

Each new layout moved the tightest port figures by 5 to 20 ps, so the
minimums that lay within a few ps of their budgets were widened by 20 ps.
Two changes to the flow came with it. The scan input and output buffers of
the chains are now kept, because timing repair had taken the lane's
``scan_in`` buffers out where the path had slack, which left two ports on a
flop's pin (``electrical``, ``port_buffers``). The top repairs its inputs
for hold once more for an input 15 ps earlier than its constraints allow,
because flat timing counts the port budgets from the mean over both levels'
registers, which lay about 10 ps before the spine's own mean at FF and left
``in_data[142]`` at -1.1 ps of hold in flat timing.

On the final layouts every figure lies inside its budget
(``BUDGET PASS 179 ports of 4 lanes in 4 tables``). The worst margin in ps
for each port class over the four lanes, the lower of the max and min sides:

===============  =====  ==============  =============  ===============  ===============
Port             Dir    func SS         func FF        shift SS         shift FF
===============  =====  ==============  =============  ===============  ===============
``fill_credit``  out    30.3 min        24.5 min       30.3 min         24.5 min
``fill_data``    in     85.1 min        31.3 min       85.1 min         31.3 min
``fill_valid``   in     117.6 min       35.9 min       117.6 min        35.9 min
``ring_in``      in     47.8 max        10.0 min       60.8 min         10.0 min
``ring_out``     out    18.9 min        20.5 min       18.9 min         20.5 min
``rst_n``        in     83.5 min        15.6 min       83.5 min         15.6 min
``scan_en``      in     91.8 max        45.7 min       101.8 min        45.7 min
``scan_in``      in     77.9 max        18.4 min       87.3 min         18.4 min
``scan_out``     out    40.3 min        55.6 min       40.3 min         55.6 min
``seq_bytes``    out    13.0 min        30.1 min       13.0 min         30.1 min
``seq_credit``   in     75.8 max        5.3 min        77.2 min         5.3 min
``seq_data``     out    17.4 min        34.3 min       17.4 min         34.3 min
``seq_last``     out    27.1 min        44.9 min       27.1 min         44.9 min
``seq_valid``    out    15.5 min        14.3 min       15.5 min         14.3 min
===============  =====  ==============  =============  ===============  ===============

The tightest is ``seq_credit``'s minimum at FF, 5.3 ps. The whole sign-off
runs of both levels on these layouts are recorded in ``release.rst``.

``top-floorplan-final`` passes.

Damaged inputs
--------------

Each case was seen to fail with its message:

=========================================  ==========================================
Damaged copy                               Message
=========================================  ==========================================
lane M6 signal wire moved onto y = 1.152   ``FAIL  lane_m6_signal``
lane ``fill_valid`` moved to the far edge  ``FAIL  lane_pin_edge``
lane ``clk`` moved 5.04 um along the edge  ``FAIL  lane_pin_clk``
lane DECAPx10 cells made buffers (74.0%)   ``FAIL  lane_utilization``
lane ``u_head`` unmirrored                 ``FAIL  lane_macro_orientation``
top lanes 0 and 1 each 1.5 um outward      ``FAIL  channel_width`` (12.984 um)
top ``in_valid`` moved to the east edge    ``FAIL  pin_sides``
top ``u_egress_ram1`` mirrored             ``FAIL  sram_orientation``
func SS input max +1,000 ps                ``BUDGET FAIL func SS u_lane0 fill_valid``
func FF output min -100 ps                 ``BUDGET FAIL func FF u_lane3 seq_valid``
shift SS output max +5,000 ps              ``BUDGET FAIL shift SS u_lane1 fill_credit``
shift FF input min -100 ps                 ``BUDGET FAIL shift FF u_lane2 seq_credit``
func SS line of a port deleted             ``not in the flat table``
shift FF figure that does not parse        ``cannot read``
=========================================  ==========================================

Not checked
-----------

* A table line for a port that the abstract does not have fails, but no
  damaged copy covers it.
* The messages of the budget cases are matched by lane, port, mode and
  corner, so that a failure elsewhere in a table can't stand in for the
  planted one.
* ``scan_en`` is read with its case analysis taken off. Its change between
  shift and capture is timed in neither mode.
* The top's own M6 wires over a lane were not compared with the free tracks.
  Only the lane side was read.
* Crosstalk onto the lane's clock next to a reserved track is not analysed.
