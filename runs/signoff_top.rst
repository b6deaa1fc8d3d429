Whole sign-off of the top
=========================

The top's whole run was made with ``--record`` on the layout of commit
137ead9, after the lane's whole run had passed on the same GDS and RTL. It
took 40 minutes at 8 threads, 36 of them in the DRC deck.

Every check passed on its own terms. The verdict was nevertheless FAIL,
because the pending list still held rows for three items that had been open
before the run, and sign-off fails a row under which nothing fails::

    FAIL  mutants      fail pending/*: nothing fails under the pending row ops_top:mutants: remove the row
    FAIL  drc          fail pending/*: nothing fails under the pending row ops_top:drc: remove the row
    FAIL  record       fail pending/*: nothing fails under the pending row ops_top:record: remove the row
    SIGNOFF FAIL ops_top (not signed off): 27 passed; failed: mutants, drc, record

The rows were removed after the run. The run must be repeated to give a
verdict on the current files. It was not repeated here.

===========================  ===================  ===================
Figure                       Earlier whole run    This run
===========================  ===================  ===================
setup slack at SS            +112 ps              +139.9 ps
hold slack                   +11.8 ps             +11.8 ps
router markers               1,453                0
DRC markers (judged rules)   4                    0
static drop, worst rail      3.05%                1.40%
mutants caught               83%                  86.7%
equiv and rtl                16 pins differ       pass
gatesim                      lane assertion       pass
===========================  ===================  ===================

The deck ran on 218 of the die's 1,088 windows, so the rest of the die was
not checked for DRC. Timing through the staging SRAMs and the lanes' SRAMs
rests on typical-only views and is an estimate.

Repeat on the files of fded4dc
------------------------------

The whole run was repeated with ``--record`` on the layout of fded4dc (the
same layout as 137ead9, streamed without timestamps). Ahead of it, only the
lane's ``drc`` and ``lvs`` were run on the restreamed lane GDS
(``--only drc,lvs``), not the lane's whole run. The top's ``levels`` check
reads the newest lane report under ``build/signoff`` and found that partial
one::

    PASS  drc          3 of 3 items passed, 1745 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ops_lane: build/signoff/lane_decks/report.json says PARTIAL
    SIGNOFF FAIL ops_top (not signed off): 28 passed; failed: levels

Every other check passed, with the figures of the earlier run (setup
+139.9 ps, hold +11.8 ps, mutants 26 of 30). The top's power read 31.7 mW,
the spine alone, because the partial lane report carries no power for the
lanes, so the recorded figures were not kept. The verdict comes from
``make signoff``, which runs the lane's whole sign-off ahead of the top's
(``runs/release.rst``).
