Runs
====

One row for each run that decided something. Slack is setup at SS in ps,
hold at SS in ps with ideal clocks before the tree, overflow from global
route and DRC from detailed route.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - lane, first placement
     - 2a1af6a
     - detailed placement
     - +76.7
     - 0
     - -1.1
     - n/a
     - n/a
     - 9,657
     - ``placement.rst``
   * - top, first placement (old lane outline)
     - bbfdce0
     - detailed placement
     - +117
     - 0
     - +9.8
     - n/a
     - n/a
     - n/a
     - ``placement.rst``
   * - top, scan stitching on the rederived lane
     - after c4612ff
     - detailed placement
     - +88.0
     - 0
     - +7.9
     - n/a
     - n/a
     - n/a
     - ``top_scan_stitch.rst``
   * - top, H-tree to GDS on the routed lane
     - after c4612ff
     - GDS
     - +79.4
     - 0
     - +39.6
     - 0
     - 1,453
     - 3,406
     - ``top_clock_tree.rst``, ``top_route.rst``
   * - top and lanes, flat timing
     - after c4612ff
     - extracted, both levels
     - +37.3
     - 0
     - +33.9
     - n/a
     - n/a
     - n/a
     - ``top_flat_timing.rst``
   * - lane, clock tree with SRAMs on leaf nets
     - after c4612ff
     - clock tree
     - +4.2
     - 0
     - +8.1 (FF)
     - n/a
     - n/a
     - 9,893
     - ``lane_sram_clock.rst``
   * - lane, routed and signed off, M1 rails
     - after c4612ff
     - sign-off
     - +33.0
     - 0
     - +9.1 (FF)
     - 0
     - 0 (43 in the deck)
     - 9,798
     - ``lane_sram_clock.rst``, ``lane_v1_spacing.rst``
   * - lane, routed and signed off, M1 and M2 rails
     - after c4612ff
     - sign-off
     - +42.6
     - 0
     - +9.9 (FF)
     - 0
     - 0 (0 in the deck)
     - 9,809
     - ``lane_v1_spacing.rst``
   * - top, whole sign-off (bumps at 33.6 um)
     - after c4612ff
     - GDS, sign-off
     - +112.3
     - 0
     - +46.3
     - 0
     - 1,453
     - 3,406
     - ``top_route.rst``
   * - lane, port strip and flat budgets, whole sign-off
     - after 5ba300e
     - sign-off
     - +45.2
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 9,857
     - ``lane_port_strip.rst``, ``lane_budgets.rst``
   * - top, port strip, lane chains first, M7 pairs over the lanes
     - after 5ba300e
     - GDS
     - +64.3
     - 0
     - +37.5
     - 0
     - 0
     - 3,458
     - ``lane_port_strip.rst``, ``top_scan_order.rst``, ``top_grid_m7.rst``
   * - top and lanes, flat timing on the new budgets
     - after 5ba300e
     - extracted, both levels
     - +39.3
     - 0
     - +8.8 (FF)
     - n/a
     - n/a
     - n/a
     - ``lane_budgets.rst``
   * - top, sign-off checks that had failed (partial run)
     - after 5ba300e
     - sign-off, partial
     - +64.3
     - 0
     - +37.5
     - 0
     - 0 (deck not run)
     - 3,458
     - ``signoff_closure.rst``
   * - top, whole sign-off
     - 137ead9
     - sign-off
     - +139.9
     - 0
     - +11.8
     - 0
     - 0
     - 104,808 die
     - ``signoff_top.rst``
   * - top, whole sign-off repeated (lane report partial)
     - fded4dc
     - sign-off
     - +139.9
     - 0
     - +11.8
     - 0
     - 0
     - 104,808 die
     - ``signoff_top.rst``
   * - lane, ``make signoff`` from a clean checkout
     - ae13830
     - GDS, sign-off PASS
     - +27.8
     - 0
     - +8.7 (FF)
     - 1 track
     - 0
     - 3,529 cells
     - ``release.rst``
   * - top, ``make signoff`` from a clean checkout
     - ae13830
     - GDS, sign-off PASS
     - +126.0
     - 0
     - +11.7 (FF)
     - 87 gcells by 1 or 2
     - 0
     - 3,485 cells
     - ``release.rst``
   * - lane, scan_en setup no longer timed at the functional clock
     - 6b983c5
     - GDS, sign-off timing PASS
     - +112.4
     - 0
     - +8.1 (FF)
     - 1 track
     - 0
     - 3,474 cells
     - ``scan_enable.rst``
   * - top, scan_en split into lane and spine branches
     - 5d152a6
     - GDS, sign-off timing PASS
     - +232.9
     - 0
     - +11.5 (FF)
     - 13 gcells by 1
     - 0
     - 3,465 cells
     - ``scan_enable.rst``
   * - lane, ``make release`` from a clean checkout
     - 8391707
     - GDS, release PASS
     - +112.4
     - 0
     - +8.1 (FF)
     - 1 track
     - 0
     - 3,474 cells
     - ``release.rst``
   * - top, ``make release`` from a clean checkout
     - 8391707
     - GDS, release PASS
     - +232.9
     - 0
     - +11.5 (FF)
     - 13 gcells by 1
     - 0
     - 3,465 cells
     - ``release.rst``
   * - top, store margin ECO on release 1.1's routed top
     - edd24dc
     - GDS, whole sign-off PASS but ``record``
     - +199.1
     - 0
     - +12.0 (FF)
     - n/a, incremental
     - 0
     - 3,488 cells
     - ``eco_margin.rst``
   * - lane, base top and ECO top, ``make release`` from a clean checkout
     - 8ea31dd
     - GDS, release PASS at all three
     - +199.1 (ECO top)
     - 0
     - +12.0 (FF)
     - n/a, incremental
     - 0
     - 3,488 cells
     - ``release.rst``
   * - 900 MHz lane, run 1, release 1.2's lane budgets
     - before 603ad74
     - global route, stopped
     - -35.1
     - -88.8
     - +9.5 (FF)
     - not read
     - n/a
     - n/a
     - ``grade_900.rst``
   * - 900 MHz lane, run 2, ``scan_in`` and output budgets from flat timing
     - 603ad74
     - GDS, whole sign-off PASS but ``record``
     - +51.4
     - 0
     - +8.5 (FF)
     - not read
     - 0
     - 3,476 cells
     - ``grade_900.rst``
   * - 900 MHz top, run 2
     - 603ad74
     - GDS, whole sign-off PASS but ``levels``, ``record``
     - +94.6 (flow)
     - 0
     - +11.1 (FF)
     - not read
     - 0
     - 3,433 cells
     - ``grade_900.rst``
   * - 900 MHz lane, run 4, every budget from flat timing
     - 8268879
     - GDS, timing groups PASS
     - +65.2
     - 0
     - +7.9 (FF)
     - 4 gcells by 1
     - 0
     - 3,458 cells
     - ``grade_900.rst``
   * - 900 MHz top, run 4
     - 8268879
     - GDS, timing groups PASS
     - +111.6
     - 0
     - +12.6 (FF)
     - 22 gcells by 1
     - 0
     - 3,428 cells
     - ``grade_900.rst``
   * - all five configurations, ``make release`` from a clean checkout
     - 8268879
     - GDS, release PASS at all five
     - +111.6 (900 MHz top)
     - 0
     - +12.6 (FF)
     - 22 gcells by 1
     - 0
     - 3,428 cells
     - ``release.rst``
   * - low-power lane, run 1
     - 3e30035
     - GDS, loop report FAIL
     - +67.3
     - 0
     - +10.2 (FF)
     - n/a
     - 0
     - n/a
     - ``low_power.rst``
   * - low-power lane and top, run 2
     - 2a19613
     - whole sign-off, budgets FAIL
     - +104.7 (lane)
     - 0
     - +9.6 (FF)
     - n/a
     - 0
     - 3,435 cells
     - ``low_power.rst``
   * - low-power lane and top, run 3
     - 364de7a
     - GDS, budgets PASS
     - +77.0 (lane)
     - 0
     - +8.4 (FF)
     - 15 and 1 tracks
     - 0
     - 3,469 cells
     - ``low_power.rst``
   * - spare lane and top, first layout
     - before bd2a9be
     - whole sign-off, clock report FAIL
     - +102.2 (lane), +190.7 (top)
     - 0
     - +7.9 (FF)
     - n/a
     - 0
     - 3,593 (lane)
     - ``spares.rst``
   * - spare lane and top, lane root at 40 um
     - bd2a9be
     - whole sign-off PASS, top OPEN (mutants)
     - +101.1 (lane), +220.8 (top)
     - 0
     - +9.0 (FF)
     - n/a
     - 0
     - 3,594 (lane), 3,648 (top)
     - ``spares.rst``
   * - keep ECO, tries 1 to 8
     - before bf9eb41
     - ECO route, held layer or neighbour moved
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - no cell changed
     - ``eco_keep.rst``
   * - keep ECO, try 9
     - bf9eb41
     - whole sign-off OPEN (mutants), masks PASS
     - +220.8 (top)
     - 0
     - +11.7 (FF)
     - n/a
     - 0
     - 3,648 (top), no cell changed
     - ``eco_keep.rst``
   * - all ten configurations, ``make release`` from a clean checkout
     - d0958e6
     - GDS, sign-off PASS at seven and OPEN (mutants) at three tops; release PASS at the spare lane, FAIL (mutants) at the spare and ECO tops
     - +220.8 (ECO top)
     - 0
     - +11.7 (FF)
     - n/a
     - 0
     - 3,648 (top), no cell changed
     - ``release.rst``
   * - release 1.6 lane and top, first runs
     - before b678e7d
     - lane global placement (port register search), top spare stage (row cut short)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``reset_entry.rst``
   * - release 1.6 lane and top, second runs
     - b678e7d
     - GDS, flat timing and lane budgets PASS
     - +84.9 (lane), +180.2 (top)
     - 0
     - +7.0 (FF, lane)
     - n/a
     - 0
     - 3,598 (lane)
     - ``reset_entry.rst``
   * - release 1.6, first clean ``make release``
     - ec02dfa
     - lane sign-off PASS, top OPEN (mutants); clock report FAIL (root to lane pin 132.2 ps)
     - +101.4 (lane), +179.9 (top)
     - 0
     - +5.0 (FF, lane)
     - n/a
     - 0
     - 3,598 (lane), 3,640 (top)
     - ``reset_entry.rst``
   * - release 1.6, legs without a pad, three lane budget sets
     - not kept
     - clock report PASS; lane budgets FAIL twice, then slot update 54.7 ps
     - +36.4 (lane, third)
     - 0
     - +9.1 (FF, lane, third)
     - n/a
     - 0
     - 3,529 (lane, third)
     - ``reset_entry.rst``
   * - release 1.6, clean ``make release``
     - b19f463
     - GDS; sign-off PASS at the lane, OPEN (mutants) at the top; release PASS at the lane, FAIL (mutants) at the top; every own script PASS
     - +101.4 (lane), +179.9 (top)
     - 0
     - +5.0 (FF, lane)
     - n/a
     - 0
     - 3,598 (lane), 3,640 (top)
     - ``release.rst``

Power
-----

The sign-off's ``power_mw`` and its split by ``scripts/power_split.py``, in
mW on the sustained workload at the typical corner, with the
specification's SRAM estimates (12.5 mW a lane, 20 mW of staging). The
split stays here and in the run records, since ``runs/signoff.csv`` holds
``power_mw`` alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``power_mw``
     - SRAM clock pins
     - Registers
     - Clock tree and gates
     - Other logic
     - Record
   * - release 1.2 lane
     - fce51bf
     - 34.89
     - 15.09
     - 3.62
     - 1.55
     - 1.16
     - ``low_power.rst``
   * - release 1.2 engine (ECO top)
     - fce51bf
     - 171.26
     - 68.98
     - 15.87
     - 7.24
     - 4.78
     - ``low_power.rst``
   * - low-power lane, run 1
     - 3e30035
     - 23.03
     - 3.46
     - 3.57
     - 1.50
     - 1.08
     - ``low_power.rst``
   * - low-power lane, run 3
     - 364de7a
     - 23.02
     - 3.46
     - 3.58
     - 1.47
     - 1.09
     - ``low_power.rst``
   * - low-power engine, run 3
     - 364de7a
     - 115.59
     - 14.25
     - 15.71
     - 6.91
     - 4.49
     - ``low_power.rst``
