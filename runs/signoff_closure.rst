Whole lane sign-off and top checks after the closing fixes
==========================================================

Both levels were built on the RTL of 2079f99 with the port strip, the lane
budgets from flat timing, the lane-first scan chains and the new M7 pairs.
A build from an empty build folder (``make lane top``) took 5.2 minutes at
4 threads and gave the same lane DEF, lane abstract and top DEF.

Lane
----

The first whole lane run with ``--record`` (16.6 minutes at 8 threads)
passed every check but one::

    FAIL  record  fail pending/*: nothing fails under the pending row ops_*:record: remove the row

The row was removed and the run repeated (17.1 minutes)::

    SIGNOFF PASS ops_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup slack +45.2 ps, hold slack
+8.7 ps, power 34.55 mW, drop 0.43 %, 0 router markers and 0 DRC markers
beyond a stock block, 86.7 % of mutants caught, and 18,148 cycles for the
longest block.

Top
---

The whole top run takes about 40 minutes, the DRC deck alone 39, and was not
made. The checks that had failed or stayed open in the last whole run were
run on the final top instead (8.8 minutes at 8 threads, ``--only
levels,equiv,rtl,routing,grid,power,ir,gatesim``). Each passed, and failed
only on its own pending row, which is now removed. The timing groups pass
on the final top too (6.1 minutes): setup slack +139.9 ps and hold slack
+11.8 ps, as the top's views time it. The project's own checks
(``checks-ci``, ``lane-ci``, ``top-ci``) pass on the final layouts.

====================  =============================  ================================
Check                 Last whole run                 Now
====================  =============================  ================================
routing               1,453 markers                  0 markers, 0 opens, 0 shorts
equiv, rtl            16 lane ``scan_in`` differ     pass
ir                    2.86 % VDD, 3.05 % VSS         1.25 % VDD, 1.40 % VSS
gatesim               assertion in ``u_lane3``       24 of 24
levels                lane OPEN                      lane PASS
drc                   1 V5 and 3 V6 markers          not run
mutants               83 %                           not run
record                no row                         not run
====================  =============================  ================================

Still to run: the whole top sign-off with ``--record``, which alone judges
drc, mutants and the record, and then ``make signoff``.
