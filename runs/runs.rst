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
