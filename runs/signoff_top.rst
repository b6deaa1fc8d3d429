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
